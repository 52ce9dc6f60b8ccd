Port registers and the east strip
=================================

In run 9 the east strip held no cells. The placer had drawn the residual
path and the estimate queues west, next to the pass sequencer that they
feed, so every ``eq_res_*`` pin was driven by a register about 2 mm away,
and the chip's view of the east interface depended on block wiring that the
floorplan did not control. The other edges showed the same on a smaller
scale: the ``cfg_out_*`` registers stood up to 888 um from their pins and
the front-end input registers up to 449 um.

Fix
---

Run 10 places two kinds of region, both found from the netlist by the
floorplan script (the specification, section Floorplan, gives them):

- one region an edge for the port registers, 30 um deep at the pin row and
  40 um beyond its ends;
- the east strip, 1200 um tall about mid-height, for the registers of the
  residual and estimate units and the gates whose loads all lie in their
  input cones.

The first try put only the units' registers in the strip. Synthesis names
its gates without the unit, so 2,900 gates stayed west of the region, piled
up at the east mouth of the middle channel, and the global route stopped
there (148% of what the detailed route can fill, GRT-0116). With the cones
in the region that overflow went. A region for the pass sequencer and port
state in the corridor, where the plan has them, made the global route far
worse (780 gcells over, setup at the clock tree -1.05 ns) and was dropped.
Soft blockages at the west corners of the lane array moved the overflow
rather than removing it, and were dropped too.

Run 10's global route leaves 6 tracks over capacity on five gcells, every
one within 40 um of the two west corners of the middle channel, where the
gcells straddle a macro's corner. The detailed route cleared them in its
first pass, so the global-route stage now stops only above 6 tracks
(``ROUTE_OVERFLOW_LIMIT``). The floorplan check (``make check-floorplan``)
holds every port register within 200 um of its pin, measured as a wire runs
(x plus y from the register's centre), and the east strip's units east of
the lane array; ``make check-floorplan-case`` shows it refusing a layout
with one register moved 1214 um from its pin.

Before and after
----------------

Run 9 is the layout of a40ccf4 signed off at b33d333; run 10 is the flow
at 074d511 on the same netlist. Slack is the worst of each interface in
the func mode at the slow corner, timed by ``make interface-slack`` on the
routed DEF with the platform's extraction rules.

===============================  =========  =========
Figure                           Run 9      Run 10
===============================  =========  =========
Largest port-register distance
west (front end)                 449 um     98 um
east (equalizer)                 1993 um    104 um
south (controller)               888 um     105 um
Cells of the strip's units east  0 of 808   808 of 808
of the lane array (registers)
Setup slack, front end in        2.397 ns   2.671 ns
Setup slack, equalizer in        1.924 ns   2.907 ns
Setup slack, equalizer out       1.959 ns   2.884 ns
Setup slack, controller in       0.811 ns   1.335 ns
Setup slack, controller out      1.811 ns   1.835 ns
Hold slack, worst interface      0.559 ns   0.471 ns
Signal wire                      3.967 m    4.418 m
Global-route overflow            0          6 tracks
Detailed-route violations        0          0
===============================  =========  =========

The wire grows by 11%, because the residual path now crosses the die from
the west sample registers to the east strip, and its join back to the pass
sequencer returns. The layout picture is ``doc/layout.png``.

Not checked
-----------

The interface figures come from the flow's own extraction. The sign-off's
slack, which reads 12% more capacitance at the slow corner, is in the
run's sign-off record.
