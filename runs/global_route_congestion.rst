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
