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

The run recorded here read the hand-off views of run 9 in ``build/handoff``
(the abstract, the GDS and the slow and fast timing models written from the
ECO database of 18:37), copied whole into ``build/h_chiptop/views`` before
any session read them. Its scripts were those of commit a07dbe4, with the
feed points of the sign-off configuration at that commit. On 4 threads the
whole target took 7 minutes, 6.5 of them in the kit's DRC. ``make
chip-top-case`` took under a minute.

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
     - 103 of 103, 4,351 um of wire and 334 vias in all
   * - router violations
     - 0, and 0 within 40 um of the block's edge
   * - antenna violations (router)
     - 0
   * - feed points on a strap of their rail, under a TopMetal2 strap
     - 12 of 12, each joined by 22 TopVia2 cuts
   * - kit DRC in the band
     - 0 markers within 40 um of the block's edge, 590 rules

The kit's DRC deck (``run_drc.py``, flat, 4 parts) ran on the band alone:
four strips of the merged GDS that reach 45 um either side of the block's
edge and meet without overlapping. Density, antenna and the deck's extra
rules were left out. The cut itself makes markers where it splits shapes, so
a marker counts only when every vertex lies within 40 um of the edge. All
9,523 markers of the run stand 44.8 um or more from the edge, on the cut
lines, and the band holds none. The deck exits 1 whenever it reports a
marker, so the target judges its markers and not its exit code.

The feed points of the configuration at this commit are those of the moved
spines, 6.5 um east of the run 9 layout, while the views are still those of
run 9. Each point therefore lies 0.5 um inside the east edge of a run 9
strap of its own rail, and each TopMetal2 strap overlaps that strap by
5.5 um, which leaves room for two columns of cuts (22 in all). The VDD
straps also pass over the next VSS strap with no cut. The check passes on
this, and it will hold the new layout to the same points when its views are
written.

Timing
------

``sta`` times the routed top at each corner in its own session, with the
kit's cell library of that corner, the block's timing model and the top's
parasitics (the kit's nominal OpenRCX rules at both corners). The clocks
``clk`` and ``tck`` are defined at the block's pins and propagated through
the model. The neighbours' registers are clocked by a virtual clock whose
latency is the block's latest clock sink, as the integration notes ask of the
chip's clock tree. The insertion is read from the model (zero input slew):
``clk`` 3.483 ns slow and 1.353 ns fast, ``tck`` 0.575 and 0.244 ns, which
equal the figures of the integration notes. Each neighbour's budget stands
at its stub's pin (input delay at the stub's output, output delay at its
input), so the top's wire counts against the block. The uncertainty is
0.225 ns for setup and 0.05 ns for hold, and ``scan_en`` and ``test_mode``
are held at 0.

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
     - 1.358
     - 1.795
     - 2.965
     - 0.614
   * - equalizer (``eq_freeze``)
     - in
     - 8
     - 1.461
     - 1.990
     - 3.307
     - 0.638
   * - equalizer (``eq_res_*``)
     - out
     - 20
     - 3.007
     - **-0.015**
     - 3.807
     - 0.024
   * - controller (``cfg_*``)
     - in
     - 10
     - 0.092
     - 1.872
     - 2.065
     - 0.610
   * - controller (``cfg_*``)
     - out
     - 10
     - 3.075
     - **-0.260**
     - 3.095
     - **-0.080**
   * - test data register (``tdr_*``, 25 ns)
     - in
     - 5
     - 22.449
     - 0.523
     - 23.894
     - 0.170
   * - test data register (``tdr_tdo``, 25 ns)
     - out
     - 1
     - 24.026
     - 0.646
     - 24.503
     - 0.206
   * - resets (``rst_n``, ``trst_n``)
     - in
     - 2
     - 3.667
     - no check
     - 5.941
     - no check

Three interface checks miss, all hold on the block's outputs: 10 of the 10
controller outputs and 1 of the 20 equalizer outputs at the slow corner, and
9 controller outputs at the fast corner. The target fails on them.

::

   controller_cfg_out_data_4/A (sg13g2_buf_2)    3.533    3.274   -0.260 (VIOLATED)
   controller_cfg_out_data_7/A (sg13g2_buf_2)    3.533    3.287   -0.246 (VIOLATED)
   controller_cfg_in_ready/A (sg13g2_buf_2)      3.533    3.477   -0.056 (VIOLATED)
   equalizer_eq_res_data_9/A (sg13g2_buf_2)      3.533    3.518   -0.015 (VIOLATED)

The scan pins are timed and reported but not judged, because the model holds
the scan flops' checks at the 7.5 ns functional period while scan shifts at
40 ns and capture never reads ``scan_in``. On that model ``scan_in`` misses
setup by 0.170 ns at the slow corner, and ``scan_out`` keeps 0.152 ns (slow)
and 0.003 ns (fast) of hold.

Cause of the hold misses
~~~~~~~~~~~~~~~~~~~~~~~~

The block's budgets count from the mean clock arrival at its registers, which
the delivered constraints carry as a reference register of a lane. The chip
here clocks its neighbours at the latest sink, as the integration notes ask,
and that sink is about 0.6 ns (slow) later than the reference. A zero minimum
output delay then asks the outputs to hold 0.6 ns longer than sign-off did.
To show this, the hand-off netlist was timed by hand in ``sta`` with the slow
and fast parasitics and the func constraints of each corner. The reference
register's clock arrives at 2.865 ns (slow, 2.592 ns early) and 1.143 ns
(fast). Against it the block's own hold slack on the same outputs is
positive:

.. list-table::
   :header-rows: 1

   * - output
     - block, at its reference register, slow / fast
     - chip top, at the latest sink, slow / fast
   * - ``cfg_in_ready``
     - 0.902 / 0.341
     - -0.056 / -0.004
   * - ``cfg_out_valid``
     - 0.769 / 0.313
     - -0.196 / -0.034
   * - ``cfg_out_data[0]``
     - 0.762 / 0.307
     - -0.204 / -0.040

No setup check needs the neighbours as late as the latest sink. The same
top was timed again by hand with the neighbours' clock at the reference
register's arrival (2.865 ns slow, 1.143 ns fast), and every interface then
met:

.. list-table::
   :header-rows: 1

   * - neighbours' clock
     - worst setup slow / fast
     - worst hold slow / fast
   * - latest sink (3.483 / 1.353 ns), this test
     - 0.092 / 2.065
     - -0.260 / -0.080
   * - reference register (2.865 / 1.143 ns), by hand
     - 0.711 / 2.275
     - 0.359 / 0.131

The balance point that the integration notes give therefore does not fit the
block's output budgets. Either the notes name the reference register's
arrival as the point to balance to, or the block's outputs get hold margin
against the latest sink. This run changes neither.

Refused cases
-------------

``make chip-top-case`` builds three bad inputs from the current views and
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

The timing check was seen to refuse an incomplete run too: when the cell
library of a corner was not read, every input was reported without a check
and the corner failed.

Not checked
-----------

- The stubs' supply pins join the top's VDD and VSS nets, but no rail or
  strap of the top joins them to the feed straps. The top has no grid of its
  own, and no LVS was run.
- The chip's clock tree was not built. The clocks start at the block's pins,
  and the routed clock nets from the stubs were not timed.
- The neighbours' loads are their stubs' pins and the top's short wires, not
  the 20 fF and 50 fF of sign-off. The top's parasitics are nominal at both
  corners.
- Only the functional mode was timed, since the models are written in it.
  Scan shift and memory BIST at the chip need the netlist and the parasitics.
- The DRC covered 40 um either side of the block's edge, without density,
  antenna or the extra rules. The rest of the block was signed off on its own.
- The typical corner was not run, because no typical model has been handed
  off yet.
