Harlane-EC integration notes
============================

``harlane_ec`` is delivered as one hard block in IHP SG13G2: a flat layout of
about 46,000 logic cells (59,000 placed with the clock tree and repair
buffers) and 14 two-port SRAMs, routed on Metal1 to Metal5, with its supply
grid on TopMetal1 and its own metal fill on Metal1 to Metal5 and TopMetal1. It runs on ``clk`` at 133.33 MHz and on the test
clock ``tck`` at 20 MHz. The block is placed in the chip floorplan as it is
delivered: its outline, pins and supply pins must not be moved, mirrored or
re-pinned, because its pin order was written for its three neighbours.

Releases 1.3.1 and 1.2.1 against releases 1.3 and 1.2
-----------------------------------------------------

Releases 1.3.1 (150 MHz) and 1.2.1 (133.33 MHz) are two new layouts of the
block, each signed off at its clock, with the outline, pins, pin order,
supply pins and feed points of release 1.2. The sign-off holds ports, pins, pin
order and outline frozen against release 1.2's layout, and ``make
abstract-compare`` compares the abstract with release 1.2's. What changes
for the chip:

* A BIST start that the block refuses after an ``rst_n`` pulse reads done
  and refused, not aborted as well, and repeats of an event of a port are
  merged until the event's last byte has been taken on ``cfg_out``, so a
  controller that holds ``cfg_out_ready`` low sees one event where releases
  1.2 and 1.3 could send two. Nothing else in the function changes.
* ``tdr_tdo`` is constrained against the falling edge of ``tck``, on which
  the chip's TAP takes it: the TAP's wiring and setup have 12.5 ns of the
  half period, and the block the rest (section Timing budgets).
* ``scan_en`` is timed in scan shift with its 4.1 ns budget at every scan
  flop and clock gate, and has a port buffer.
* Every view of section Hand-off files is built again from the new layout,
  for each grade at its own clock; a chip at 133.33 MHz takes the views of
  release 1.2.1, a chip at 150 MHz those of release 1.3.1.

* Release 1.3.1 is run 22, the flow's layout at 150 MHz. Release 1.2.1 is
  run 23: run 22 after a clock-power ECO at 7.5 ns that made 592 cells of
  the clock trees smaller and gave 14 more port-register leaves a buffer,
  with the ECO stage's repair, routing and fill at 7.5 ns. Both have the
  same netlist up to those cells and the repair's buffers, the same
  outline, pins, memories and power grid. Run 23's registers take ``clk``
  0.21 ns later at the slow corner than run 22's, and ``tck`` 0.39 ns
  later, so each grade has its own clock reference arrivals (``make
  handoff`` on each layout), beside release 1.2's:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - release 1.3.1: earliest sink, reference, latest sink (ns)
     - release 1.2.1: earliest sink, reference, latest sink (ns)
     - release 1.2 reference (ns)
   * - ``clk``
     - slow
     - 0.998, 2.502, 2.926
     - 0.997, 2.710, 3.185
     - 2.395
   * - ``clk``
     - typical
     - 0.639, 1.586, 1.830
     - 0.638, 1.690, 2.035
     - 1.515
   * - ``clk``
     - fast
     - 0.430, 1.064, 1.248
     - 0.429, 1.110, 1.364
     - 1.013
   * - ``tck``
     - slow
     - 0.641, 0.667, 0.691
     - 0.963, 1.057, 1.138
     - 0.432
   * - ``tck``
     - typical
     - 0.398, 0.418, 0.436
     - 0.560, 0.628, 0.681
     - 0.278
   * - ``tck``
     - fast
     - 0.259, 0.276, 0.295
     - 0.339, 0.389, 0.427
     - 0.192

* Power at full load, all eight ports tracking, at the typical corner
  (target scripts on each layout): release 1.3.1 at 150 MHz and 872 kBd
  68.6 mW of standard cells, of which 11.0 mW is their clock tree, and
  107.6 mW of memories, 176.2 mW in all; release 1.2.1 at 133.33 MHz and
  775 kBd 60.7 mW of standard cells, of which 9.2 mW is their clock tree,
  against release 1.2's 60.2 and 9.4 mW, and 95.6 mW of memories. With
  the memories' counted power on their instances the block's own drop at
  full load is 1.27% on VDD and 1.25% on VSS for release 1.3.1 (``make
  workload-reports`` on run 22), and 1.11% on both rails for release 1.2.1
  (on run 23).
* The hold figures of some ports' timing models lie further from flat
  timing than the comparison's tolerance, each on the safe side: six in
  release 1.3.1, two in release 1.2.1 (section Timing models).

The 150 MHz grade (release 1.3)
-------------------------------

Release 1.3 is a second grade of the block, for a chip whose core clock is
150 MHz: ``clk`` at 6.666 ns in functional operation and memory BIST, with
release 1.2's function cycle for cycle. Its outline, pins, pin order, supply
pins and feed points did not change: its abstract equals release 1.2's in
size, class and every pin's direction, use and shapes (``make
abstract-compare`` against the abstract built from 10644e2), and the three
pin order files are equal to the byte. Either grade therefore drops into the
same place in the chip floorplan. Release 1.2 stays the block for a chip
clocked at 133.33 MHz. What changes for the chip with the 150 MHz grade:

* Every view of section Hand-off files is the grade's own, built from its
  layout: GDS, abstract, netlist, timing models and parasitics at each
  corner, and the constraint files of every mode and corner with ``clk`` at
  6.666 ns in func and mbist. Shift keeps 40 ns and ``tck`` 50 ns.
* The port budgets in ns are unchanged, so each neighbour keeps its own
  timing and runs on the same 150 MHz clock. The reset bounds of section
  Timing budgets become one ``clk`` period, 6.666 ns, less the value that
  the grade's models give.
* The clock reference arrivals (``make handoff`` on the grade's layout, run
  21), beside release 1.2's:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - earliest sink (ns)
     - reference arrival (ns)
     - latest sink (ns)
     - release 1.2 reference (ns)
   * - ``clk``
     - slow
     - 1.000
     - 2.349
     - 2.746
     - 2.395
   * - ``clk``
     - typical
     - 0.659
     - 1.496
     - 1.760
     - 1.515
   * - ``clk``
     - fast
     - 0.456
     - 1.006
     - 1.201
     - 1.013
   * - ``tck``
     - slow
     - 0.759
     - 0.802
     - 0.861
     - 0.432
   * - ``tck``
     - typical
     - 0.457
     - 0.493
     - 0.531
     - 0.278
   * - ``tck``
     - fast
     - 0.284
     - 0.308
     - 0.340
     - 0.192

* The grade's clock tree and placement are its own, so the reference of
  ``tck`` sits 0.37 ns later at the slow corner than in release 1.2. The
  chip balances its trees to these figures and reads the grade's models.
* Power at full load, all eight ports tracking at 872 kBd, at the typical
  corner (target scripts on run 21): 68.5 mW of standard cells, of which
  11.2 mW is their clock tree, and 107.6 mW of memories, 176.1 mW in all,
  against release 1.2's 155.8 mW at 775 kBd. With the memories' counted power
  on their instances the block's own drop at full load is 1.22% on VDD and
  1.24% on VSS (``make workload-reports``), against 1.11% in release 1.2.

Release 1.2 against release 1.1
-------------------------------

Release 1.2 is an ECO on release 1.1's routed layout for the memories in
scan test. Every memory enable at the macro is now gated with ``test_mode``,
so while ``test_mode`` is high no memory reads, writes or writes through at
any clock edge, in shift or in capture, and the memories keep their
contents. Functional operation and memory BIST, with ``test_mode`` low, are
unchanged. What changes for the chip:

* ``scan_en`` must be low whenever ``test_mode`` is low. With ``scan_en``
  high and ``test_mode`` low the chains would shift with the memories
  enabled, which is the fault that this release corrects.
* The chip's test flow raises ``test_mode`` only after the block has been
  idle for at least one ``clk`` edge (every port down, no packet in flight
  and the test data register reading busy 0), or with both resets asserted.
* It leaves test mode under reset. ``scan_en`` falls after the last unload,
  ``rst_n`` and ``trst_n`` are asserted, ``test_mode`` falls while both are
  held, and then both are released. Lowering ``test_mode`` without this
  reset is not allowed, because the scan load would then reach the memories.
* The test pins and the resets keep a minimum separation in time around
  every change of ``test_mode``, and in test mode the resets, which then act
  directly, change only away from the clock edges.
* Capture runs at the shift rate, and ATPG must treat the memories' outputs
  as unknown (X) in capture and mask the flops that capture them.
* Memory BIST from the TAP must run with ``test_mode`` low.

The interface specification, section Test mode, gives these rules with their
times, and the specification, section Test, lists the flops that ATPG must
mask. Every view of section Hand-off files is built again from the ECO's
layout. The outline, the pins and the pin order did not change, so the
block's place in the chip floorplan and the three pin order files stay as
they are. The clock reference arrivals of section Timing budgets are release
1.2's; at full load the standard cells draw 60.23 mW and their clock tree
9.44 mW, 0.02 and 0.01 mW more than in release 1.1, so the block's 155.8 mW
at the typical corner is unchanged at that precision (target scripts on
run 18). The other power figures of this document are release 1.1's.

Release 1.1 against release 1.0
-------------------------------

Release 1.1 keeps release 1.0's outline, pins, pin order, memory places and
supply grid: its abstract equals release 1.0's in size, class and every
pin's direction, use and shapes (``make abstract-compare``), and the three
pin order files are equal to the byte. What changes for the chip:

* The clock reference arrivals, and with them the timing models and the
  delivered constraints (section Timing budgets). The clock tree was built
  again for power, and the placement keeps the corridor's east half free of
  cells up to the global route.
* The power at full load, on the workload run's activity (run 17): the
  standard cells draw 60.2 mW against release 1.0's 64.0 mW (5.9% less), and
  their clock tree 9.43 mW against 12.32 mW (23.4% less). With the memories'
  95.6 mW, which did not change, the block draws 155.8 mW against 159.6 mW.
  The supply plan of section Supplies holds: the drop at full load reads
  0.72% on VDD and on VSS (targets of run 17).
* The timing models' listed misses, hold figures of ``tdr_update`` and
  ``tdr_sel`` at the slow corner, are joined by ``tdr_capture`` at the slow
  and typical corners, all on the safe side (section Hand-off files).

Outline
-------

The origin is the lower-left corner of the die, and the block is placed in
orientation N. All coordinates below are in micrometres from that origin.

.. list-table::
   :header-rows: 1

   * - item
     - lower left
     - upper right
     - size
   * - die (the abstract's SIZE)
     - (0, 0)
     - (2590.56, 1621.62)
     - 2590.56 x 1621.62
   * - core (rows and cells)
     - (9.6, 7.56)
     - (2580.96, 1614.06)
     - 2571.36 x 1606.5

The abstract blocks Metal1 to Metal5 over the whole die, and TopMetal1
everywhere but on the supply pins and a spacing of 1.64 um round them.
TopMetal2 is free over the block, so the chip's grid can cross it there.
The block carries its own metal fill on Metal1 to Metal5 and TopMetal1. Its
sign-off leaves the PDK's density rules to the chip, because each judges a
layer over the whole GDS. They were run once on the block, in the sign-off
of run 12, and every density rule passed but TM2.c, the global TopMetal2
density. The chip must reach that layer's 25% with its own straps, grid and
fill, counting the block's area as empty, and run the density rules with the
block in place. Global density of the block in run 12, in % of the die:

.. list-table::
   :header-rows: 1

   * - Activ
     - GatPoly
     - Metal1
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - TopMetal1
     - TopMetal2
   * - 37.95
     - 24.24
     - 41.84
     - 36.82
     - 38.04
     - 40.53
     - 38.06
     - 53.78
     - 0.00

Edges and neighbours
--------------------

Every functional input and output is registered next to its pin inside the
block, with no logic between pin and register, except ``cfg_out_ready``,
which drives the load enable of the ``cfg_out`` registers directly. Placement
regions hold each of these registers within 200 um of its pin (105 um at
most in the routed layout of run 12), so the chip's side of each interface
does not depend on wiring across the block. The
interface specification gives the protocols.

.. list-table::
   :header-rows: 1

   * - edge
     - neighbour
     - pins
     - layer
     - span (um)
   * - west
     - front end
     - received samples (``fe_rx_*``) and transmit symbols (``fe_tx_*``), 27 pins at a 2.52 um pitch
     - Metal3
     - y = 778.26 to 843.78
   * - east
     - receive equalizer
     - residuals out (``eq_res_*``) and freeze flags in (``eq_freeze``), 28 pins at a 2.52 um pitch
     - Metal3
     - y = 777.0 to 845.04
   * - south
     - configuration controller, the chip's TAP and the test controller
     - packets (``cfg_*``), test data register (``tck``, ``trst_n``, ``tdr_*``) and test pins (``scan_*``, ``test_mode``), 46 pins at a 2.4 um pitch under the west strip
     - Metal2
     - x = 433.92 to 541.92
   * - south
     - the chip's clock and reset
     - ``clk`` and ``rst_n``, 9.6 um apart, under the gap between the lane columns
     - Metal4
     - x = 1683.84 to 1693.44
   * - north
     - none
     - no pins
     -
     -

Every signal pin is a 0.2 x 0.72 um rectangle on the die edge. The pin tables
at the end of this document give each pin's position.

Timing budgets
--------------

The budgets below are the port delays of the sign-off constraints. They
count from the mean clock arrival at the block's registers: an input must be
stable at its pin from its max input delay after that arrival, and an output
leaves its pin at most the max output delay before the next one. The
delivered constraints carry this reference as a ``-reference_pin`` on a
register of the block, resolved once for each corner. Every input is driven
by ``sg13g2_buf_2`` in sign-off. The delivered constraints keep that driving
cell on the data inputs and leave ``clk`` and ``tck`` undriven, because the
chip's tree drives them, so their reference register is the one that the
clock files below name.

.. list-table::
   :header-rows: 1

   * - pins
     - clock
     - input delay, max / min (ns)
     - output delay, max / min (ns)
     - load (fF)
   * - ``fe_rx_*``, ``fe_tx_*``
     - ``clk``
     - 3.4 / 0.0
     - 
     - 
   * - ``eq_freeze``
     - ``clk``
     - 3.0 / 0.0
     - 
     - 
   * - ``eq_res_*``
     - ``clk``
     - 
     - 3.0 / 0.0
     - 20
   * - ``cfg_in_data``, ``cfg_in_valid``, ``cfg_out_ready``
     - ``clk``
     - 4.1 / 0.0
     - 
     - 
   * - ``cfg_in_ready``, ``cfg_out_data``, ``cfg_out_valid``
     - ``clk``
     - 
     - 4.1 / 0.0
     - 50
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - ``clk``
     - 4.1 / 0.0
     - 
     - 
   * - ``scan_out``
     - ``clk``
     - 
     - 4.1 / 0.0
     - 20
   * - ``tdr_tdi``, ``tdr_sel``, ``tdr_capture``, ``tdr_shift``, ``tdr_update``
     - ``tck``
     - 25.0 / 0.0
     - 
     - 
   * - ``tdr_tdo``
     - ``tck``, falling edge
     - 
     - 12.5 / 0.0
     - 20
   * - ``rst_n``
     - 
     - at most 7.5 ns from the pin to the synchronizer, no hold check
     - 
     - 
   * - ``trst_n``
     - 
     - at most 25.0 ns from the pin to the synchronizer, no hold check
     - 
     - 

The configuration budget is larger because the controller sits across the
die. Of the period, after the 4.1 ns on ``cfg_out_ready``, 3.4 ns remain
inside the block for the enable logic at 133.33 MHz and 2.57 ns at 150 MHz. The scan pins keep the configuration budget in every
mode, and scan shift runs ``clk`` at 40 ns. ``scan_en`` is timed in the shift
mode, where it changes between the last shift edge and the capture edge and
again after the capture edge, at the scan select of every flop and the test
enable of every clock gate. ``tdr_tdo`` leaves on the rising edge of ``tck``
and the chip's TAP takes it on the falling edge half a period later; of that
half period the TAP's wiring and setup have 12.5 ns, against the falling edge,
and the block the rest. The TAP drives the other ``tdr_*`` pins from the
falling edge, half a period before the block takes them.

The port budgets count from the clock reference arrival of each corner: the
arrival, at zero input slew on the clock pin, at the register nearest the mean
arrival at the block's registers, from which the constraints count their port
delays. The chip's clock tree must balance the neighbours' registers to this
reference arrival, not to the latest sink. A slower edge at ``clk`` delays it
by about as much as it delays the sinks of the timing models. The earliest
``clk`` sinks are the memories' clock pins, which are tapped ahead of the
register tree by design. The hand-off writes these figures for each corner
into ``harlane_ec.clocks.CORNER.txt``, one row a clock. For release 1.2
(run 18, ``make handoff`` on the ECO's layout) they are, beside release
1.1's reference arrival:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - earliest sink (ns)
     - reference arrival (ns)
     - latest sink (ns)
     - release 1.1 reference (ns)
   * - ``clk``
     - slow (1.08 V, 125 C)
     - 1.002
     - 2.395
     - 2.811
     - 2.382
   * - ``clk``
     - typical (1.20 V, 25 C)
     - 0.635
     - 1.515
     - 1.780
     - 1.506
   * - ``clk``
     - fast (1.32 V, -40 C)
     - 0.423
     - 1.013
     - 1.216
     - 1.006
   * - ``tck``
     - slow
     - 0.390
     - 0.432
     - 0.458
     - 0.432
   * - ``tck``
     - typical
     - 0.245
     - 0.278
     - 0.293
     - 0.278
   * - ``tck``
     - fast
     - 0.163
     - 0.192
     - 0.202
     - 0.192

The ECO does not change the clock tree, but the extraction of its layout
gives some clock nets a little more capacitance where the new wires run
beside them, so the reference arrival of ``clk`` is 13 ps later at the slow
corner, 9 ps at the typical one and 7 ps at the fast one; that of ``tck`` is
unchanged. The chip must balance its tree to these and read the new timing
models. Release 1.1 had rebuilt the
clock tree for power, which moved the reference arrival of ``clk`` 0.16 ns
later at the slow corner, 0.10 ns at the typical one and 0.06 ns at the fast
one against release 1.0 (2.22, 1.41 and 0.95 ns), and that of ``tck`` 0.07,
0.04 and 0.03 ns earlier (0.50, 0.32 and 0.22 ns).

The clock files, the timing models and the delivered constraints are all
written without a driving cell on the clock ports, and every port delay of
the constraints counts from the register that the clock file of its corner
names.

Supplies
--------

The block has one supply, VDD at 1.2 V nominal, and one ground, VSS. Both
are pins on TopMetal1 and run from south to north over the whole core.
Under each of the chip's three feed taps, at x = W/6, W/2 and 5W/6
(W = 2590.56 um), each rail has two 14 um spine straps, and a mesh of 4 um
straps at a 60 um pitch joins the spines. The memories' array supply joins
VDD inside the block.

The chip feeds each rail from TopMetal2 at six taps, three on the north and
three on the south end of the spines, and joins the spines with TopVia2. It
may also drop vias onto the mesh straps wherever its own TopMetal2 straps
cross them. Each spine is centred on its tap: from west to east it holds two
VDD straps and two VSS straps, 14 um wide and 3 um apart (4 um between the
pairs), so the tap's x falls in the middle of the spine, 9 um from the
centre of the inner VDD strap and of the inner VSS strap. The block's drop
analysis feeds each rail at the centres of those inner straps (last table
below), and a chip strap over the spine must cross the straps of its own
rail there.

Clocks and resets
-----------------

``clk`` enters on the south edge on Metal4, under the 40 um gap between the
lane columns. A trunk runs north through the gap, with taps for the lane
channels and for the west and east strips. The memory clock pins are tapped
ahead of the register tree, and most registers sit behind two levels of
clock gates (``sg13g2_slgcp_1``) that ``scan_en`` opens in shift.

``tck`` enters on the south edge on Metal2, among the test data register
pins. It is asynchronous to ``clk``. The two domains meet only in the memory
BIST handshake, through two-flop synchronizers with held data.

``rst_n`` (beside ``clk``) resets the ``clk`` domain and ``trst_n`` (beside
``tck``) the test data register. Both are active low, asserted
asynchronously and released through two-stage synchronizers inside the
block, so the chip may drive them from any clock. In ``test_mode`` the
synchronizers are bypassed and the tester drives the resets directly.

The two resets are independent and may be released in any order. While
``rst_n`` is asserted, and for the two ``clk`` edges its synchronizer needs
after release, ``cfg_in_ready`` is low and samples and symbols are dropped;
after the reset the block sends a reset-done event unprompted, before any
other packet. A memory BIST run cut by ``rst_n`` reads as done
and aborted once ``tck`` runs again, even if ``tck`` was stopped across the
reset. ``trst_n`` resets only the test data register and leaves a run in
progress to finish.

The memory BIST is run from the chip's TAP through the test data register
(``tdr_*``): an update with the start bit and an algorithm (0 March C- with
writes on port A, 1 the same on port B, 2 MATS+) starts a run on all 14
memories once every port is down, and a capture reads busy, done, passed and
a fail map with one bit a memory. The interface specification, section
Memory BIST test data register, gives the fields. A March C- run is answered
5,130 ``clk`` cycles after its request reaches the synchronizer, a MATS+ run
1,290 and a refused start 6.

Test pins
---------

.. list-table::
   :header-rows: 1

   * - mode (constraint file)
     - ``scan_en``
     - ``test_mode``
     - ``clk`` period
     - use
   * - func
     - 0
     - 0
     - 7.5 ns
     - normal operation
   * - mbist
     - 0
     - 0
     - 7.5 ns
     - memory BIST, started and read through the test data register on ``tck``
   * - shift
     - 1
     - 1
     - 40 ns
     - scan shift through 8 chains on ``clk``, ``scan_in[i]`` to ``scan_out[i]``
   * - capture (none)
     - 0
     - 1
     - 40 ns
     - scan capture, with every memory held idle

The scan chains are stitched by location and each ends on an ordinary
register. The test data register is reached only through the ``tdr_*`` pins
from the chip's TAP, which retimes ``tdr_tdo`` on the falling edge of
``tck``. It is not on a scan chain. Capture has no constraint file of its
own, and the block has no at-speed capture. With ``test_mode`` high the
memories take no access, so neither the echo canceller nor memory BIST
works, and a chip that ties off scan must hold ``scan_en`` and ``test_mode``
low. The interface specification, section Test
mode, gives how test mode is entered and left.

Hand-off files
--------------

``make handoff`` writes every view into ``build/handoff/`` from one copy of
the routed database after the ECO stage, its DEF and its filled GDS, and
reads each back before it passes. ``make workload-reports`` adds the power
and drop reports of the three workload runs in ``build/handoff/power/``.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``harlane_ec.gds``
     - layout with the cells' and the memories' layouts merged and the block's metal fill on Metal1 to Metal5 and TopMetal1
   * - ``harlane_ec.lef``
     - abstract: outline, signal pins on their layers, VDD and VSS on TopMetal1, blockages on Metal1 to Metal5 and TopMetal1, nothing on TopMetal2
   * - ``harlane_ec.slow.lib``, ``.typ.lib``, ``.fast.lib``
     - timing models, one cell ``harlane_ec`` each; the typical model serves the chip's power and nominal timing
   * - ``harlane_ec.v``
     - final netlist without the fill and decap cells
   * - ``harlane_ec.slow.spef``, ``.typ.spef``, ``.fast.spef``
     - parasitics of the routed layout at each corner
   * - ``harlane_ec.MODE.CORNER.sdc``
     - constraints of each mode (func, shift, mbist) at each corner, as signed off
   * - ``harlane_ec.clocks.CORNER.txt``
     - clock reference arrival, mean, earliest and latest sink of ``clk`` and ``tck``, and the reference register
   * - ``pins_front_end.csv``, ``pins_equalizer.csv``, ``pins_controller.csv``
     - pin order for each neighbour: each pin along its edge with its offset, layer, width and pitch
   * - ``pins.rst``
     - the pin tables below, generated afresh
   * - ``power/RUN.rpt``, ``power/RUN_VDD.png``, ``power/RUN_VSS.png``
     - power by group and by rail and the static drop of each rail with its worst point, and the drop maps, for the ``workload``, ``idle`` and ``two_ports`` runs

The parasitics are one extraction of the routed DEF with OpenROAD's
extractor and the PDK's pattern rules, the same extraction as the
sign-off's, written with 1.12, 1.0 and 0.88 times its capacitance for the
slow, typical and fast corners as the sign-off does. They agree with the
sign-off's own files within 0.5% of capacitance and 5 ps of worst slack at
each corner. The PDK's three other rule files read about three times the
capacitance and are not used (hand-off run record).

Each timing model is written in a session with only its own corner loaded,
so the fast model holds the fast clock-to-output delays. It is written in
the func mode from the func constraints without their driving cells, which
would otherwise be counted into every arc. ``scan_en`` and ``test_mode``
therefore carry no arcs, because the func mode holds them at 0, and no
shift-mode model is handed off: scan pins at 40 ns are judged with the
netlist, the parasitics and the shift constraints. The ``clk``-to-``tck``
crossing exceptions are left out of the model, which makes it slightly
tighter than the block.

The resets are bounded from their pins, not timed against a clock edge. The
models give ``rst_n`` a check against ``clk``, and ``trst_n`` one against
``tck``, whose value is the block's part of that bound: the delay from the
pin to the synchronizer and its recovery time, whatever the clock's slew
(``rst_n`` 1.91, 1.17 and 0.76 ns and ``trst_n`` 0.32, 0.19 and 0.13 ns at
the slow, typical and fast corners). The chip must bound the path from its
reset source to the block's ``rst_n`` pin with ``set_max_delay
-ignore_clock_latency`` to 7.5 ns less that value, or time the whole path
with the model under a 7.5 ns bound as flat timing does (25 ns for
``trst_n``).

Checks of the views
~~~~~~~~~~~~~~~~~~~

Before ``make handoff`` passes, a fresh OpenROAD session reads the netlist
on the kit's cells and checks the other views against it. The abstract and
every model must hold exactly the netlist's ports, with their directions.
The abstract must block Metal1 to Metal5 and TopMetal1, have VDD and VSS on
TopMetal1 alone and no shape on TopMetal2. Each model must mark ``clk`` and
``tck`` as clocks and carry its own corner's voltage and temperature. Every
parasitic file must annotate every driver that has a load. Each constraint
file must give ``clk`` and ``tck`` the periods of its mode and count every
port delay from the register that its corner's clock file names, and each
clock file must parse and match its model's insertion delays. Any warning in that
session fails the check. The abstract's outline and every pin shape are then
compared with the routed DEF, every feed point must meet a strap of its own
rail, and the three pin files must equal the DEF and the abstract. The pin
tables are regenerated and must equal the ones in this document, so a pin
that moves stops the hand-off. ``make handoff-case`` runs the same checks on
small bad views (``tests/cases/handoff_*``) and passes only if each fault is
reported.

``make handoff-parasitics`` compares the parasitics with the sign-off's
extraction of the same DEF, and ``make handoff-model`` compares every port's
setup, hold and clock-to-output figure of each model with flat timing of the
netlist and its parasitics (2% or 20 ps, whichever is larger). Its listed
misses are hold figures, each on the safe side, where the model asks for
more hold than flat timing. In run 22 at 150 MHz they are ``tdr_capture``
at the slow and typical corners (36.2 and 23.7 ps over flat), ``tdr_sel``
and ``tdr_update`` at the slow corner (29.1 and 29.2 ps, both to
``u_tdr.algorithm[1]``), and ``cfg_out_ready`` at the slow and typical
corners (35.3 ps against a limit of 33.7 ps, and 23.1 against 22.1 ps, to
``u_config.cfg_out_data[1]``), which is new; ``runs/model_vs_flat_150.rst``
gives every figure. In run 23 at 133.33 MHz (release 1.2.1) they are
``tdr_sel`` and ``tdr_update`` at the slow corner (29.2 ps each, to
``u_tdr.algorithm[1]``); ``runs/model_vs_flat_133.rst`` gives every figure.
Release 1.2 (run 17 and run 18) missed
``tdr_update`` and ``tdr_sel`` at the slow corner (28.2 and 28.1 ps, both
to ``u_tdr.done``) and ``tdr_capture`` at the slow and typical corners
(33.7 and 22.7 ps, to ``u_tdr.shift_register[0]``). In release 1.0, where ``tdr_update`` alone
missed, the cause was found: the timer that writes the models shortens the
early delay of a gate whose inputs can switch together, by 27.6 ps on the
``sg13g2_a22oi_1`` of that path, and the sign-off's timer, which the
comparison uses, does not, while the writer's own flat timing gave the
model's figure exactly. In release 1.1 (run 17) the gaps were not traced
to a gate. Their flat hold paths at the slow corner end in gates of several
inputs: ``tdr_capture``'s, which is new, runs through an input buffer, an
``sg13g2_nand2_1`` and a buffer into an ``sg13g2_a22oi_1`` before
``u_tdr.shift_register[0]``, and ``tdr_update``'s through an
``sg13g2_nand4_1`` and an ``sg13g2_a21o_1`` to ``u_tdr.done``; the writer's
own paths were not read. The chip can use either figure; the model's is the
more cautious.

``make chip-top`` places the abstract in a chip top 40 um larger on every
side, feeds each rail from TopMetal2 straps over its six feed points, routes
a stub net to every signal pin from where the neighbours stand, runs the
PDK's DRC deck on a 40 um band round the block's edge, and times every
interface with the models at the slow and fast corners with the neighbours
balanced to the reference arrival. ``make chip-top-case`` shows it refusing
a pin off its track, a feed point off its strap and a planted DRC fault.
Its record is the chip-top run record.

Not checked
~~~~~~~~~~~

- The chip's own clock tree, and the block's views in a full chip with its
  power grid and LVS.
- The PDK's density rules on the chip, which must meet the TopMetal2
  density over the block with its own metal.
- Shift and memory-BIST timing through models, since none is handed off for
  those modes.

Pin tables
----------

The tables below are generated from the routed DEF by
``scripts/pin_table.py`` and are included from ``integration_pins.rst``,
which must not be edited by hand. Positions are pin centres along the edge.

.. include:: integration_pins.rst
