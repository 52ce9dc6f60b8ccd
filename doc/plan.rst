Harlane-EC specification
========================

Harlane-EC is the echo canceller of an eight-port SHDSL line transceiver.
For every received sample of a port it subtracts an estimate of the echo of
that port's own transmit signal. The estimate is a 240-tap FIR filter over the
port's transmit symbols. Coefficients are found at activation by correlating
the received samples with a scrambled two-level transmit sequence sent while
the far end is silent, and are then tracked by block LMS.

The block is one flat level, ``harlane_ec``, in IHP SG13G2. It runs on one
clock, ``clk``, at 133.33 MHz (7.5 ns) at the slow corner (1.08 V, 125 C).
A second grade of the same block runs ``clk`` at 150 MHz (section Speed
grade of 150 MHz).
A test data register on ``tck`` reaches the memory BIST. What is seen at the
ports, the packets and the test data register is given in the interface
specification; this document gives the algorithm, the schedule and the
implementation plan.

Echo estimate
-------------

Each port transmits 16- or 32-level TC-PAM at up to 775 kBd. At 133.33 MHz a
symbol period is therefore at least 172 cycles. A symbol code ``c`` is a
5-bit two's complement number and its level is ``2c + 1``, so levels are odd
numbers from -31 to +31. A 16-level port uses codes -8 to 7. The activation
sequence uses codes -1 and 0 (levels -1 and +1).

Symbols and samples of a port are numbered from the start of its activation
(see Port states). Sample ``r[n]`` pairs with symbol ``x[n]``. With bulk delay
``B`` the estimate of ``r[m]`` is

.. math::

   y[m] = \mathrm{sat}_{16}\left(\left(\sum_{k=0}^{239} h_k \cdot \mathrm{level}(x[m-B-k]) + 512\right) \gg 10\right)

where ``>>`` is an arithmetic shift and the sum is exact (34 bits are
enough). The residual is

.. math::

   e[m] = \mathrm{sat}_{16}(r[m] - y[m])

with ``r[m]`` sign-extended. A sample without an estimate (a port that is
down, activating, or late) has ``y[m] = 0``, and its residual equals the
sample.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - notes
   * - received sample ``r``
     - 14-bit two's complement
     - integer sample units
   * - symbol code ``x``
     - 5-bit two's complement
     - level ``2x + 1``
   * - residual ``e``, estimate ``y``
     - 16-bit two's complement
     - saturated, sample units
   * - coefficient ``h``
     - 20-bit two's complement
     - 10 fraction bits, range -512 to +511.999
   * - gradient ``g``
     - 12-bit two's complement
     - saturating accumulator
   * - correlation ``c``
     - 32-bit two's complement
     - saturating accumulator, used only while activating

A coefficient word in a lane memory holds 32 bits. While the port tracks, bits
31 to 12 hold ``h`` and bits 11 to 0 hold ``g``. While the port activates, all
32 bits hold the correlation sum ``c``. ``sat_N`` clamps to the N-bit two's
complement range. ``round_S(v)`` is ``v`` for ``S = 0`` and
``(v + 2^(S-1)) >> S`` otherwise.

Every word update below is bit-exact and is the reference for the model.

.. list-table::
   :header-rows: 1

   * - pass kind
     - update of tap ``k`` of the port, for error ``e[n]``
   * - clear
     - ``word = 0``
   * - correlate
     - ``c = sat_32(c + e[n] * level(x[n-B-k]))``
   * - load
     - ``h = sat_20(c * 2^(10-A))`` for ``A <= 10``, ``h = sat_20(round_(A-10)(c))`` for ``A > 10``; ``g = 0``
   * - track
     - ``g' = sat_12(g + round_6(e[n] * level(x[n-B-k])))``; at the end of a block ``h = sat_20(h + round_S(g'))`` and ``g = 0``, else ``g = g'``

``A`` is the activation length code (the activation uses ``2^A`` symbols),
``S`` the step size code and ``L`` the block length in passes. With
``2^A`` symbols of a two-level sequence the correlation sum divided by
``2^A`` is the echo response in sample units, so the load gives ``h`` with
10 fraction bits. During tracking the effective LMS step per pass is
``2^-(16+S)`` per sample unit and level.

Each correlated tap also collects the other 239 taps' echo through the
sequence's chance correlations, so the echo reduction right after the load is
roughly ``10 log10(2^A / 240)`` dB. It is about 0 dB at ``A = 7`` and 12 dB at
``A = 12``, and tracking takes it further. The bench's activation run uses
``A = 6`` and 7 to stay short, and the reference model gives -4.1 to -0.5 dB
after its loads (``python3 -m model.cases --figures activation``). That run
checks the load bit-true, not its reduction. In the workload run, whose
coefficients are written near the echo response and then tracked, the model
gives 18.7 to 24.3 dB per port. A line card should configure ``A`` of 12 or
more.

Schedule
--------

Passes
~~~~~~

When sample ``r[n]`` of port ``p`` has been reduced to its residual ``e[n]``,
port ``p`` joins the pass queue. Its pass reads every tap word of the port
once. In the same memory access it computes the estimate of ``r[n+2]``, and
it updates each word from ``e[n]`` as the table above gives. The estimate is
computed two samples ahead, so it is ready before ``r[n+2]`` arrives.

Tap ``k`` lives in lane ``k mod LANES`` at word ``p * G + k div LANES``, where
``G = ceil(240 / LANES)`` (20 at 12 lanes). Lane ``i`` in group ``j`` (tap
``k = 12j + i``) multiplies its coefficient by the level of window position
``k`` for the estimate and updates the word with window position ``k + 2``,
where window position ``w`` of the pass for ``e[n]`` is symbol
``x[n + 2 - B - w]``. A pass therefore spans 242 symbols.

Slot grid
~~~~~~~~~

Passes run on a fixed grid of slots of ``G + 1`` cycles (21 at 12 lanes). A
free-running slot counter starts at cycle 0 of slot 0 when the reset ends. A
pass reads group ``j`` on port B in cycle ``j + 1`` of its slot. It writes the
updated word back on port A ``D`` cycles later, the depth of the lane's update
pipeline: in cycle ``j + 1 + D`` when that is at most ``G``, and otherwise in
cycle ``j + 1 + D - G`` of the next slot. The last ``D`` groups of a pass
therefore land in cycles 1 to ``D`` of the next slot, and cycle 0 of every
slot is free on both ports of every lane memory. Configuration accesses to
coefficients use it. The write side of a lane holds ``D + 1`` words, the extra
one absorbing the skipped cycle 0.

A read of a word always follows its previous write-back, by at least
``G + 1 - D`` cycles, so no pass reads a stale word and no cycle has both ports
of a memory on one word with a write. Different ports use different words, so
passes in adjacent slots never meet.

The pass queue holds one entry for each port and is served first come, first
served, with one rule: a port never takes two adjacent slots, so that each
port has at most one pass in progress. When the oldest waiting port ran in the
previous slot, the slot goes to the oldest other waiting port. A slot is left
empty only when no other port waits. A port that joins while its entry is
still waiting is not queued again, so that error is not used and the estimate
that its pass would give is missing.

A port joins at most once per 172 cycles. A pass starts within 9 slots of
joining (the wait for a slot edge, seven passes ahead and one slot held back),
and its estimate is in the estimate queue about 220 cycles after its sample
was taken, against a deadline of 344 cycles less the residual path. At 13 or
14 lanes the slot shortens to 20 or 19 cycles.

History and window aligner
~~~~~~~~~~~~~~~~~~~~~~~~~~

Two macros side by side form one 64-bit history word of twelve 5-bit symbols
(60 bits used, field ``f`` in bits ``5f+4`` to ``5f``). Each port owns 32 words
at addresses ``p * 32`` to ``p * 32 + 31``, a circular buffer of 384 symbols.
Symbol ``x[i]`` of port ``p`` is held at word ``p * 32 + (i mod 384) div 12``,
field ``(i mod 384) mod 12``.

A symbol is written on port A with the bit mask, in the first cycle after its
arrival in which port A does not read for a pass and port B does not read the
same word, because the macro has no collision handling. It is therefore
written within three cycles of its arrival. Symbols of a port that is down or
stopping, or activating before its first counted symbol, are not written.

The aligner delivers 14 aligned symbols (70 bits) a cycle, window positions
``12j`` to ``12j + 13`` for group ``j``, broadcast to every lane. A pass spans
at most 22 history words. Port B reads 21 of them, one a cycle, and port A
reads one in the pass's first cycle.

With ``B >= 3`` the newest symbol that a pass reads, ``x[n - 1]`` at
``B = 3``, arrived at least one symbol period before ``r[n]``, so it has been
written. The oldest, ``x[n - B - 239]``, is at most 368 symbols behind the
newest symbol that can have been written by then (``x[n + 2]``), so the 384
symbol buffer still holds it.

Lanes and adder tree
~~~~~~~~~~~~~~~~~~~~

Each lane reads its word on port B, with the read-data register at the macro
pins. It multiplies the coefficient by the estimate symbol's level, updates
the word as the pass kind requires, and writes it back on port A ``D`` cycles
later. The LANES products are summed in a pipelined tree: four lanes a
channel near the channel's east end, then the channel sums in the east
strip. The sum is accumulated over the ``G`` groups into the estimate of
``r[n+2]``, rounded and saturated to 16 bits and written into the port's
estimate queue.

Residual path and estimate queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A sample taken at edge ``k`` on the west edge crosses the die to the east
strip at edge ``k + 1``. At that edge the east strip also takes
``eq_freeze[p]`` for the sample, as registered at its pin at edge ``k``. The
difference with the queued estimate is registered at edge ``k + 2`` and the
saturated residual at edge ``k + 3``, so ``eq_res_*`` holds it from edge
``k + 3`` and the equalizer takes it at edge ``k + 4``. The port joins the
pass queue at edge ``k + 3``. The delay is exactly 4 cycles for every sample
of every port in every state.

Each port keeps a two-entry estimate queue in the east strip. Every entry
carries the sample number it belongs to (8 bits). When a port's first
counted symbol arrives, its queue is loaded with zero estimates for samples 0
and 1. A sample of a counting port uses the entry tagged with its number. If
there is none (a port above 775 kBd), the sample leaves on time with a zero
estimate and sets the port's sticky overrun flag. A finished estimate whose
sample has already left is discarded.

Port states
-----------

A port is down, activating, tracking or stopping.

.. list-table::
   :header-rows: 1

   * - state
     - estimates
     - passes
     - left by
   * - down
     - zero
     - none
     - activate or resume command
   * - activating
     - zero
     - clear, wait, correlate, load
     - the load pass (to tracking), down command (to stopping)
   * - tracking
     - computed
     - track
     - down command (to stopping)
   * - stopping
     - zero
     - the pass already started finishes its write-back
     - end of that write-back (to down)

An activate or resume command puts the port into the activating state at
once. Counting starts with the port's next symbol, which is ``x[0]``; the
sample taken in the same cycle or after it is ``r[0]``. Every sample of a
counting port joins the pass queue, and the pass for ``e[n]`` is one of these
kinds:

.. list-table::
   :header-rows: 1

   * - pass for ``e[n]``
     - kind after activate
     - kind after resume
   * - ``n = 0``
     - clear
     - wait
   * - ``1 <= n <= B + 240``
     - wait
     - wait
   * - ``n >= B + 241``, fewer than ``2^A`` correlate passes done
     - correlate
     - track
   * - the next pass after ``2^A`` correlate passes
     - load
     - track
   * - later passes
     - track
     - track

A wait pass accesses no memory. The clear pass writes zero to every word of
the port, so that after reset, power-up or a BIST run no tap reads an old
value. Correlation starts only when the history holds ``B + 242`` symbols
written since activation began, so no tap ever reads a symbol from before
activation. After the load pass the port is tracking and an activation-done
event is sent. A resume command tracks with the coefficient words as they
stand (for example as written by configuration), and the port reads as
activating until its first track pass. Its first non-zero estimate is for
``r[B + 243]``, and it sends no activation-done event. After an activation
the load pass gives a zero estimate, so the first non-zero estimate is for
the sample three after the load pass's own. The block count starts from zero
at every activate or resume command.

``eq_freeze[p]``, taken with the sample ``r[n]``, applies to the pass for
``e[n]``. A frozen correlate pass neither accumulates nor counts toward the
``2^A`` passes. A frozen track pass neither accumulates the gradient nor
counts toward the ``L`` passes of a block, and writes nothing back. Clear and
load passes ignore freeze. Estimates continue while frozen.

A down command on an activating or tracking port cancels a waiting queue
entry. A pass that has already started completes its write-back, and the port
then enters the down state. From the command on, the port's samples leave
with zero estimates. Coefficient writes, parameter changes, activation and a
BIST start are refused until the port is down.

Configuration handler
---------------------

Byte packets on ``cfg_in_*`` read and write the per-port registers and single
coefficient words, and responses and events leave on ``cfg_out_*``. The
packet format, the registers and the outcome of every request are given in
the interface specification. Requests are executed one at a time, in order.
A coefficient access waits for cycle 0 of the next slot. The handler owns the
per-port registers and passes them to the core. Bulk delay, block length and
activation length change only while the port is down, so they are constant
while the core uses them.

Memory BIST
-----------

One controller in the ``clk`` domain runs march algorithms on both ports of
all 14 macros through their BIST pins. It broadcasts the operation, the
address and the data-background select. A collar next to each macro forms the
data, compares the read data one cycle after each read and keeps a sticky
fail flag, so the BIST bus to the lane array is narrow.

The controller's one BIST enable drives both ``A_BIST_EN`` and ``B_BIST_EN``
of every macro. A run holds every functional and BIST enable low in the cycle
before and the cycle after each change of ``BIST_EN``, and the datasheet's
guard is met at the memory's own clock edges. ``BIST_EN`` is launched at
register edge ``e`` with the enables launched at edges ``e - 1`` and ``e``
both 0. The memory's edge ``e``, which comes early by its clock lead, still
sees the old ``BIST_EN``, and its edge ``e + 1`` must see the new one, so
both edges around the change have every enable at 0. The macro's Liberty
model has no timing arc on ``BIST_EN``, and sign-off timing does not check
this path. It is reported from the router's extraction at the slow corner
instead, as the latest arrival at each of the 28 ``BIST_EN`` pins against
the next edge of that memory's clock (``scripts/enable_paths.tcl``). The
least margin is 2.198 ns in release 1.1 (run 17) and 2.191 ns in release
1.2, and the constraints are not changed for it.

A run starts only when every port is down and the configuration handler is
idle; otherwise it is refused. While it runs, state commands and coefficient
accesses are refused, so no functional access can reach a macro.

Memory BIST is run from the TAP with ``test_mode`` low. While ``test_mode``
is high the memories take no access (section Test), so a march started then
reads stale words and its result is undefined. BIST with ``test_mode`` high
is not supported.

The algorithms are listed in the interface specification. March C- is
``{any(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); any(r0)}`` over
all 256 words, run once with a solid and once with a checkerboard background.
Every read is issued on both ports of the macro at once, so both read paths
are compared. Writes use port A or port B as the algorithm selects.

Resets
------

``rst_n`` alone resets the ``clk`` domain: every port goes down, the queues
empty, the configuration handler drops any partial packet, and a BIST run is
cut. ``rst_n`` leaves the test data register alone. ``trst_n`` alone resets
the test data register and leaves a BIST run and the datapath alone. Both
resets are asserted asynchronously and released through two-stage
synchronizers. While ``rst_n`` is asserted and for the cycles its synchronizer
needs, ``cfg_in_ready`` is low and samples and symbols are dropped. In
``test_mode`` the synchronizers are bypassed so the tester controls reset
directly. Section Test gives a reset during test mode and the exit from test
mode, which is made under both resets.

A reset asserted while a memory is accessed cuts that access. The word
accessed at that edge is undefined, and during a BIST run ``BIST_EN`` falls
with the reset, without the guard cycles of section Memory BIST. This is
release 1.1's behaviour, which release 1.2 does not change. Where the chip
needs the memory contents across a reset, it asserts ``rst_n`` only with
the block idle, as defined in the interface specification, section Test
mode.

Floorplan
---------

The outline is a rectangle, 1.6:1 east-west. Its core holds the 14 macros
(702.83 x 136.97 um, 1.348 mm2) and the placed cells at 53% utilization.
The cell area counts every flop at its scan twin's size and a growth of 6%
for the buffers that repair and the clock tree add, so the core area is
``(1.06 x cells + macros) / 0.53``. The core stands 10 um inside the die on
every side. Macros are placed by the floorplan script from these rules, found
by master and instance name, and stand on the placement grid.

.. list-table::
   :header-rows: 1

   * - region
     - content
     - size
   * - west strip
     - history macros flush with the west core edge, facing each other (MX below, R0 above) across the aligner channel at mid-height, the pass sequencer, port state and activation sequencer beside the aligner, the configuration handler, BIST controller and TDR at the south edge; the north part is kept for the facing pair of lanes 13 and 14
     - one macro width plus the corridor
   * - corridor
     - free of macros, for the window and error feeds of the north and south channels past the history pair
     - ``W - 3 x 702.83 - 40 - 170`` um, at least 75 um
   * - lane array
     - two columns of six macros with a 40 um gap, rows alternating MX (pins north) and R0 (pins south), so that each facing pair serves a channel of four lanes; rows 2 and 3, and 4 and 5, stand back to back 10 um apart
     - channels of ``(H - 6 x 136.97 - 2 x 10) / 3`` um, at least 160 um
   * - east strip
     - tree root, accumulators, estimate queues, subtract and the east pins, at mid-height
     - 170 um

The corridor's east half, from its middle to the west lane column over the
core's whole height, is kept free of placed cells up to the global route, so
that its vertical tracks carry the wires between the channels and into
their west mouths. Left to the placer it filled with the middle channel's
registers, whose wires took its last tracks, and the global route ended
over capacity at the middle channel's upper west corner. The global route
stage takes the blockage away before the fill, so decap cells and the
ECO's repair cells may stand there. It cost the clock tree 0.46 mW at full
load in run 17 against run 15: the registers that stood there moved into
the corridor's west half and the channel, and the tree's branch wires grew
from 16.2 to 18.3 pF.

Each macro keeps a 20 um halo on its pin edge only. The 40 um gap between
the lane columns has no rows, so it is a routing passage between the
channels, and the trunk of the clock tree runs up it. Soft blockages keep
cells off the east ends of the history macros, around which the aligner's
wires turn. Signals use Metal1 to Metal5.

Placement regions hold two groups of cells where the plan puts them, and the
floorplan script finds their members from the netlist, not by hand:

.. list-table::
   :header-rows: 1

   * - region
     - members
     - box
   * - port registers, one region an edge
     - every register whose D input a functional input port reaches through gates (``fe_*``, ``eq_freeze*``, ``cfg_in_*``, ``cfg_out_ready``), and every register that drives a functional output port (``eq_res_*``, ``cfg_in_ready``, ``cfg_out_*``)
     - 30 um deep from the core edge, along the pin row and 40 um beyond each end
   * - east strip
     - the registers of the residual and estimate units (``u_core.u_residual``, ``u_core.u_estimate``), and every gate whose loads all lie in those registers' input cones
     - from the east lane column to the core edge, 1200 um tall about mid-height, round the east port registers

Synthesis names only registers after their unit, so a unit's gates are found
as its registers' input cones, less any gate that also feeds logic outside.
With the registers alone in the strip, their 2,900 gates stayed at the middle
channel's mouth and the global route overflowed there. The port registers
then stand within 200 um of their pins (about 100 um in run 10), and the
floorplan check holds that distance on every placed layout. The strip's 1200
um keep its cells near 40% density, because regions act as fences to the
other cells.

Free row sites are filled with decap cells where they fit and plain fill
cells elsewhere, before each detailed route, because the block's Activ must
reach the PDK's global density of 35% on its own. Metal1 to Metal5 and
TopMetal1 are filled in the GDS; TopMetal2 stays empty for the chip.

Antennas are repaired after global routing, first by bridging a wire to an
upper layer near its gate and then with a diode where the wire itself still
breaks the ratio. The memories' LEF gives each input's gate area and its own
metal, which the check adds to the wire.

Pins are placed by edge and by neighbour: the front-end ports on the west
edge on Metal3, centred at mid-height; the equalizer ports on the east edge on
Metal3, centred at mid-height; the configuration, TDR, test and scan pins on
the south edge on Metal2, under the west strip; ``clk`` and ``rst_n`` on the
south edge on Metal4, under the column gap where the clock trunk starts.

The RTL is frozen as of a40ccf4, and the netlist last changed at eae8166.
At freeze the outline is fixed from that netlist:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cell area counted for the outline (scan twins)
     - 795,291 um2
   * - core
     - 2571.36 x 1606.5 um (4.131 mm2)
   * - die
     - 2590.56 x 1621.62 um (4.201 mm2)
   * - placed cell area, detailed placement (run 12, flow of 09aeb73)
     - 0.862 mm2 (53.5% with the macros)
   * - cell area routed, with the clock tree and repair (run 12)
     - 0.899 mm2 (54.4% with the macros)
   * - lane channels
     - 252.4, 256.1 and 252.4 um
   * - corridor, east strip
     - 253.3 um, 169.3 um
   * - feed points, north and south edges
     - VDD at x = 422.76, 1286.28 and 2149.80 um, VSS at x = 440.76, 1304.28 and 2167.80 um, the inner straps of the four-strap spines centred on the taps at W/6, W/2 and 5W/6 (431.76, 1295.28 and 2158.80 um)

After freeze an RTL change needs a reason from a report, a review or a
failing test, named in its commit.

The channel formula above replaces the plan's earlier
``(H - 6 x 136.97 - 40) / 3``, which counted the two back-to-back gaps as 20 um
each.

Release 1.2 is an ECO on release 1.1's routed layout. It adds the 56 enable
gates of the memories in test mode (section Test) and the eight buffers that
carry ``test_mode`` to them. Every cell of the start layout stays where it
stands, and the outline, pins and pin order do not change. On every memory
the four enable pins lie near the middle of the pin edge, 336 to 367 um from
the macro's west end, and each port's two enable pins lie within about 1 um
of that port's clock pin. Each gate is placed in free sites beside the
enable pin that it drives, next to the pin edge's halo, where the memory's
two clock gates also stand.

In release 1.1 the ``test_mode`` pin drives only the select inputs of the two
reset synchronizers. In release 1.2 a root ``sg13g2_buf_8`` beside the pin
drives a trunk to two branch ``sg13g2_buf_4``, one at the middle of each lane
column, and to the leaf of the history memories; each branch drives its
column's three leaves. The seven leaves are ``sg13g2_buf_2``: each serves one
pair of memories whose pin rows face each other across a channel (the six
lane pairs and the history pair), stands at the middle of the pair's eight
gates and drives them. The tree's repair, with the flow's 15% electrical
margin and wires split beyond 1000 um, adds one ``sg13g2_buf_2`` where the
trunk passes the west column. The two synchronizer selects stay on the pin's
own net, with its antenna diode, beside the root buffer's input, and no
buffer drives more than eight loads, the kit's fanout limit. A single trunk
from a ``sg13g2_buf_4`` root to all seven leaves, 4.7 mm and 0.92 pF, missed
the sign-off's slew limit at the far leaves by 9% at the slow corner, hence
the branches. Every mode holds ``test_mode`` constant, so the tree is not
timed. On the ECO's layout the trunk carries 0.34 pF and the column nets
0.40 and 0.30 pF, the router's extraction puts the last of the 56 gates
2.56 ns after the pin at the slow corner, and the sign-off finds no slew,
capacitance or fanout violation on the tree
(``scripts/enable_paths.tcl``).

Clocking
--------

``clk`` enters on the south edge in the gap between the lane columns. A root
buffer in the first rows above the lowest macros drives a trunk that runs
north through the gap, with a tap for each lane channel at the channel's
middle. Each strip has a tap of its own, placed at the mean position of the
registers and gates that it clocks, and fed from the trunk at mid-height by
one ``sg13g2_buf_16`` at each end of a wire of about 1 mm.

Clock gates (``sg13g2_slgcp_1``, opened by ``scan_en`` in shift) sit at two
levels: unit gates and register-group gates below them. The unit gates serve
each lane channel, the history and aligner, the control units of the west
strip (port control, pass scheduler and coefficient access), and the residual
and estimate units of the east strip. The configuration handler (343 flops),
the BIST controller (56) and the core's pin and slot registers (40) have no
gate, and the input registers, synchronizers and reset logic run free as
well. In all, 467 of the 6,590 flops run free and the 24 of the test data
register sit behind one level, so 92.55% are behind two levels.

A channel's unit gate stands at its tap on the trunk and a strip unit's gate
at its strip's tap, so that no gated branch crosses the lane array. The
history unit's gate is the exception: it stands midway between its memories'
clock pins, fed ungated from the west strip's tap. Each macro clock pin has
its own gate, enabled only in cycles with an access on that port, and that
gate stands at its memory's clock pins. ``scan_en`` opens the macro gates in
shift too, so the memory clocks run at every shift edge. The memories take
no access then, because ``test_mode`` holds their enables low (section Test).

The macros must see the edge at least 0.9 ns before their lane's registers
at the slow corner. The macros' input hold times are 0.85 ns (address) to
1.02 ns (data and mask) at the slow corner, against a register clock-to-output
of 0.31 ns, so the lead carries most of the hold requirement. The read path
(5.4 ns clock-to-output at the slow corner) gains the same lead. The memory
branch and the register branch part at the unit gate, so the lead is the
register branch's delay behind the unit gate less the memory branch's:

.. list-table::
   :header-rows: 1

   * - branch, behind the unit gate, slow corner
     - stages
     - delay
   * - memory, lane channel
     - ``sg13g2_buf_8`` per lane column side, macro gate at the pins
     - about 0.5 ns
   * - memory, history
     - macro gates driven by the unit gate, which stands between the two memories' clock pins
     - about 0.35 ns
   * - registers, the lead's aim
     - memory branch plus 0.95 ns on placement estimates
     - 1.3 to 1.45 ns

The macro gates are held off the clock while the register tree is built and
join it afterwards, so the tree builder never balances a memory branch
against the registers. The aim of 0.95 ns on placement estimates covers the
0.9 ns at sign-off,
because extraction lengthened every lead by 0.03 to 0.2 ns in run 12. A lane
channel's register trees span its four lanes, about 1.2 mm, and reach the aim
without added stages. The history registers lie beside their gate, so the
history unit takes a short chain of ``sg13g2_buf_2`` between its gate and its
register tree, added one stage at a time until the lead meets the aim. Every
other branch of the tree is balanced against the latest one, so the memory
branches are kept short rather than the register branches long.

From release 1.2 each memory enable passes through its test-mode gate on the
way to the macro pin. In functional and BIST modes the constraints hold
``test_mode`` at 0 by case analysis, so the enable runs from the gate's
``B_N`` input to its output and gains one gate delay. These paths end at the
memory clock, so their setup margin is already short by that memory's lead,
and the gate delay comes off the same margin. Their hold margin grows. The
router's extraction of run 17's layout and of the ECO's gives these worst
slacks over the 56 enable pins (``scripts/enable_paths.tcl``):

.. list-table::
   :header-rows: 1

   * - check, corner
     - release 1.1, run 17 (ns)
     - release 1.2 (ns)
   * - setup, slow
     - 2.205
     - 2.052
   * - hold, slow
     - 1.250
     - 1.321
   * - setup, fast
     - 5.136
     - 5.076
   * - hold, fast
     - 0.484
     - 0.515

The worst setup slack fell by 0.16 ns, so every gate stays the smallest
size and none needed ``sg13g2_nor2b_2``. The least memory clock lead after
the ECO is 1.024 ns at the slow corner, from the ECO stage's report of every
memory's lead. The sign-off's figures are given in the ECO's run record.

In shift the constraints hold ``test_mode`` at 1, the gated enables are
constant 0 and their paths are not timed. A change of ``test_mode`` is not
timed to the macro pins in any mode. The test flow changes it only while
every enable is low, and the separations that the interface specification
requires around it (section Test mode) are far longer than the tree's
delay. A gate whose ``B_N`` input is low holds its output at 0 whatever
``test_mode`` does.

Port budgets count from the mean clock arrival at the registers, so a longer
register branch does not eat into them. The port registers of each edge, those
that take a functional pin's input or drive a functional output through no
more than the port's buffers, must stay within 300 ps of that mean at every
corner. The tree reaches them at the die's edges ahead of the mean, so once it
is built the port registers of each leaf take a buffer on their clock pins,
one at a time, until they come no more than 0.05 ns ahead of the mean at the
slow corner on placement estimates; the extracted layout puts them up to
0.2 ns further ahead. The port-skew target checks the 300 ps at the slow,
typical and fast corners on the extracted layout. The sign-off's clock check
holds every register on a port path, deeper ones such as the collars'
``expected`` registers behind a lane's clock lead included, to its own bar of
500 ps.

The tree is built with clusters of at most 8 sinks, the kit's fanout limit.
The sign-off limits the slew at a register's clock pin to 150 ps at the
typical corner. On the placed tree of this plan the worst clock-pin slews were
0.201 ns at the slow corner against 0.147 ns at the typical one, and 0.293 ns
against 0.193 ns, so typical slews run at 0.66 to 0.73 times slow ones. The
leaves aim at 167 ps at the slow corner, and a leaf that leaves a clock pin
above 180 ps at the slow corner takes the next size of its cell, which keeps
the typical slew under 132 ps. The tree builder's levels are built of
inverters and the two smallest buffers, because in run 12 the 49
``sg13g2_buf_8`` of the tree took 0.31 mW of internal power and the 99
``sg13g2_inv_4`` took 0.10 mW. The root, the taps, the strips' feed and the
macro buffers keep their sizes above. The placer lines registers up by their
gated clocks, which shortens the leaves, and the tree's cells keep their size
through the repairs that follow. Once the layout is routed and extracted,
each leaf takes the next smaller size of its cell wherever every clock pin
that it drives stays under 180 ps at the slow corner.

Setup uncertainty is 225 ps and hold uncertainty 50 ps in every mode, with 5%
OCV on cells and nets. ``tck`` (50 ns) is asynchronous to ``clk``. Crossings
are bounded with ``set_max_delay -ignore_clock_latency`` and
``set_false_path -hold``. Scan shift runs ``clk`` at 40 ns (25 MHz).

Power
-----

SRAM reads cost about 26 pJ and writes 33 pJ at the typical corner, so the
lane memories are most of the full-load power. A macro port is enabled only
in cycles with an access. With all ports down, the lane, history and tree
clocks stop at their unit gates. Wait and frozen track passes access no
memory. The budgets are in the requirements: idle at most 15% of full-load
standard-cell power, two tracking ports at most 40% of full-load
standard-cell power and 30% of full-load SRAM power.

Test
----

Scan flops are swapped in after the floorplan and stitched by location after
global placement into 8 chains on ``clk``, each ending on an ordinary
register. The test data register is tested through its own access and is not
on a chain. ``scan_out`` is tied low until the chains are stitched.

Scan shift runs with ``scan_en`` and ``test_mode`` high, and capture with
``test_mode`` high and ``scan_en`` low. Both run ``clk`` at the shift rate
of section Clocking, the period of the shift constraints. The block has no
at-speed capture and no constraint mode for capture. The shift constraints
time ``scan_en`` as a signal, with the configuration budget of 4.1 ns, from
its pin to the scan select of every flop and the test enable of every clock
gate, since it falls between the last shift edge and the capture edge and
rises after the capture edge; ``test_mode`` stays held at 1. The functional
constraints hold ``scan_en`` at 0, so the flow gives it its port buffer by
hand, and the ECO stage repairs its hold with it free. Functional mode and
memory BIST run with both pins low. ``scan_en`` must be low whenever
``test_mode`` is low, because with ``scan_en`` high and ``test_mode`` low
the chains shift with the memories enabled, which is the fault that release
1.2 corrects. The block does not gate ``scan_en`` with ``test_mode``
internally, since that would change the scan enable of every scan flop, and
the ECO leaves them as they are.

Memories in test mode
~~~~~~~~~~~~~~~~~~~~~

In shift every macro clock gate is open, and the enables, addresses and
``BIST_EN`` of each memory come from scan flops and take any value. The
memory datasheet (RM_IHPSG13_2P_256x32_c2_bm_bist, section Operation Tables)
allows no read, write or write-through in the cycle before and the cycle
after a change of ``BIST_EN``, with ``MEN`` and ``BIST_MEN`` at 0. In
release 1.1 scan test therefore drove every memory outside its datasheet, and
the memories read and wrote at the shift rate (Design review, section Clock
tree for power, finding C4). From release 1.2 the memory wrapper ``ec_sram``
gates each of the four enables that reach the macro with ``test_mode``:

.. list-table::
   :header-rows: 1

   * - macro pin
     - driven by
   * - ``A_MEN``
     - ``a_enable & ~test_mode``
   * - ``B_MEN``
     - ``b_enable & ~test_mode``
   * - ``A_BIST_MEN``
     - ``a_bist_access & ~test_mode``
   * - ``B_BIST_MEN``
     - ``b_bist_access & ~test_mode``

``REN``, ``WEN``, the addresses, data, masks, ``A_BIST_EN`` and
``B_BIST_EN`` (driven together) and the clock gates are as in release 1.1.
The datasheet's operation tables give No Operation for ``MEN`` at 0 with
``BIST_EN`` at 0, and for ``BIST_MEN`` at 0 with ``BIST_EN`` at 1, whatever
``REN`` and ``WEN`` are. While ``test_mode`` is high no memory performs a
read, write or write-through at any clock edge, in shift or in capture.
``BIST_EN`` may then change at any edge, because the cycles on both sides of
the change have ``MEN`` and ``BIST_MEN`` at 0 as the datasheet asks. The
memory clocks still toggle at every shift edge, and in capture wherever the
scan load opens a gate, which the datasheet allows with both enables low.
With ``test_mode`` low each gate passes its enable unchanged, so functional
mode and memory BIST from the TAP behave exactly as in release 1.1.

In the layout each gate is one ``sg13g2_nor2b_1`` (``Y = !A & B_N``), with
``test_mode`` on ``A`` and the enable on ``B_N``, four for each memory and 56
in all. Section Floorplan gives their places and the ``test_mode`` tree, and
section Clocking their timing.

The memory contents are kept through test mode, because no access is under
way when ``test_mode`` rises and nothing writes them while it is high. After
power-up they are unknown, as before.

The datasheet gives no output behaviour for No Operation. The memory's
behavioural model in the kit holds each output at the word of that port's
last read, and the testbench's resets run checks that hold in its test-mode
phase, where it reads coefficients through the configuration interface in
test mode and expects each lane to return the word it read last before
entry. The chip's scan test cannot rely on it. ATPG must treat both outputs
of every memory as X in capture and mask the flops that capture them:

.. list-table::
   :header-rows: 1

   * - flops
     - capture
   * - lane read-data registers (``read_word`` of each lane, 12 x 32 bits)
     - ``B_DOUT`` of the lane memory
   * - history read registers (``a_words[0]`` and ``b_words[0]``, 60 bits each)
     - ``A_DOUT`` and ``B_DOUT`` of both history memories, the 60 bits in use
   * - BIST collar fail flags (``fail``, one for each memory)
     - the collar's compare of both outputs with the expected pattern

A lane memory's ``A_DOUT`` reaches only its collar. Logic whose only loads are
memory inputs cannot be observed by scan.

Entering and leaving test mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface specification, section Test mode, gives the rules for the
chip's test flow, with the separations in time between the test pins. The
test flow raises ``test_mode`` only after the block has been idle for at
least one ``clk`` edge, or with both resets asserted. Every enable is then
already 0 when ``test_mode`` reaches the gates. ``test_mode`` is
asynchronous to ``clk`` and its tree is not timed, so an enable raised for an
access at the edge nearest the change would see ``MEN`` fall within the
memory's setup and hold window, and the operation at that edge would be
undefined.

A reset during test mode (``rst_n`` or ``trst_n`` low while ``test_mode`` is
high) acts directly, because the synchronizers are bypassed. Every register
of that domain with a reset is reset at once and released at once when the
pin rises, and the memories stay idle either way.

Test mode is left under both resets, in four steps:

.. list-table::
   :header-rows: 1

   * - step
     - pins
     - block
   * - 0
     - ``scan_en`` falls after the last unload, ``test_mode`` is still 1
     - the chains stop shifting and the block is in capture. The memories stay held.
   * - 1
     - ``rst_n`` and ``trst_n`` are asserted
     - the registers of both domains that have a reset are reset directly, which sets every source of the memory enables, the BIST enables and the macro clock-gate enables to 0
   * - 2
     - ``test_mode`` falls while both resets are held
     - each gate passes its enable, which is 0. The reset selects switch to the synchronizers, which are reset as well and keep both domains in reset.
   * - 3
     - ``rst_n`` and ``trst_n`` are released
     - the core leaves reset two ``clk`` edges after ``rst_n`` rises, and the test data register two ``tck`` edges after ``trst_n`` rises, as in functional mode. No memory is enabled and ``BIST_EN`` stays low until a request, a pass or a BIST start after the release calls for an access.

The exit does not rest on every register being reset. The input registers
run free, and some datapath registers have no reset and keep the last scan
load. What it needs is narrower: under ``rst_n`` and ``trst_n`` every source
of ``MEN``, ``BIST_MEN``, ``BIST_EN`` and the memory clock-gate enables is
0, whatever the registers without reset hold. The four-state reset
simulation (``tests/gate/reset_x_tb.sv``) checks this property. It starts
every register without reset at X, runs the exit from test mode and requires
every memory's enables and BIST enables to be 0, neither 1 nor X, from the
reset on. The testbench's resets run also goes through a test-mode phase:
entry with the block idle, configuration reads and writes, two BIST runs and
a port activation in test mode, a scan load of 1000 shift cycles and the
exit under both resets. The 24 coefficient words that it wrote before entry,
two in each lane, must then read unchanged.

Both resets are needed at the exit. ``rst_n`` clears the ``clk`` domain,
which holds scan data. The test data register and the ``tck`` side of the
BIST handshake are on no chain, but their ``clk``-side partners were loaded
with scan data, so ``trst_n`` clears the ``tck`` side too, and no BIST request
or stale result survives the test.

If the test flow lowered ``test_mode`` without the resets, the registers
would hold the last scan load, and the first functional edges could access
the memories while ``BIST_EN`` changes. If ``scan_en`` stayed high after
``test_mode`` fell, the chains would shift with the memories enabled. Neither
is allowed.

Speed grade of 150 MHz
----------------------

The 150 MHz grade is release 1.2's function, the RTL with the memory hold
patch, synthesized, placed and routed with ``clk`` at 6.666 ns in the func
and mbist modes. Outline, pins, pin order, macro places, the power grid and
the six feed points of each rail are release 1.2's, so either grade drops
into the same place in the chip. Scan shift (40 ns), ``tck`` (50 ns), the
uncertainties, the 5% derates and the port budgets in ns do not change. The
symbol grid of 172 cycles then carries up to 872 kBd a port, and a port
overruns only above that rate. No RTL change
beyond the memory hold patch is needed, so every port behaves cycle for
cycle as in release 1.2 and a BIST run takes the same number of cycles.

Paths at 6.666 ns
~~~~~~~~~~~~~~~~~

Every ``clk`` path of func and mbist loses 0.834 ns against 7.5 ns. Release 1.2's routed layout (run
18), timed at 6.666 ns by the sign-off with its own extraction (``make
first-look``), misses setup at 427 of 15,269 endpoints at the slow corner,
by -0.361 ns at worst, in func and mbist alike. The fast corner and hold pass
in every mode. The endpoints fall into these classes, each endpoint counted
once by its worst path (``scripts/slack_classes.py``):

.. list-table::
   :header-rows: 1

   * - class, slow corner
     - endpoints
     - failing
     - worst slack (ns)
   * - lane products and updates
     - 3,383
     - 402
     - -0.361
   * - adder tree and residual
     - 1,759
     - 12
     - -0.306
   * - memory read and collar compare
     - 14
     - 12
     - -0.269
   * - configuration
     - 1,212
     - 1
     - -0.057
   * - memory read into the datapath
     - 504
     - 0
     - +0.605
   * - memory inputs and BIST broadcast
     - 1,990
     - 0
     - +0.104
   * - BIST controller and collars
     - 816
     - 0
     - +0.738
   * - ports
     - 116
     - 0
     - +0.100
   * - channel pipeline, port control, history window and scheduler
     - 5,475
     - 0
     - +0.047

The lane's coefficient update limits the grade: ``word_read`` to
``word_updated`` (148 endpoints, -0.332 ns), ``update_step_size`` to
``word_write`` (106, -0.331 ns) and the error products into
``update_product`` (-0.361 ns). These are logic paths of 30 to 35 gates,
synthesized for 7.5 ns, so the grade is synthesized at its own clock.
The tightest memory input in that layout was the BIST read enable, 0.104 ns
from ``u_mbist.bist_enable`` to ``A_BIST_REN`` of four lane memories, and the
tightest port path 0.100 ns.

The grade's layout runs the flow of release 1.1 from synthesis at 6.666 ns.
Its ECO stage times each corner as the sign-off does, with the rules'
capacitance 12% up at the slow corner and 12% down at the fast one, and reads
the constraints again once the wires are extracted, so that each port budget
counts from the register that the sign-off picks. Without the second step
the stage saw a scan input path 0.26 ns better than the sign-off did, and
left it at -0.177 ns. The records of runs 19 to 21 give the attempts. The
figures of this section are run 21's, release 1.3's layout. Run 22, release
1.3.1's layout, keeps this plan; its flow also delays the port registers'
clock leaves, buffers ``scan_en`` and repairs setup once more on the
rerouted wires, and its figures are in the record The layout of releases
1.2.1 and 1.3.1 and the README. Release 1.2.1 is run 23, run 22 after a
clock-power ECO at 7.5 ns that makes the clock trees' cells smaller (record
Clock power at full load). In run 21 the sign-off gives these
worst slacks by class in
func; mbist gives the same, and shift keeps 21.358 ns of setup and 0.093 ns
of hold:

.. list-table::
   :header-rows: 1

   * - class
     - setup, slow (ns)
     - setup, fast (ns)
     - hold, slow (ns)
     - hold, fast (ns)
   * - lane products and updates
     - +0.185
     - +3.933
     - +0.386
     - +0.111
   * - adder tree and residual
     - +0.254
     - +3.920
     - +0.194
     - +0.093
   * - memory read and collar compare
     - +0.185
     - +4.167
     - --
     - --
   * - memory read into the datapath
     - +0.349
     - +4.292
     - +3.472
     - +1.229
   * - memory inputs and BIST broadcast
     - +0.935
     - +4.375
     - +0.584
     - +0.146
   * - BIST controller and collars
     - +0.251
     - +4.220
     - +0.435
     - +0.153
   * - configuration
     - +0.174
     - +3.919
     - +0.350
     - +0.120
   * - ports
     - +0.287
     - +1.578
     - +0.541
     - +0.137
   * - channel pipeline, port control, history window and scheduler
     - +0.404
     - +4.185
     - +0.350
     - +0.108

Memory read
~~~~~~~~~~~

A memory read is checked by its collar in the cycle in which ``DOUT``
arrives, so the read budget is the clock-to-output (5.25 to 5.57 ns at the
slow corner, 5.51 to 5.85 ns with the 5% derate) plus the compare, not wire
alone. The compare's depth follows synthesis, so the lead that a memory's
read side needs is taken from the sign-off's timing of the layout itself:
the memory's lead less its read slack. A memory's lead is how far its clock
pins lead the mean arrival at its unit's registers. In release 1.2's layout
timed at 6.666 ns the least lead (1.024 ns from the ECO stage) fell short at
12 of the 14 memories, by up to 0.269 ns, because the compares were built
for 7.5 ns. In the grade's layout, synthesized at 6.666 ns, every read
passes.

Memory inputs and the lead window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A larger lead, an earlier memory clock, gives the read side what it takes
from the setup of every memory input, and adds to their hold. Each memory
therefore has a window of usable lead: at least its lead less its read
slack, at most its lead plus the least setup slack of its input pins
(address, data, mask, enables and the BIST inputs), and at least 0.9 ns for
hold at the slow corner (section Clocking). Release 1.2's worst enable pin
keeps 2.052 ns at 7.5 ns and its ``BIST_EN`` guard 2.191 ns, so at 6.666 ns
these two alone would leave 1.218 ns and 1.357 ns. The tightest input in
that layout was the BIST read enable, 0.104 ns from ``u_mbist.bist_enable``
to ``A_BIST_REN`` of four lane memories, so that was the real cap there.

On the sign-off's extraction of the grade's layout the windows are these
(leads from the clock-skew target, slacks from the sign-off's slow corner):

.. list-table::
   :header-rows: 1

   * - memory, slow corner
     - lead (ns)
     - least lead for the read (ns)
     - most lead for the inputs (ns)
   * - channel 0, lanes 0 to 3
     - 1.321, 1.336, 1.340, 1.335
     - 0.937, 0.970, 0.841, 1.016
     - 2.606, 2.626, 2.440, 2.450
   * - channel 1, lanes 0 to 3
     - 1.382, 1.395, 1.411, 1.390
     - 1.181, 1.122, 1.226, 1.082
     - 3.294, 3.498, 2.622, 2.540
   * - channel 2, lanes 0 to 3
     - 1.344, 1.323, 1.323, 1.317
     - 0.924, 1.055, 1.053, 1.048
     - 2.569, 2.541, 2.262, 2.252
   * - history, high and low
     - 1.098, 1.098
     - 0.909, 0.840
     - 2.353, 2.341

The lead that the read side needs is 0.84 to 1.23 ns, and every memory's
lead sits 0.185 ns or more above it and 0.935 ns or more below its input
cap, so no memory needs another lead than the one that the flow builds. The
flow's aim stays at 0.95 ns on placement estimates, because the lane
memories' leads come out near 1.3 ns from their register trees' depth and
the history memories' at 1.1 ns. The grade's guard on the lead is the
sign-off's setup check of the 14 collar compares and the 504 read registers,
not the aim. The least hold slack at any memory input is 0.146 ns at the
fast corner, so no lead could fall by more than that. In the grade's layout
(router's extraction, ``make enable-paths``) the worst enable pin keeps
1.533 ns of setup and 1.302 ns of hold at the slow corner and 0.506 ns of
hold at the fast one, and the least ``BIST_EN`` margin is 1.513 ns.

The history memories' lead cannot be raised by delaying their registers,
because the history collar's ``expected`` register is on a port path. The
memory clocks pass the sign-off's pulse-width and minimum-period checks at
6.666 ns in every mode.

The 56 test-mode gates of the memory hold patch come from synthesis in the
grade and are placed with the rest of the logic, and the flow's repair
buffers the ``test_mode`` net. Its paths are not timed, since the
constraints hold ``test_mode`` constant, but the sign-off's slew,
capacitance and fanout checks cover them.

Ports, residual and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The external delays stay, so inside the block the front-end inputs keep
3.266 ns, the equalizer inputs and outputs 3.666 ns, and the configuration
and scan pins 2.566 ns in func and mbist. The test data register's inputs
keep half a ``tck`` period. ``tdr_tdo`` is taken by the chip's TAP on the
falling edge of ``tck``, half a period after the rising edge that launches it,
and the TAP's wiring and setup have 12.5 ns of that half period. The worst port path of the grade keeps 0.287 ns at
the slow corner and 0.137 ns of hold at the fast one.

The residual leaves the block four cycles after its sample, 26.7 ns at
150 MHz. Each of the four stages is a one-cycle path, and the worst of the
adder tree and residual class keeps 0.254 ns.

The ``rst_n`` bound and both ``clk``/``tck`` bounds are one ``clk`` period,
6.666 ns. The held words of the BIST handshake need only arrive before the
synchronized strobe, which comes at least one period of the receiving clock
after the two synchronizer stages, so one ``clk`` period stays within that
in both directions. ``trst_n`` keeps half a ``tck`` period. A
synchronizer's first stage has one period of its own clock, less the wire
and the setup of the second, to resolve, 0.834 ns less than at 7.5 ns on
the ``clk`` side. No MTBF figure is given for either grade, because the kit
gives no resolution data for its flops. Scan shift and the test data
register keep their periods, so these paths lose nothing, and scan shift is
timed at 40 ns as before.

Power and drop
~~~~~~~~~~~~~~

Full load at this grade is all eight ports tracking at 872 kBd, the workload
run at 6.666 ns. Release 1.1's power goals (cells at most 62.1 mW, clock tree
at most 75% of release 1.0's) are 133.33 MHz goals and do not apply to the
grade. Its power is given beside release 1.2's and beside release 1.2's
scaled by 150/133.33:

.. list-table::
   :header-rows: 1

   * - at full load, typical corner
     - grade, run 21 (872 kBd)
     - release 1.2, run 18 (775 kBd)
     - release 1.2 times 150/133.33
   * - standard cells
     - 68.500 mW
     - 60.234 mW
     - 67.763 mW
   * - of these, the clock tree
     - 11.166 mW
     - 9.438 mW
     - 10.618 mW
   * - memories, counted at their pins
     - 107.571 mW
     - 95.609 mW
     - 107.560 mW
   * - block
     - 176.071 mW
     - 155.844 mW
     - 175.323 mW

The scaled column scales the whole of each figure, leakage too, so it is a
reference and not a model. The idle and two-port runs of the grade run on
the same 172-cycle grid at 6.666 ns as its full load, so each ratio compares
runs of equal activity per cycle: idle 6.6% of full load, two ports 33.4% of
the cells and 25.1% of the memories. The requirements define full load at
775 kBd. At 150 MHz with ports at 775 kBd every event of release 1.2's full
load happens at least as often, so its cells draw at least 60.234 mW, while
the grade's idle run (4.527 mW) does not depend on the rate and its two-port
run at 872 kBd (22.889 mW) bounds one at 775 kBd. The ratios then stay under
7.6% and 38.0%, and the memories' two-port share is 25.1% at any rate, since
their energy goes by accesses a symbol.

The grid and its feed points are release 1.2's, so the drop grows with the
current. With each memory's counted power placed on its instance, the
full-load drop of the grade is 14.6 mV (1.22%) on VDD and 14.9 mV (1.24%) on
VSS at 176.1 mW, against release 1.2's 1.11% on both rails at 155.8 mW
(``make workload-reports``). The block holds 1.6% of the requirements' 2%
at full load and leaves the rest to the chip, so at 1.25 times full load the
grade's own drop is about 1.55%, under the 2% with 0.45 points for the
chip's grid above it. Idle and two ports drop 0.21% and 0.29% at most.
