Global-route congestion
=======================

The first global route of the full design (run 4, RTL c80bd33) ended 195
tracks over the adjusted capacity on 139 gcell edges, nearly all of them
vertical. The congestion map put them in the 40 um gap between the lane
columns, beside the macros of every row, and under the three TopMetal1 feed
spines in each channel. Over a macro only Metal5, which runs horizontally, is
free, so every vertical wire between two channels passes the corridor, the
gap or the east strip.

Three causes were found in the power grid and the rows:

* The gap had rows beside the macros, and so rails, cells and the via stacks
  from the TopMetal1 mesh, which stood on the gap, down to the rails. The
  stacks alone took a fifth of the gap's vertical tracks. Row pieces shorter
  than the gap plus two sites are now cut, and the mesh stands half a pitch
  off the gap. The rails left in the gap lie in the channels, where they
  reach the mesh on either side.
* Each 14 um spine strap reached every rail through a full via array, which
  closed Metal2 to Metal4 over 56 um at each feed point. These stacks are now
  split into single cuts every fourth Metal2 track, as the stacks from the
  rails to the Metal5 straps already were.
* The logic that the placer puts south of the lower history macro reaches its
  pins in the aligner channel round the macro's ends, and the corner gcells
  there overflowed by one or two tracks. Soft blockages keep the placer's
  cells off the east ends of both history macros.

What was left after these was one or two tracks on two to five edges, at the
history corners, in the 9.6 um die margin west of the history macros and at
the mouths of the channels. The places moved with every small change of the
placement, and the detailed router closed each of these layouts with no
violation in its first pass. Metal2 and Metal3 kept 0.4 of their tracks in
reserve for pin access in place of 0.5 from run 6, whose global route had no
overflow. A change of the clock tree then left one track over on a single
edge of the middle channel, so Metal3 keeps 0.3 from run 8. The global routes
of runs 6 to 9 have no overflow, and an overflow now stops the stage.

Timing repair on the global routes added about 300 hold buffers and left one
or two tracks over in the channels, so the repairs now wait for the extracted
wires of the ECO stage.

Three other changes were tried and dropped:

* A placement density of 0.50 in place of 0.60 spread the logic and
  lengthened the wires, and the overflow rose to 169 tracks on 148 edges.
* A fence that held the history unit in the aligner channel missed setup by
  0.96 ns on the history collar compares.
* Routing obstructions in the die margin west of the history macros moved
  the overflow to their east ends (5 tracks on 5 edges).

=====================================================  ==========  ======
Global route, first pass                               Tracks      Edges
=====================================================  ==========  ======
Rows and mesh in the column gap (run 4)                195         139
Gap without rows, mesh off the gap                     40          35
Spine stacks in single cuts (run 5)                    41          38
Run 5 after timing repair on the global routes         15          14
Metal3 reserve 0.4                                     2           2
Soft blockages at the history corners                  0 to 2      0 to 2
Metal2 and Metal3 reserve 0.4 (run 6)                  0           0
Same, clock tree held in place                         1           1
Metal3 reserve 0.3 (runs 8 and 9)                      0           0
=====================================================  ==========  ======

Every gcell edge over the adjusted capacity had free tracks in the raw
capacity. ``runs/congestion.png`` is the global route of the final layout,
drawn from its route guides by ``scripts/congestion_map.py`` (``make pictures``,
which also draws the floorplan ``doc/layout.png`` with
``scripts/floorplan_picture.py`` and the routed view ``runs/layout_routed.png``
with ``flow/picture.tcl``): each
gcell is shaded by the share of its tracks that the route guides take, red
for horizontal layers and blue for vertical ones, and an edge over capacity
would be white.

Release 1.1
-----------

Run 12's global route used 6 tracks of the stage's allowance of 6, all at the
two west corners of the middle channel. Once placement lined registers up by
their gated clocks (record Clock power at full load), run 13 ended 16 tracks
over at the same mouth:

.. code-block:: text

   capacity:17 usage:19 congestion:2 (957.6000, 676.8000) - (964.8000, 684.0000)
   capacity:15 usage:17 congestion:2 (928.8000, 669.6000) - (936.0000, 676.8000)
   capacity:14 usage:15 congestion:1 (957.6000, 936.0000) - (964.8000, 943.2000)

The corridor between the history macros and the west lane column is the only
vertical path west of the column gap, and about 620 vertical wires crossed
it at y = 612 um, 18 of the 19 to 21 tracks of each gcell column there. The
configuration handler's reply logic (15,400 um2) stood in the middle channel,
which was 0.58 full against 0.36 and 0.34 for the other two, and the
channel's own lane registers were pushed into the corridor: each 128-register
bank of lanes 0 and 1 formed a column there, reaching from y = 352 to
1,285 um, and every one of their wires turned a corner of the channel's west
mouth. The via stacks under the Metal5 strap row at y = 671.6 um and the
TopMetal1 mesh pair at x = 929.6 to 943.6 um leave 19 and 15 vertical tracks
a gcell there.

A placement region now holds the configuration handler in the south-west
strip, under the history macros, between its pins and the corridor. In a
trial whose region reached up to the lower history macro's halo, the middle
channel took its lanes back (63,000 um2 of them against 24,000) and the
crossings at the strap row fell from 727 to 561; the region now ends 200 um
above the south pin row, which keeps the handler's registers closer. With Metal3 keeping
0.2 of its tracks in place of 0.3, run 14's route ends one track over:

.. code-block:: text

   capacity:12 usage:13 congestion:1 (957.6000, 936.0000) - (964.8000, 943.2000)

That edge leads into the gcell that the upper macro of lane 1 cuts 1.44 um
above its lower edge, which holds the macro's westmost pins. The nets through
it are the macro's first data outputs and inputs, two of its tie cells and
their loads, which stand in the corridor beside the macro. The stage allows
this one track (``ROUTE_OVERFLOW_LIMIT`` = 1), and run 14's detailed route
ended with no violation.

=============================================================  ======  =====
Global route (placement lines registers up by their clocks)    Tracks  Edges
=============================================================  ======  =====
Run 13                                                         16      12
Configuration handler in the south-west strip, Metal3 0.3      3       3
Same, Metal3 0.2 (run 14)                                      1       1
=============================================================  ======  =====

These were tried and dropped, each on its own placement:

* Soft blockages at the corners of the west-column macros' pin edges, or 45
  um wide along their corridor sides: 5 to 40 tracks, the overflow moved.
* ``-routability_driven`` placement: the same placement.
* A placement density of 0.65: 10 to 319 tracks.
* Placement regions that hold each channel's lanes in their channel:
  setup missed by 0.2 to 4.8 ns after the clock tree, and hold repair
  found no room.
* The coefficient-access unit held in the middle channel beside the column
  gap: 79 tracks, in the gap.
* Hard blockages 20 to 40 um wide beside the pin-edge corners of the
  west-column macros: 2 to 4 tracks.
* Tie cells that hold a macro pin moved under it, past the halo: the corner
  stayed one track over and another edge went over in channel 0.
* 200 congestion rounds, or no timing weight on the nets: 1 to 2 tracks.
* Lower reserves on run 15's clock tree, from its clock-tree database:
  Metal3 keeping 0.15 of its tracks left 2 tracks over, and Metal5 keeping
  0.1 left 3. The corner's gcell read a capacity of 12 and a use of 13 in
  both, as in run 15, so its horizontal capacity is not set by the reserves;
  the added tracks elsewhere only moved other nets into neighbouring gcells.

The corner's last track moves with every change of the clock tree: trees
built with leaves aimed at 181 ps, or with clusters up to 400 um across, left
4 tracks there. The allowance of one track was therefore listed as open until
run 17 (below).

The corner's capacity
---------------------

Later tries, each a global route alone on run 15's clock-tree database with
the stage's settings at 4 threads (which repeats run 15's route: one track,
capacity 12, use 13, at the same gcell), and one run of the flow from the
floorplan at 8 threads (whose unchanged settings repeat run 15's global
route byte for byte), read the corner as follows. The
gcell east of the corner, (964.8, 936.0) - (972.0, 943.2), is 80% macro,
since the lane macro's pin edge lies at y = 937.44 um. Over the macro only
Metal5 is open, less the core grid's VSS strap at y = 936.24 to 937.44 um,
and Metal3 keeps the three tracks of the 1.44 um strip below the edge. The
horizontal capacity into that gcell, 12 in all, is therefore nearly all
Metal5's, which is why no Metal3 reserve moved it. Of the 13 nets across
the edge, 9 reach the macro's westmost pins (read data, write data and two
tie cells) and 4 run from the corridor beside the macro to the channel east
of the corner. The row of gcells that the pin edge cuts is the only row over
a lane macro from which a wire can drop into the channel, so the router uses
its Metal5 as a path along the channel. The other way in, down the corridor
to the rows below, passes the corner gcell (957.6, 928.8), which is full.

=================================================================  ======  ====================================
Global route, run 15's clock tree                                  Tracks  Where
=================================================================  ======  ====================================
As run 15                                                          1       the corner
Metal5 over every cut pin-edge row halved, from the macro's edge   6       lane 1's corner and channel 0
The same from the macro's second gcell                             3       corridor row west of the corner,
                                                                           channel 0 (the corner within its
                                                                           capacity, Metal3 one over)
Tie cells of macro pins put under their pins past the halo         3       the corner, the corridor row west
(201 cells more than 5 um off)                                             of it, channel 0
The same for 926 cells more than 1 um off                          2       the corner, channel 0
No reserve on Metal5                                               3       the corner and the corridor row
No reserve on Metal4 and Metal5                                    2       the corner and the corridor row
No reserve on Metal4                                               1       channel 0
The corner's 13 nets routed again, one at a time, the rest held    1       the corner (the same route)
Configuration handler's region up to the lower history macro's     3       the corner, the gcell south of it,
halo, from the floorplan on                                                the lower history macro's east corner
=================================================================  ======  ====================================

A test of reserves kept only in gcells that hold cells was dropped: the
router's region adjustment also cuts the gcells round each box, so 14 boxes
of one gcell row cut 2.9 times what one box over the same area cut, and the
test took half of Metal3 away. The router's routability check, which routes
a copy without timing, reports that the placed design will route; a global
route without timing on the same database ended 4 tracks over. None of
these changes went into the flow: each moved the track or added others,
and the stage still allowed one track.

The corridor's east half (runs 16 and 17)
------------------------------------------

The router's own map of run 15's global route (the gcell capacities and
uses that it stores in the database) showed that the corner is the end of a
larger shortage. Along the middle channel's west mouth (the gcell column at
x = 957.6 to 964.8 um) Metal3 and Metal5 used 9 to 13 of their 17 tracks in
each row from y = 698 to 900 um, but every track of the top five rows. The
corridor's vertical tracks (Metal2 and Metal4) were used up in its east half,
beside the west lane column, from y = 900 to 1087 um: 292 of its 884 gcells
there had no track left, and the mean was 1.45 free tracks a gcell, while the
west half beside the history macros had 5 to 11. Wires that came down the
corridor to the channel could not get further south than its top rows, and
the row that lane 5's memory cuts at its pin edge took the rest.

The cells there made the demand. The corridor's east half held cells at
0.59 of its area beside the middle channel (x = 830 to 965 um, y = 900 to
1080 um), and about 12,500 um2 of the middle channel's own cells stood in
the corridor above y = 1000 um: the ``update_product`` registers of all
four of its lanes (5,200 um2), its ``entry_error``, ``stage_error`` and
``stage_window`` registers (3,000 um2), and lane 5's word registers. The
channel's west half was 0.58 full and its east half 0.31.

These were tried, each from the floorplan at the flow's 8 threads unless
marked, and judged at the global route; the bands of 40% lie beside the
middle channel's west mouth and lane 5's memory:

======================================================================  ======  ==========================================
Global route                                                            Tracks  Where
======================================================================  ======  ==========================================
Run 15                                                                  1       the corner
Placement density 0.55 in place of 0.6                                  4       the corner, channel 0's upper west corner,
                                                                                two corridor gcells below the corner
Placement's power price (area per power) 1 in place of 2                2       the corner, the corridor west of it
Routability-driven placement aimed at 0.9 of capacity                   2       the corner, the corridor above it
Metal2 keeping 0.3 or 0.35 of its tracks, on run 15's tree (4 threads)  2, 3    the corner among them
Cells at most 40% in x = 850 to 965.76 um, y = 681 to 1222 um           2       channel 0 under the wide TopMetal1 pair at
                                                                                x = 1318 um; the corridor beside lane 4's
                                                                                pin-edge corner
The same over channel 1's whole height (y = 544 to 1222 um)             0       --
The same over the corridor's whole height (7 threads)                   0       --
The same from the corridor's middle (x = 839.1 um), whole height        0       --
Run 16: that band in the flow                                           0       --
Run 17: the band as a full blockage up to the global route              0       --
======================================================================  ======  ==========================================

Run 16 put the band into the flow as a partial blockage of 40% from the
corridor's middle to the west lane column over the core's whole height.
The placer spread cells there at 40%, but the legalization that ends global
placement moved every one of them out, and the fill skipped the band as
well, which left about 0.2 mm2 with no decap cell. Run 16's sign-off was
therefore stopped in its metal fill, after an ECO at +0.461 ns slow setup on
the flow's extraction. Run 17 (87a9cb4) made the band what the placement
did: a full placement blockage, which the global route stage took away
before the fill, so that the band got decap cells (15,881) and the ECO's
repairs could stand there (13 buffers and inverters). Its global route
ended with no overflow and its detailed route with no violation, the
Activ density stayed at run 15's 37.89% (windows 35.79% to 40.06%), and
every target but one passed: the clock tree spent 9.430 mW at full load,
76.6% of release 1.0's, against at most 75% (run 15: 8.966 mW, 72.8%). The
make signoff of run 17 stopped at that target.

The clock tree lost on its branches: their wire rose from 16.19 to 18.33 pF
and the padding buffers from 153 to 187, and most of the rise lies in the
lanes' trees (4.471 to 4.843 mW). The cells that had stood in the corridor's
east half went into its west half (cell density 0.44 to 0.50) and into the
middle channel (0.58 to 0.60 in its west half, 0.31 to 0.37 in its east
half), and the tree grew from 15 to 18 levels. Further layouts with the
band, each estimated by the clock-power target's own script on run 17's
workload activity (which on run 15's layout gives run 15's 8.966 mW
exactly):

===================================================================  ======  ========
Layout                                                               Tracks  Clock mW
===================================================================  ======  ========
Run 15, no band                                                      1       8.966
Run 17, full band over the core's height                             0       9.430
Band from x = 902.4 um (a quarter of the corridor)                   0       9.694
Band from x = 871.2 um (6 threads)                                   0       9.531
Partial band of 25%, taken away before the legalization (6 threads)  0       9.541
Partial band of 40%, taken away before the legalization              1       9.380
Run 17's placement, leaves aimed at 181 ps                           0       9.487
Run 17's placement, clock pins allowed 200 ps (627 leaves smaller)   0       9.329
Full band, placement's power price 3 in place of 2                   2       9.643
Full band, taken away after the global placement                     0       9.599
Run 17's tree, clock nets at 0.42 um spacing on Metal1 to Metal5     2       9.215
The same on Metal1, Metal3 and Metal5                                0       9.364
The same on Metal3 to Metal5, nets that drive no register only       0       9.423
Full band, placement density 0.65 in place of 0.6                    1       9.282
Full band, placement density 0.62 (6 threads)                        2       9.452
Band over channel 1's height only (y = 544 to 1222 um)               4       --
Band over lanes 4 and 5 only (y = 544 to 1074 um, 7 threads)         1       --
Band from x = 775.8 um (three quarters of the corridor)              21      --
===================================================================  ======  ========

The band taken away after the global placement let the clock tree's and
the repairs' cells stand in it (the branches' wire stayed at 18.28 pF, and
the tree spent more), so the tree's buffers were not what the band cost.
A spacing rule of 0.42 um (twice the minimum on Metal2 to Metal5) on the
clock nets of run 17's tree, set ahead of the global route, took 4% to 6%
off the tree's wire capacitance. On every layer it brought the tree to
9.215 mW (74.8%), but the global route ended 2 tracks over (the corridor's
west half at y = 1066 um, whose vertical tracks run 15 of 15 in run 17,
and channel 0), and the other cells spent 0.36 mW more, since their wires
went round; that row was routed on past the overflow for the estimate
alone. The two narrower rules routed with no overflow but left the tree
above 9.36 mW. Of five more rules tried at the global route alone, four
ended 1 or 2 tracks over (every clock net on Metal3 to Metal5, on Metal2
to Metal5 or on Metal3 and Metal5, and the nets that drive no register on
every layer); the fifth, the nets that drive no register on Metal3 and
Metal5, ended with none and was not taken further, since the same nets'
rule on Metal3 to Metal5 had saved only 0.007 mW.
The band from x = 775.8 um pushed the corridor's cells out to the die's west
edge, where 19 of its 21 tracks over lay (x = 0 to 7.2 um, y = 936 to
1073 um, beside the west pin row); it was judged at the global route.
The denser placement of 0.65 gave the clock tree back 0.15 mW against run 17
but left one track over at the lower history macro's east corner. The row of
200 ps lets the ECO stage give a smaller cell to every clock leaf whose
register pins stay under 200 ps at the slow corner, in place of the flow's
180 ps (``CLOCK_PIN_SLEW``), which eats into the margin to the sign-off's
150 ps at the typical corner; it was not taken either. Every layout with the
band spent at least 9.282 mW in its clock tree (9.329 mW among those with no
overflow), against the target's 9.237 mW, and the bands that leave channels
0 and 2 open push the overflow to channel 0's upper west corner and under
its wide TopMetal1 pair. The band was therefore first taken out of the flow
again, with the stage's allowance of one track; the flow of b2d4c93 rebuilt
run 15's ``eco.def`` byte for byte (sha256 ``0d3311b8862bb6c5``). The two
targets pull against each other here: the registers beside the lane column
that keep the clock tree short are the cells whose wires fill the
corridor's last tracks.

Release 1.1 asks for a global route with no overflow and no allowance, and
lets a goal of its power list stay open, with its best figure and cause,
after three well-founded attempts. The band therefore went back into the
flow at 1e78d17, with no allowance (any overflow stops the stage), and the
clock-tree goal is listed as missed. From a clean checkout of 1e78d17 with
an empty build, ``make signoff`` rebuilt run 17's ``eco.def`` byte for byte
(sha256 ``4ac62444fdca79b2``); its global route ended with no overflow and
its detailed route with no violation, and run 17 is release 1.1. The rows
above from the band taken away after the global placement on were tried
beside that release run.

A trial that held each channel's pipeline registers (``entry_*``,
``stage_*``) and its lanes' ``update_product`` registers, with the gates
that feed only them, in a placement region over the channel was stopped
before its clock tree: the placer's regions keep every other cell out, so
the top level's utilization rose from 30.5% to 44.8% with the lanes' own
logic shut out of the channels.

===================================================================================  ======  ==========  ==========
Global route (router's own map)                                                      Run 12  Run 15      Run 17
===================================================================================  ======  ==========  ==========
Tracks over capacity                                                                 6       1           0
Corridor's east half, y = 900 to 1087 um: gcells of 884 with no vertical track left  --      292         16
The same, mean free vertical tracks a gcell                                          --      1.45        5.98
Mouth column, top five rows: Metal3 and Metal5 tracks used of 172                    --      166         130
Corridor's west half, cell density                                                   --      0.44        0.50
Middle channel, west half and east half, cell density                                --      0.58, 0.31  0.60, 0.37
===================================================================================  ======  ==========  ==========

Run 12's map was not read; its global route used all 6 tracks that the
stage then allowed, at the same two corners.
