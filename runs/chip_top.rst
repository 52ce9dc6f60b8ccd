The block in a chip top
=======================

``make chip-top`` places ``harlane_ec`` in a small chip top and checks it from
the chip's side. The top is the block's outline with a ring of 40 um, rounded
up to whole sites (0.48 um) across and whole rows (3.78 um) up, so the block
is placed in orientation N at (40.32, 41.58) um on a die of 2671.20 x
1704.78 um. That origin lies on the manufacturing grid, on the rows and on the
Metal1 to Metal5 tracks, which the top lays out as the block does (0.48 um in
x, 0.42 um in y). Every signal pin of the block is driven or loaded by its own
``sg13g2_buf_2`` stub, 10 um outside its edge, where its neighbour stands: the
front end on the west, the receive equalizer on the east and the controller on
the south. Each stub also joins a top port, which stands on the die edge
opposite the block's pin. The stubs are set opposite their pins and
legalized by the router's detailed placement, and the router routes the 206
nets on Metal1 to Metal5.

The chip's TopMetal2 meets the block at the twelve feed points of the sign-off
configuration. Over each point a TopMetal2 strap 10 um wide runs from the
die's north or south edge 30 um into the block, centred on the point, and
TopVia2 cuts join it to the block's TopMetal1 strap under the point wherever
the two overlap. The straps are drawn as special wires by the floorplan
script, which stops when a feed point meets no strap of its own rail.

The run recorded here read the hand-off views of run 10, the flow's final
layout (port registers at their edges, supply spines centred on their tap
columns), ``eco.def`` of sha256 ``fbcf729a21dbfb08``. They were written by
``make handoff`` into a folder of their own from a copy of ``build/flow/eco``
and copied whole into the test's folder before any session read them: the
abstract, the GDS, the slow and fast timing models and the clock files of
both corners. The scripts were those of commit bc1c7a4, and the feed points those
of the sign-off configuration at commit 7029ca3, which later commits left in
place. On 4 threads the whole target took 8 minutes, 7 of them in the kit's
DRC, and ``make chip-top-case`` took under a minute.

Layout and checks
-----------------

The check reads the top's DEF and the block's abstract. It holds the
origin to the grids, every signal pin to a track of its layer across its edge,
every pin to a routed net with exactly one stub of the right neighbour, and
each feed point to a TopMetal1 strap of its own rail, a TopMetal2 strap of the
top over it and at least one TopVia2 cut between the two. It also refuses a
cut that lands on the other rail and TopMetal2 straps of the two rails that
touch.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - block origin
     - (40.32, 41.58) um, N, fixed, on the 0.005 um grid, the rows and the tracks
   * - signal pins on the top's tracks
     - 103 of 103 (27 west, 28 east, 48 south)
   * - stub nets routed
     - 103 of 103, 4,351 um of wire and 336 vias in all
   * - router violations
     - 0, and 0 within 40 um of the block's edge
   * - antenna violations (router)
     - 0
   * - feed points on a strap of their rail, under a TopMetal2 strap
     - 12 of 12, each joined by 55 TopVia2 cuts (5 x 11)
   * - kit DRC in the band
     - 0 markers within 40 um of the block's edge, 590 rules

The kit's DRC deck (``run_drc.py``, flat, 4 parts) ran on the band alone:
four strips of the merged GDS that reach 45 um either side of the block's
edge and meet without overlapping. Density, antenna and the deck's extra
rules were left out. The cut itself makes markers where it splits shapes, so
a marker counts only when every vertex lies within 40 um of the edge. The run
left out 10,097 markers at the cut edges and found none in the band. The deck
exits 1 whenever it reports a marker, so the target judges its markers and not
its exit code.

On run 10 every feed point stands on the centre line of a 14 um spine strap
of its own rail, so each 10 um TopMetal2 strap lies wholly over it and takes
five columns of cuts. With the run 9 views the straps overlapped by 5.5 um
and took two.

Timing
------

``sta`` times the routed top at each corner in its own session, with the
kit's cell library of that corner, the block's timing model and the top's
parasitics (the kit's nominal OpenRCX rules at both corners). The clocks
``clk`` and ``tck`` are defined at the block's pins and propagated through
the model. The neighbours' registers are clocked by a virtual clock whose
latency is the block's clock reference arrival, read from the hand-off's
clock file of the corner. That is the arrival at the register from which the
block's port budgets count, nominal and at zero slew on the clock pin, as
the model's insertion delays are. A file without its corner's ``clk`` or
``tck`` row, or with a line that does not parse, stops the session before
anything is timed. Each neighbour's budget stands at its stub's pin (input
delay at the stub's output, output delay at its input), so the top's wire
counts against the block. The uncertainty is 0.225 ns for setup and 0.05 ns
for hold, and ``scan_en`` and ``test_mode`` are held at 0.

The clock files of run 10, in ns:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - reference
     - mean of the registers
     - earliest sink
     - latest sink
   * - ``clk``
     - slow
     - 2.210
     - 2.210
     - 0.922
     - 2.757
   * - ``clk``
     - typical
     - 1.403
     - 1.403
     - 0.585
     - 1.705
   * - ``clk``
     - fast
     - 0.944
     - 0.944
     - 0.392
     - 1.108
   * - ``tck``
     - slow
     - 0.497
     - 0.498
     - 0.490
     - 0.509
   * - ``tck``
     - typical
     - 0.318
     - 0.318
     - 0.312
     - 0.324
   * - ``tck``
     - fast
     - 0.219
     - 0.219
     - 0.214
     - 0.222

::

   chip top timing: slow corner, latest sink clk 2.75663 ns, tck 0.50871 ns
   chip top timing: slow corner, neighbours at the reference clk 2.210 ns, tck 0.497 ns

Worst slack in ns. The budgets are 3.4 ns for the front end, 3.0 ns for the
equalizer and 4.1 ns for the controller both ways.

.. list-table::
   :header-rows: 1

   * - interface
     - direction
     - pins
     - setup slow
     - hold slow
     - setup fast
     - hold fast
   * - front end (``fe_*``)
     - in
     - 27
     - 2.816
     - 0.531
     - 3.451
     - 0.189
   * - equalizer (``eq_freeze``)
     - in
     - 8
     - 3.080
     - 0.699
     - 3.834
     - 0.226
   * - equalizer (``eq_res_*``)
     - out
     - 20
     - 3.062
     - 1.009
     - 3.856
     - 0.313
   * - controller (``cfg_*``)
     - in
     - 10
     - 1.493
     - 0.532
     - 2.514
     - 0.184
   * - controller (``cfg_*``)
     - out
     - 10
     - 2.189
     - 0.765
     - 2.805
     - 0.288
   * - test data register (``tdr_*``, 25 ns)
     - in
     - 5
     - 22.734
     - 0.507
     - 23.969
     - 0.155
   * - test data register (``tdr_tdo``, 25 ns)
     - out
     - 1
     - 24.011
     - 0.658
     - 24.497
     - 0.211
   * - resets (``rst_n``, ``trst_n``)
     - in
     - 2
     - 5.119
     - no check
     - 6.412
     - no check

Every judged interface meets at both corners, and the target passes. The
least margins are the controller inputs' setup at the slow corner and the
test data register inputs' hold at the fast corner:

::

   chip top timing: slow controller           input   10 pins   setup    1.493   hold    0.532
   chip top timing: fast test_data_register   input    5 pins   setup   23.969   hold    0.155
   chip top timing: slow PASS
   chip top timing: fast PASS

Scan pins
~~~~~~~~~

The scan pins are timed and reported but not judged. The model is written in
the func mode, so it holds the scan flops' checks at the 7.5 ns functional
period while scan shifts ``clk`` at 40 ns, and capture never reads
``scan_in``. No shift-mode model is handed off, so the chip-side shift timing
rests on the netlist, the parasitics and the shift constraints. On the func
model the scan pins meet in any case:

.. list-table::
   :header-rows: 1

   * - pins
     - setup slow
     - hold slow
     - setup fast
     - hold fast
   * - ``scan_in`` (8)
     - 1.443
     - 0.603
     - 2.532
     - 0.203
   * - ``scan_out`` (8)
     - 1.414
     - 0.881
     - 2.533
     - 0.309

Cause and fix
~~~~~~~~~~~~~

Run 9's record balanced the neighbours at the block's latest clock sink, as
the integration notes asked of the chip. The block's budgets count from the
mean arrival at its registers instead, so a zero minimum output delay asked
the outputs to hold until the latest sink, and the controller outputs and one
equalizer output missed hold by up to 0.260 ns. The hand-off now writes the
reference arrival of each corner beside its model, from the same session and
parasitics, and the test takes it from there.

Run 9's models also carried the driving cell of the func constraints on
``clk``, which put the latest sink at 3.483 ns (slow). The models of run 10
are written without it, like the clock files. The constraints handed off
keep that driving cell, so at the slow corner they resolve the budgets
against another register, whose arrival with the driven clock is 2.342 ns
(2.225 ns early, 2.459 ns late) against the file's 2.210 ns; at the fast
corner 0.989 ns against 0.944 ns. That was read by hand in one session a
corner with the func constraints as written. The shift is the buffer's delay
and the slower edge at the pin, which the chip's own clock edge sets.

To compare like with like, run 10 was also timed by hand with the
neighbours at the latest sink of its models (2.757 ns slow, 1.108 ns fast):

.. list-table::
   :header-rows: 1

   * - run and neighbours' clock
     - worst setup slow / fast
     - worst hold slow / fast
     - misses
   * - run 9, latest sink (3.483 / 1.353 ns)
     - 0.092 / 2.065
     - -0.260 / -0.080
     - 20 hold
   * - run 10, latest sink (2.757 / 1.108 ns), by hand
     - 0.946 / 2.350
     - 0.218 / 0.124
     - none
   * - run 10, reference (2.210 / 0.944 ns), this test
     - 1.493 / 2.514
     - 0.531 / 0.155
     - none

On run 10 the latest sink stands only 0.55 ns (slow) after the reference,
and the controller outputs keep 0.218 ns of hold even there. Balancing to the
reference still gains 0.55 ns of setup on every input and of hold on every
output, and costs the same on output setup and input hold, where the margins
are larger.

Refused cases
-------------

``make chip-top-case`` builds four bad inputs from the current views and
passes only when each is refused:

.. list-table::
   :header-rows: 1

   * - fault
     - refusal
   * - ``fe_rx_sample[3]`` moved 0.21 um north in a copy of the abstract
     - ``FAIL pin fe_rx_sample[3] on Metal3 at y = 837.69 um is off the top's Metal3 tracks (pitch 0.42 um)``
   * - first VDD feed point moved 100 um into the block
     - ``FAIL feed point VDD (422.76, 100) is off the top's TopMetal2 straps of VDD``
   * - second VSS feed point moved onto the VDD point beside it
     - ``FAIL feed point VSS (1286.28, 8) meets no VSS strap of the block on TopMetal1``
   * - 1 um square of TopMetal2 10 um west of the block's edge, in the band
     - ``drc band: FAIL TM2.a: 2`` (the deck's TopMetal2 rules alone)
   * - the slow clock file less its ``clk`` row
     - ``chip top timing: FAIL .../no_clk.clocks.slow.txt has no row for clk``

The timing check was seen to refuse an incomplete run too: when the cell
library of a corner was not read, every input was reported without a check
and the corner failed.

Not checked
-----------

- The stubs' supply pins join the top's VDD and VSS nets, but no rail or
  strap of the top joins them to the feed straps. The top has no grid of its
  own, and no LVS was run.
- The chip's clock tree was not built. The clocks start at the block's pins
  with no slew, and the routed clock nets from the stubs were not timed. A
  real clock edge at ``clk`` moves the reference, as it moves the model's
  insertion.
- The neighbours' loads are their stubs' pins and the top's short wires, not
  the 20 fF and 50 fF of sign-off. The top's parasitics are nominal at both
  corners.
- Only the functional mode was timed, since the models are written in it.
  Scan shift and memory BIST at the chip need the netlist and the parasitics.
- The DRC covered 40 um either side of the block's edge, without density,
  antenna or the extra rules. The rest of the block was signed off on its own.
- The typical corner was not timed in the top, although its model and clock
  file were handed off.
- ``make handoff`` stopped at its last step on run 10, after the read-back
  had passed, because the supply spines of the integration notes' pin tables
  are still those of run 9 (6.5 um west). The views were used as written.

Run 12
------

``make chip-top`` was run again on the views of run 12, the layout that the
release signs off (``eco.def`` of sha256 ``f2273a08fa7e79a7``, with decap
cells in the cell fill), built by ``make handoff`` at commit d5767de. The
top, its feeds and its band check came out as for run 10: block origin
(40.32, 41.58) um in orientation N, 103 signal pins routed to their stubs,
every feed point on its own rail's strap with 55 TopVia2 cuts, 0 router
violations and 0 DRC markers within 40 um of the block's edge (590 rules).
The neighbours stand at the reference arrival of the hand-off's clock files,
2.224 ns slow and 0.952 ns fast. Worst slack in ns:

.. list-table::
   :header-rows: 1

   * - interface
     - setup slow
     - hold slow
     - setup fast
     - hold fast
   * - front end in (27 pins)
     - 2.833
     - 0.550
     - 3.452
     - 0.192
   * - equalizer in (8 pins)
     - 3.104
     - 0.675
     - 3.844
     - 0.214
   * - equalizer out (20 pins)
     - 3.087
     - 0.976
     - 3.860
     - 0.301
   * - controller in (10 pins)
     - 1.439
     - 0.546
     - 2.499
     - 0.189
   * - controller out (10 pins)
     - 2.210
     - 0.753
     - 2.814
     - 0.283
   * - test data register in (5 pins)
     - 22.736
     - 0.480
     - 23.970
     - 0.146
   * - test data register out (1 pin)
     - 24.016
     - 0.654
     - 24.498
     - 0.210

Every interface meets at both corners. The scan pins were reported and not
judged, as above (setup 1.521 and 1.429 ns slow on the func model).

Release 1.0
-----------

``make chip-top`` ran again in the release's clean checkout of a1b97d4, on
views written there from the same layout, and passed in 8.1 minutes with
the figures above. Only the resets moved, because their model checks now
carry the path to the synchronizer (record Hand-off views, Release 1.0):

::

   chip top timing: slow resets               input    2 pins   setup    3.098   hold     none
   chip top timing: fast resets               input    2 pins   setup    5.552   hold     none

against 5.133 and 6.415 ns with the models of run 12 before that fix.

Release 1.3 (run 21, 150 MHz)
-----------------------------

``make chip-top`` ran in the release run from a clean checkout of 756a31c,
on views written there from run 21's layout, and passed in 9 minutes, but
that commit's top still clocked ``clk`` at 7.5 ns. d2efdb3 gives the top's
``clk`` and the neighbours' clock the grade's period, and in the same
checkout, moved to d2efdb3, ``make chip-top`` ran its timing again and
passed: every judged interface met at both corners at 6.666 ns. The
neighbours are clocked at the grade's reference arrivals, clk 2.349 ns and
tck 0.802 ns at the slow corner, 1.006 and 0.308 ns at the fast one. The
tightest interfaces are the controller inputs (0.686 ns at the slow corner)
and the scan inputs (0.530 ns, reported and not judged). Worst slack in ns:

::

   chip top timing: slow front_end            input   27 pins   setup    1.772   hold    0.754
   chip top timing: slow equalizer            input    8 pins   setup    2.213   hold    0.638
   chip top timing: slow equalizer            output  20 pins   setup    2.275   hold    0.930
   chip top timing: slow controller           input   10 pins   setup    0.686   hold    0.672
   chip top timing: slow controller           output  10 pins   setup    1.419   hold    0.702
   chip top timing: slow test_data_register   input    5 pins   setup   21.465   hold    0.526
   chip top timing: slow test_data_register   output   1 pins   setup   23.734   hold    0.906
   chip top timing: slow resets               input    2 pins   setup    3.594   hold     none
   chip top timing: slow scan                 input    8 pins   setup    0.530   hold    0.721
   chip top timing: slow scan                 output   8 pins   setup    0.860   hold    0.825
   chip top timing: fast front_end            input   27 pins   setup    2.575   hold    0.226
   chip top timing: fast equalizer            input    8 pins   setup    2.967   hold    0.234
   chip top timing: fast equalizer            output  20 pins   setup    3.030   hold    0.301
   chip top timing: fast controller           input   10 pins   setup    1.673   hold    0.246
   chip top timing: fast controller           output  10 pins   setup    1.989   hold    0.240
   chip top timing: fast test_data_register   input    5 pins   setup   23.585   hold    0.135
   chip top timing: fast test_data_register   output   1 pins   setup   24.395   hold    0.302
   chip top timing: fast resets               input    2 pins   setup    5.236   hold     none
   chip top timing: fast scan                 input    8 pins   setup    1.668   hold    0.244
   chip top timing: fast scan                 output   8 pins   setup    1.857   hold    0.304

Release 1.2 (run 18)
--------------------

``make chip-top`` ran in the release run from a clean checkout of 10644e2,
on views written there from run 18's layout, beside the sign-off under the
release bars, and passed in 14.1 minutes: every feed point joined with 55
TopVia2 cuts, and every judged interface met at both corners. The
neighbours are clocked at release 1.2's reference arrivals, clk 2.395 ns
and tck 0.432 ns at the slow corner, 1.013 and 0.192 ns at the fast one.
Against release 1.1 no worst slack moved by more than 14 ps (the slow
resets, 2.943 against 2.957 ns); ``test_mode`` and ``scan_en`` are held by
case analysis and not timed. Worst slack in ns:

::

   chip top timing: slow front_end            input   27 pins   setup    2.636   hold    0.699
   chip top timing: slow equalizer            input    8 pins   setup    3.018   hold    0.660
   chip top timing: slow equalizer            output  20 pins   setup    3.069   hold    0.998
   chip top timing: slow controller           input   10 pins   setup    1.151   hold    0.610
   chip top timing: slow controller           output  10 pins   setup    1.770   hold    0.824
   chip top timing: slow test_data_register   input    5 pins   setup   22.813   hold    0.441
   chip top timing: slow test_data_register   output   1 pins   setup   24.058   hold    0.635
   chip top timing: slow resets               input    2 pins   setup    2.943   hold     none
   chip top timing: fast front_end            input   27 pins   setup    3.433   hold    0.190
   chip top timing: fast equalizer            input    8 pins   setup    3.793   hold    0.240
   chip top timing: fast equalizer            output  20 pins   setup    3.851   hold    0.324
   chip top timing: fast controller           input   10 pins   setup    2.366   hold    0.208
   chip top timing: fast controller           output  10 pins   setup    2.604   hold    0.296
   chip top timing: fast test_data_register   input    5 pins   setup   24.000   hold    0.157
   chip top timing: fast test_data_register   output   1 pins   setup   24.516   hold    0.198
   chip top timing: fast resets               input    2 pins   setup    5.492   hold     none

Release 1.1 (run 17)
--------------------

``make chip-top`` ran in the release run, in the clean checkout of 1e78d17
moved to 58eda72, on views written there from run 17's layout, beside the
sign-off under the release bars, and passed in 13.8 minutes: every feed
point joined with 55 TopVia2 cuts, 206 nets routed with 0 router
violations, 0 DRC markers within 40 um of the block's edge. The neighbours
are clocked at release 1.1's reference arrivals, clk 2.382 ns and tck
0.432 ns at the slow corner, 1.006 and 0.192 ns at the fast one. It passed
again from a clean checkout of 58eda72 (15.0 minutes) with the same
timing lines. Worst slack in ns:

::

   chip top timing: slow front_end            input   27 pins   setup    2.636   hold    0.701
   chip top timing: slow equalizer            input    8 pins   setup    3.019   hold    0.660
   chip top timing: slow equalizer            output  20 pins   setup    3.069   hold    0.998
   chip top timing: slow controller           input   10 pins   setup    1.152   hold    0.611
   chip top timing: slow controller           output  10 pins   setup    1.770   hold    0.824
   chip top timing: slow test_data_register   input    5 pins   setup   22.813   hold    0.441
   chip top timing: slow test_data_register   output   1 pins   setup   24.058   hold    0.635
   chip top timing: slow resets               input    2 pins   setup    2.957   hold     none
   chip top timing: fast front_end            input   27 pins   setup    3.433   hold    0.190
   chip top timing: fast equalizer            input    8 pins   setup    3.794   hold    0.240
   chip top timing: fast equalizer            output  20 pins   setup    3.851   hold    0.324
   chip top timing: fast controller           input   10 pins   setup    2.367   hold    0.208
   chip top timing: fast controller           output  10 pins   setup    2.604   hold    0.297
   chip top timing: fast test_data_register   input    5 pins   setup   24.000   hold    0.156
   chip top timing: fast test_data_register   output   1 pins   setup   24.516   hold    0.198
   chip top timing: fast resets               input    2 pins   setup    5.500   hold     none

Every judged interface meets at both corners. The scan pins were reported
(setup 1.831 and 1.239 ns slow, hold 0.189 and 0.353 ns fast).

Run 15 (signed off at fb75be6)
------------------------------

``make chip-top`` ran in the release run from a clean checkout of fb75be6,
on views written there from run 15's layout, and passed in 13.2 minutes:
every feed point joined with 55 TopVia2 cuts, 206 nets routed with 0 router
violations, 0 DRC markers within 40 um of the block's edge. The neighbours
are clocked at release 1.1's reference arrivals, clk 2.401 ns and tck
0.498 ns at the slow corner, 0.999 and 0.210 ns at the fast one. Worst slack
in ns:

::

   chip top timing: slow front_end            input   27 pins   setup    2.501   hold    0.807
   chip top timing: slow equalizer            input    8 pins   setup    3.011   hold    0.690
   chip top timing: slow equalizer            output  20 pins   setup    3.138   hold    0.933
   chip top timing: slow controller           input   10 pins   setup    1.057   hold    0.707
   chip top timing: slow controller           output  10 pins   setup    2.323   hold    0.540
   chip top timing: slow test_data_register   input    5 pins   setup   22.226   hold    0.450
   chip top timing: slow test_data_register   output   1 pins   setup   23.927   hold    0.745
   chip top timing: slow resets               input    2 pins   setup    2.693   hold     none
   chip top timing: fast front_end            input   27 pins   setup    3.378   hold    0.236
   chip top timing: fast equalizer            input    8 pins   setup    3.814   hold    0.224
   chip top timing: fast equalizer            output  20 pins   setup    3.845   hold    0.327
   chip top timing: fast controller           input   10 pins   setup    2.333   hold    0.247
   chip top timing: fast controller           output  10 pins   setup    2.848   hold    0.196
   chip top timing: fast test_data_register   input    5 pins   setup   23.811   hold    0.151
   chip top timing: fast test_data_register   output   1 pins   setup   24.469   hold    0.239
   chip top timing: fast resets               input    2 pins   setup    5.416   hold     none

Every judged interface meets at both corners. The scan pins were reported
and not judged (setup 1.453 and 1.364 ns slow).

Release 1.2.1 (run 23, 133.33 MHz)
----------------------------------

``make GRADE=133 chip-top`` ran in the working build at f989e3b, on the
views that ``make GRADE=133 handoff`` wrote there from run 23 at 7.5 ns
(``eco.def`` sha256 ``f1bf3280e69a4f45``), and passed in 11 minutes: 0 DRC
markers within 40 um of the block's edge. The neighbours are clocked at run
23's reference arrivals, ``clk`` 2.710 ns and ``tck`` 1.057 ns at the slow
corner, 1.110 and 0.389 ns at the fast one. Worst slack in ns:

::

   chip top timing: slow front_end            input   27 pins   setup    2.388   hold    0.814
   chip top timing: slow equalizer            input    8 pins   setup    2.853   hold    0.661
   chip top timing: slow equalizer            output  20 pins   setup    2.959   hold    1.121
   chip top timing: slow controller           input   10 pins   setup    1.333   hold    0.680
   chip top timing: slow controller           output  10 pins   setup    1.978   hold    0.578
   chip top timing: slow test_data_register   input    5 pins   setup   21.808   hold    0.586
   chip top timing: slow test_data_register   output   1 pins   setup   23.615   hold    1.017
   chip top timing: slow resets               input    2 pins   setup    4.188   hold     none
   chip top timing: slow scan                 input    8 pins   setup    1.212   hold    0.700
   chip top timing: slow scan                 output   8 pins   setup    1.551   hold    1.050
   chip top timing: fast front_end            input   27 pins   setup    3.333   hold    0.240
   chip top timing: fast equalizer            input    8 pins   setup    3.747   hold    0.201
   chip top timing: fast equalizer            output  20 pins   setup    3.752   hold    0.424
   chip top timing: fast controller           input   10 pins   setup    2.452   hold    0.196
   chip top timing: fast controller           output  10 pins   setup    2.677   hold    0.242
   chip top timing: fast test_data_register   input    5 pins   setup   23.682   hold    0.185
   chip top timing: fast test_data_register   output   1 pins   setup   24.358   hold    0.336
   chip top timing: fast resets               input    2 pins   setup    6.018   hold     none
   chip top timing: fast scan                 input    8 pins   setup    2.426   hold    0.237
   chip top timing: fast scan                 output   8 pins   setup    2.609   hold    0.398

Every judged interface meets at both corners. The scan pins are reported
and not judged.
