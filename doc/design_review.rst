Design review
=============

The plan was reviewed twice from the requirements and the plan alone, the
first time before design work, and its clocking section once more when the
clock tree was designed again for power. Each finding below comes with a failing case. The specification has been
corrected for every finding except R11, which records why it stands. The last
column names the test or run that covers the finding; the status of each is
given in the README's table of open items.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Macro input hold. The slow-corner hold of 0.85 to 1.02 ns against a register clock-to-output of 0.31 ns leaves up to -0.5 ns of hold slack on about 800 macro inputs with a clock lead of 0.3 to 0.6 ns, and the fast corner misses too.
     - serious
     - Macro clock pins lead their lane's registers by at least 0.9 ns at the slow corner; hold is repaired at both corners and the rest counts against the 10% hold-buffer cap.
     - Routed timing, hold at slow and fast on every macro input; the hold-buffer area script.
   * - R2
     - Symbol read before it is written. With a bulk delay of 2 and symbol and sample of a port in the last cycle of an 8-port burst, a pass reads the newest word before the symbol is written, and tap 0 uses a symbol 384 periods old.
     - serious
     - Bulk delay is 3 to 127. A symbol is written in the first cycle in which port A is free and port B does not read its word, so within three cycles.
     - Bench run ``burst`` (bulk delay 3, symbol and sample in one cycle, every residual exact); assertion in the history unit that no pass reads a word whose symbol still waits.
   * - R3
     - Coefficient read meets a write-back. A configuration read of a tracking port in a spare cycle lands on port B while port A writes back the same word.
     - serious
     - Passes run on a slot grid whose cycle 0 is free on both ports and serves configuration. The plan wrote back exactly one slot after the read; the write-back change below keeps cycle 0 free with a shorter hold. A port never takes two adjacent slots.
     - Assertion ``collision_free`` on every macro; bench run ``coef_access`` (reads of tracking ports under full load).
   * - R4
     - Functional traffic during BIST. An activation or coefficient write accepted during a march run is lost or loads BIST patterns; a pass ending as BIST_EN falls breaks the datasheet's one-cycle rule.
     - serious
     - State commands and coefficient accesses are refused during a run; a run starts only with every port down and the handler idle; every enable is low one cycle either side of a BIST_EN change.
     - Bench run ``bist_traffic`` (refusals checked); assertion ``bist_enable_quiet`` on every macro.
   * - R5
     - Activation reads unwritten history. With a bulk delay of 20 and 2,048 activation symbols, tap 239 takes 259 terms from words never written since activation, so results depend on the power-up or BIST contents.
     - serious
     - Estimates are zero while down or activating; the first pass clears the port's words; correlation starts once ``B + 242`` symbols have been written.
     - Bench runs ``activation`` and ``bist_traffic`` (activation straight after BIST); gate simulation from random and all-ones starts.
   * - R6
     - Misframing after ``rst_n`` alone. A reset two bytes into a coefficient write leaves the controller sending the rest, which the block takes as a new header.
     - serious
     - Header bytes carry bit 7, which no payload byte has; after reset the block drops bytes up to a header and sends reset done first.
     - Bench runs ``resets`` (reset in mid-packet both ways, then a request in the first cycle after reset) and ``registers`` (framing recovery).
   * - R7
     - BIST handshake after ``rst_n`` alone. A reset during a run leaves the register showing busy or an old pass, and a start held across the reset can fire again.
     - serious
     - A request and acknowledge handshake whose clock side never acts on a request raised before a reset; the status shows a cut run as aborted.
     - Bench run ``resets`` (reset during a run, then status; ``trst_n`` during a run).
   * - R8
     - No room for 13 or 14 lanes. The 12-lane floorplan has no seventh row, so a change of LANES after trial synthesis forces a late rework.
     - serious
     - The north part of the west strip is kept for a facing macro pair with its own channel.
     - Floorplan script placing 12 to 14 lanes from LANES; the floorplan check in CI.
   * - R9
     - Estimate queue without identity. After leaving the down state the first two samples find no estimate and raise a false overrun; after a real overrun a late estimate is taken by the next sample.
     - minor
     - The queue is loaded with two zero estimates when counting starts; entries carry their sample number; late estimates are discarded.
     - Bench runs ``activation`` (no overrun event) and ``overrun`` (residuals checked against the model).
   * - R10
     - Floorplan slack of about 1%. With 0.54 mm² of cells the core is 2388 x 1492 um and 220 um channels no longer fit.
     - minor
     - The channel height is derived from the frozen outline as ``(H - 6 x 136.97 - 40) / 3`` with a minimum of 160 um.
     - Outline derivation in the specification at RTL freeze; the floorplan check.
   * - R11
     - The cell ceiling in the sign-off limits (60,000) is twice the 30,000 estimate, so a 90,000-cell synthesis would pass the size check.
     - minor
     - None. The 30,000 figure is an estimate and the ceiling guards against runaway synthesis. Size is held to the estimate by choosing LANES at the first synthesis and reporting the count.
     - Cell count of the first synthesis in the run records and the README.
   * - R12
     - No room to route past the history macros. A 740 um west strip leaves a 37 um corridor beside the 703 um macros, about 93 tracks, against some 100 wires to each of the north and south channels.
     - serious
     - History macros flush with the west core edge and a corridor of at least 75 um free of macros; the BIST broadcast kept narrow by collars.
     - Global route of the first full pass, with the overflow map of the west strip.
   * - R13
     - TopMetal1 slit rule. One spine strap of about 30 um, or one widened at a via landing, breaks the rule on TopMetal1 shapes wider than 30 um.
     - minor
     - Two straps of about 14 um under each feed tap.
     - DRC in the first full sign-off run.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - Empty slots overflow the pass queue. With a strictly first-come-first-served queue and the adjacency rule, eight ports at a 179-cycle period in bursts of varying order leave slots empty, until a port rejoins while its entry still waits and an error and an estimate are lost.
     - serious
     - When the oldest waiting port ran in the previous slot, the slot goes to the oldest other waiting port; a slot stays empty only when no other port waits.
     - Bench run ``burst`` (179-cycle bursts in varying order, no overrun, exact residuals).
   * - S2
     - ``cfg_out`` handshake with ``cfg_out_ready`` registered at its pin. The block reacts to ready one cycle late, so a byte is either taken twice or withdrawn before it is taken, and a controller that raises ready one cycle after valid hangs.
     - serious
     - ``cfg_out_ready`` drives the load enable of the ``cfg_out`` registers directly, the one exception to registering at the pin; about 3 ns remain after the 4.1 ns input delay.
     - Bench run ``registers`` (ready held low, toggled, and raised one cycle after valid).
   * - S3
     - Freeze during activation. Freeze held over the first pass blocks the clear, over half the correlation halves the coefficients, over the load pass leaves zero coefficients.
     - serious
     - Clear and load passes ignore freeze; a frozen correlate pass neither accumulates nor counts; a frozen track pass neither accumulates nor counts toward the block.
     - Bench run ``activation`` (freeze during correlation, during the load pass and during tracking).
   * - S4
     - A pass in flight when a port goes down overwrites an accepted coefficient write, because its write-back lands one slot after the write.
     - serious
     - A down command puts the port into a stopping state until its started pass has written back and a waiting entry is cancelled; coefficient writes, parameter changes, activation and BIST start are refused until the port is down.
     - Bench run ``registers``: a coefficient write queued right behind a down command, at 42 offsets from a sample that starts the clear pass. A write that meets the stopping port must get error 3 and the words must then read as the clear pass wrote them; an acknowledged write must read back as written. At 5f13ef9, 29 of the 42 writes meet the stopping state. With the stopping state cut to one cycle (fault ``stopping_one_cycle``) the run fails on assertion ``coefficient_write_idle`` in the scheduler, and with assertions off on its own checks, since all 42 writes are acknowledged and tap 239 then reads the clear pass's zero. Bench run ``coef_access`` (a down command just after a sample, the state read at once).
   * - S5
     - A BIST run cut by ``rst_n`` with ``tck`` stopped reads busy forever, because the test data register never sees the clock domain's reset state.
     - serious
     - The clock side answers a request raised before the reset as aborted, with a flag that ``rst_n`` sets and only the next accepted start clears; the answer is taken with the result fields.
     - Bench run ``resets`` (reset during a run with ``tck`` stopped, then status).

Write-back change
-----------------

The first synthesis held each updated word for a whole slot before its
write-back, which took about 5,800 flops, more than half of all flops. The
write-back was moved to the end of the lane's update pipeline (``D`` cycles
after the read) and reviewed in the same way before it was built.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - W1
     - The rule was first written for 12 lanes. At 13 lanes group 14 of a pass would be written in cycle 0 of the next slot, against a coefficient write there, and at 14 lanes two groups would be written in one cycle.
     - minor
     - The write cycle is given in terms of ``G``, and ``D`` must be less than ``G``.
     - Lint at 12, 13 and 14 lanes. The eight model-case runs of the bench pass at 12 lanes and, with the instance's LANES set to 13 or 14 in a copy of the bench, at 13 and 14 lanes too (the TDR runs there expect a 14-bit fail map and were not judged). Assertions ``single_write`` and ``cycle_zero_write`` on every channel: port A writes at most once a cycle and never in cycle 0 except for configuration.
   * - W2
     - A coefficient read in cycle 0 loads the read-data register while the previous pass's last groups are still in flight, so stalling the pipeline for the skipped cycle would write one port's word into another's or return the wrong tap.
     - minor
     - The read and update stages advance in cycle 0, and one spare word register a lane absorbs the skipped cycle on the write side.
     - Bench run ``coef_access``; assertion ``collision_free``.
   * - W3
     - The adjacency rule's stated reason (a read meeting its own write-back) no longer holds, since a write-back now follows its read by ``D`` cycles.
     - minor
     - The rule is kept with its true reason: each port has at most one pass in progress, which the stopping state relies on.
     - Bench runs ``burst`` and ``coef_access``.

Clock tree for power
--------------------

The clocking section was written again for release 1.1 (strip taps, macro
gates at their pins, lead stages only where needed, an inverter tree with
relaxed leaves) and reviewed from the requirements and the plan alone. The
reviewer's findings follow, with what was done about each.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - Every branch is balanced against the latest one, and the macro clock pins are sinks like any other, so a tree tool pads each memory branch up to its registers' delay. The lead falls to zero, and hold at a macro's data and mask pins then needs 0.76 ns of extra delay on about 900 pins.
     - serious
     - The plan now says that the macro gates are held off the clock while the register tree is built and join it afterwards, so no memory branch is balanced. The flow did so already.
     - The clock-skew target's lead of every memory on the extracted layout; the hold-buffer target.
   * - C2
     - The slew figures do not follow from a factor of 0.7 between typical and slow slews (167 ps is 150 / 0.9), and a 180 ps limit at the slow corner fails at the typical one if the factor is 0.9.
     - moderate
     - The plan now gives the factor as measured on the placed tree (0.66 to 0.73, from two pairs of worst clock-pin slews) and the corner at which the sign-off holds 150 ps (typical). 180 ps at the slow corner is then under 132 ps at the typical one.
     - Sign-off check ``clocks`` (clock-pin slew at the typical corner).
   * - C3
     - Lengthening the register branches eats the south-edge output budget: 7.5 - 0.225 - 4.1 ns must cover the insertion delay, the clock-to-output and the wire.
     - moderate
     - None needed: the sign-off counts port budgets from the mean clock arrival at the registers, so insertion delay common to all registers does not enter them. The plan now says so, and that port registers must stay within 300 ps of that mean.
     - Sign-off checks ``slack`` (port paths) and ``clocks`` (port skew).
   * - C4
     - The macro gates are opened by ``scan_en`` in shift, so every macro is clocked while its enables, addresses and ``BIST_EN`` shift through arbitrary values, without the cycle of enables held low that the datasheet asks before ``BIST_EN`` changes.
     - moderate
     - None in this release: the RTL is frozen. The memories' contents are not kept across scan, and the chip's scan flow must not rely on them. Listed as open.
     - Not covered.
   * - C5
     - The history gate is placed in two ways: at the west strip's tap (the mean place of the strip's sinks, pulled south by the configuration and BIST units) and between its memories' clock pins.
     - minor
     - The plan now says that the history gate stands between its memories' clock pins and is fed ungated from the west strip's tap, as the flow does.
     - Clock tree stage log (the history's lead and added stages); the clock-skew target.
   * - C6
     - One port-register unit gate serves registers on both strips, so its gated branch would cross the lane array, and the floorplan counts input registers as port registers while the clocking section says they run free.
     - minor
     - The plan's list of unit gates was wrong: the RTL has no port-register gate. The list now follows the RTL (three channel gates, history, the west strip's control units, the east strip), and the port registers that run free hang on their strip's tap.
     - Clock tree stage log (loads of each tap); the clock-gating target.
   * - C7
     - The list of what runs free is incomplete: the pass sequencer, port state and activation sequencer belong to no listed unit, the slot counter can never stop, and the BIST collars have no stated gate.
     - minor
     - The plan now lists every unit gate and what runs free, with the flop counts of the netlist (467 free, 24 behind one level, 92.55% behind two). The sequencers are the west strip's control units.
     - Clock-gating target.
   * - C8
     - The adder tree's root and accumulators stand behind the east strip's gate, which must open for every sample, so the claim that the tree clocks stop at their unit gates in idle is false for them.
     - minor
     - None in this release: the RTL is frozen, and the idle target is measured on the idle workload's activity, in which that gate opens only for the samples that arrive.
     - Power target (idle share).
   * - C9
     - Small faults in the text: "the two smallest buffers" against the larger buffers of the trunk, feeds and chains; a root buffer "at the foot of the gap", where the gap has no rows; no value for the ``tck`` crossing bound.
     - minor
     - The plan now names the cells of each part of the tree and places the root in the first rows above the lowest macros. The crossing bound is given with its reason in the constraints.
     - Sign-off checks ``sdc`` and ``crossings``.

The reviewer could not check, from the two documents alone, hold into the
memories at the fast corner, an upper bound on the lead, idle power, the gate
levels by flop count, the branch delays that the history chain needs, and the
slews on the feeds. Each is measured on the layout: routed timing at both
corners, the power and clock-gating targets, and the clock tree stage log.
