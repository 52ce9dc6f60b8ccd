Power and static drop by workload run
=====================================

Harlane-EC has one supply. VDD feeds every standard cell and both supply
pins of the 14 two-port memories (``VDD!`` and ``VDDARRAY!``), and VSS
returns the current. The chip feeds each rail at six TopMetal1 points, three
on the north edge and three on the south. The hand-off carries a power and
drop report for each of the three workload runs of the testbench
(``workload``, ``idle`` and ``two_ports``), with a drop map of each rail.
This record gives the method and the figures of run 9, run 12 (release 1.0),
run 15 and run 17 (release 1.1).

Reports
-------

``make workload-reports`` writes into the hand-off folder ``POWER_HANDOFF``
(default ``build/handoff/power``):

================  ==============================================================
File              Content
================  ==============================================================
``RUN.rpt``       power by group and by rail, the counted power of every memory,
                  the static drop of each rail with its worst point
``RUN_VDD.png``   drop map of VDD
``RUN_VSS.png``   drop map of VSS
``check.log``     the check of the three reports and their agreement with the
                  power target
================  ==============================================================

Each report names its layout (path and SHA-256), the commit of the checkout,
the parasitics and the power window.

Method
------

Every figure comes from the same inputs as the power target:

- the power window of each run, from the testbench on the RTL
- the switching activity over that window, traced by the testbench on the
  final netlist
- the target's extraction of the routed DEF at the typical corner
- the typical Liberty of the cells and of the memory (``typ_1p20V_25C``)

The power analysis gives five groups, each split into internal, switching and
leakage power. In the report, Sequential is named registers, Clock the clock
tree and Macro the memories. The analysis prices a memory access by the
average levels of MEN, WEN and REN, so its memory figure reads low (Target
figures of run 7, Memory power). The memories are therefore also counted at
their pins, as the power target counts them, and the report gives the total
with the counted figure.

Every cell and memory draws from VDD and returns to VSS, so both rails carry
the whole power. The share of the memories' array supply cannot be told
apart: every internal power arc of the memory's Liberty relates to VDD, and
the layout joins ``VDDARRAY!`` to VDD.

The drop is solved for each rail with the grid's own resistances, fed at the
six points of ``[power.sources]`` in the sign-off configuration. The grid
solver puts none of the analysis's memory power on the grid. A test on run 9
with the analysis's default activity and no parasitics gave on VSS:

=======================================  ==========  ===========
Memory power given to the solver         Average     Worst
=======================================  ==========  ===========
the analysis's own (25.6 mW in all)      2.07 mV     3.86 mV
1 nW on each memory                      2.07 mV     3.87 mV
1.83 mW on each memory (the same sum)    2.72 mV     4.56 mV
=======================================  ==========  ===========

The reports therefore set each memory's counted power on its instance before
the drop is solved. Each report also keeps the drop with the analysis's own
memory power, which is what the drop target measures. Those figures hold the
standard cells' current alone.

The worst point is the node of the rail with the largest drop, with its
place, layer and instance. Fill cells carry nodes too, so the worst node of a
cell that draws current follows it, and the worst ``VDDARRAY!`` pin after
that. Each map shows the largest drop in every 10 um square, grey where no
node lies (over the memories and the gap between the lane columns). The feed
points are black squares and the worst node is ringed. The colour scale runs
from zero to the worst drop of that map.

Run 9
-----

The reports below were made on run 9 (``eco.def``, SHA-256 f10eea37) with
the power target's windows and traces of the same netlist. Other work landed
while they ran, so each report names its own commit: 8f4762c (workload),
f58dfb4 (idle) and 87fe7ad (two_ports). All three hold the report scripts of
458407f. The working tree also held uncommitted edits to other files, so
each commit carries the suffix ``-dirty``.

===========  ==========  ==========  ==========  ================  ================
Run          Cells mW    Memory mW   Total mW    VDD worst         VSS worst
===========  ==========  ==========  ==========  ================  ================
workload     62.525      95.609      158.134     13.422 mV, 1.12%  10.194 mV, 0.85%
idle         4.251       0.002       4.253       1.433 mV, 0.12%   1.313 mV, 0.11%
two_ports    21.185      23.997      45.182      3.324 mV, 0.28%   2.747 mV, 0.23%
===========  ==========  ==========  ==========  ================  ================

At full load the worst VDD node lies at (1689.60, 812.70) um on Metal1, in
the middle lane channel next to the gap between the lane columns, and the
worst cell that draws current is ``clk_macro_buffer_2`` (sg13g2_buf_8) beside
it. The worst VSS node lies about 10 um west of it. The worst ``VDDARRAY!`` pin
drops 11.933 mV, at lane 2 of channel 1. The groups of the full-load run read:

.. code-block:: text

   group              internal  switching    leakage      total
   registers            28.142      5.685      0.005     33.832
   clock tree            3.558      8.749      0.001     12.307
   combinational         5.232     11.148      0.006     16.386
   memories             79.786      0.000      0.002     79.789
   pads                  0.000      0.000      0.000      0.000
   total               116.718     25.581      0.014    142.312

   rail            power  current mA  drop analysis
   VDD           158.134     131.778            158
   VSS           158.134     131.778            158

.. figure:: ir_drop_workload.png

   Static drop of VDD in the workload run, now on run 22 at 150 MHz
   (section Releases 1.3.1 and 1.2.1), from zero (dark) to the worst node (yellow), with the memories at
   their counted power. It is the hand-off's ``workload_VDD.png``, drawn by
   ``scripts/drop_map.py``; run 9's map went up to 13.42 mV.

The full-load drop of 1.12% is under the specification's 1.6% at full-load
power. Counting the memories' current raised it from 0.72%, so the margin
is smaller than the drop target shows.

Agreement with the power target
-------------------------------

The check holds each report to the power target's own analysis of the same
layout and window (``POWER_DIR/RUN/power.log``). Every group must agree
within 0.1%, and the drop with the analysis's memory power must agree within
the three digits that the target prints. On run 9 they agreed to the
microwatt and within that rounding:

===========  ==============  ==============  ===================  ===================
Run          Total here      Total target    VDD drop here        VDD drop target
===========  ==============  ==============  ===================  ===================
workload     142.312 mW      142.312 mW      8.613 mV             8.61 mV
idle         4.260 mW        4.260 mW        1.433 mV             1.43 mV
two_ports    22.935 mW       22.935 mW       2.379 mV             2.38 mV
===========  ==============  ==============  ===================  ===================

The counted memory power equals the power target's (95.609, 0.002 and
23.997 mW), because both use the same count. The check also requires each
group's parts to add up to its total, the groups to add up to the total,
both rails and a word on the array supply, a worst point inside the die and
both maps. ``make workload-reports-cases`` shows it refusing a report whose
registers row was raised by 2 mW and one that lacks the VSS rail
(``tests/cases/power_reports``).

The run was made with

.. code-block:: text

   make -f Makefile -f scripts/workload_reports.mk workload-reports \
       TARGETS_DIR=build/h_power TARGET_DEF=build/run9/eco.def TARGET_NETLIST=build/run9/eco.v \
       POWER_HANDOFF=build/h_power/handoff -o build/h_power/rtl/obj/bench -o build/h_power/gate/eco/obj/bench

with absolute paths. The Makefile does not include the rules yet, so the
run named them with a second ``-f``. The two ``-o`` options kept both benches
as the power target had just built them, because the testbench changed in
the meantime. The windows equal those of the sign-off's run of run 9 at full
load (945,296 to 1,005,026 ns).

A second run from an empty folder, without the ``-o`` options, built both
benches from the testbench of 8f4762c, traced the three windows again and ran
both analyses. It took 25 minutes on a loaded machine, and its reports
(commits 951ea6b and cddb630) equal the first below their header lines, as
does the VDD map of the workload run.

Not checked
-----------

- Power is at the typical corner only, from a zero-delay run, so glitches
  are not counted.
- The feed points were those of the configuration after the supply spines
  moved 6.5 um east. On run 9 they still lie on its inner straps, 0.5 um
  inside the VDD strap's east edge, but they are not the points that run 9
  was signed off with.
- Why the solver leaves the analysis's memory power off the grid is not
  known. It is not the mark in the LEF's supply pin names (``VDD!``,
  ``VDDARRAY!``, ``VSS!``), which the Liberty lacks. Copies of the LEF and of
  run 9's DEF with the mark removed gave the same 2.07 and 3.86 mV, and again
  3.87 mV with every memory at 1 nW.
- How the solver splits a memory's current between ``VDD!`` and
  ``VDDARRAY!`` is its own choice, not the macro's.
- The switching power of the nets that the memories' outputs drive is in
  neither memory figure.
- The final layout has not been reported yet.

Run 12
------

``make workload-reports`` wrote the reports of run 12, the release layout
(``eco.def`` of sha256 ``f2273a08fa7e79a7``), at commit 6c80801, with the
sign-off's activity windows and the targets' extraction of that DEF, and its
check passed. The memories carry their counted power on their instances.
Figures in mW and mV at the typical corner (1.2 V):

===========  ==========  ==========  ==========  ================  ================
Run          Cells mW    Memory mW   Total mW    VDD worst         VSS worst
===========  ==========  ==========  ==========  ================  ================
workload     64.009      95.609      159.618     12.372 (1.03%)    12.927 (1.08%)
idle         4.711       0.002       4.713       1.306 (0.11%)     0.873 (0.07%)
two_ports    21.803      23.997      45.800      3.438 (0.29%)     3.662 (0.31%)
===========  ==========  ==========  ==========  ================  ================

The worst full-load point is the VSS pin of a clock lead buffer at
(1700.34, 808.61) um in the column gap at mid-height, where the clock trunk
meets the middle channel, and the worst VDD point a clock leaf buffer beside
it. Every drop is under the 1.6% held for the requirements' 2% at 1.25 times
full load (1.08% times 1.25 is 1.35%). The analysis's own memory power, which
the grid solver does not place on the grid, gives 8.23 mV at full load, as
the drop target does.

Release 1.2.1 (run 23)
----------------------

``make GRADE=133 workload-reports`` ran in the working build at f989e3b on
run 23's layout (``eco.def``, SHA-256 f1bf3280), with the three workload
runs at 7.5 ns (775 kBd) on its own netlist, and its check passed in 28
minutes. Figures in mW and mV at the typical corner (1.2 V), the memories
counted at their pins, with run 22's at 133.33 MHz below each:

===========  ==========  ==========  ==========  ================  ================
Run          Cells mW    Memory mW   Total mW    VDD worst         VSS worst
===========  ==========  ==========  ==========  ================  ================
workload     60.651      95.609      156.260     13.301 (1.11%)    13.328 (1.11%)
  run 22     61.009      95.609      156.618     13.531 (1.13%)    13.363 (1.11%)
idle         4.200       0.002       4.202       1.460 (0.12%)     1.553 (0.13%)
  run 22     4.202       0.002       4.204       1.538 (0.13%)     1.444 (0.12%)
two_ports    20.366      23.997      44.363      3.287 (0.27%)     2.997 (0.25%)
  run 22     20.553      23.997      44.550      3.498 (0.29%)     3.075 (0.26%)
===========  ==========  ==========  ==========  ================  ================

The cells draw 0.36 mW less at full load: the clock tree 0.53 mW less, and
the other cells, with the 1,480 added hold buffers, 0.17 mW more. With the analysis's own memory power,
which the grid solver does not place on the grid, the full-load drop is
8.61 mV (0.72%), as the drop target gives.

Releases 1.3.1 and 1.2.1 (run 22)
---------------------------------

Run 22 was the layout of both releases until release 1.2.1 took run 23.

``make workload-reports`` and ``make GRADE=133 workload-reports`` ran in the
release checkouts of e5fd7db, after their sign-off, on run 22's layout
(``eco.def``, SHA-256 4738e7af), with the three workload runs at 6.666 ns
(872 kBd) and at 7.5 ns (775 kBd), and both checks passed, in 30 minutes
each, side by side. Figures in mW and mV at the typical corner (1.2 V), the
memories counted at their pins, with release 1.3's (run 21) below the
150 MHz rows:

===========  =========  ==========  ==========  ==========  ================  ================
Run          Clock      Cells mW    Memory mW   Total mW    VDD worst         VSS worst
===========  =========  ==========  ==========  ==========  ================  ================
workload     150 MHz    68.623      107.571     176.194     15.223 (1.27%)    15.034 (1.25%)
  run 21     150 MHz    68.500      107.571     176.071     14.611 (1.22%)    14.914 (1.24%)
workload     133.33     61.009      95.609      156.618     13.531 (1.13%)    13.363 (1.11%)
idle         150 MHz    4.708       0.002       4.710       1.729 (0.14%)     1.623 (0.14%)
  run 21     150 MHz    4.527       0.002       4.529       2.481 (0.21%)     1.844 (0.15%)
idle         133.33     4.202       0.002       4.204       1.538 (0.13%)     1.444 (0.12%)
two_ports    150 MHz    23.105      26.999      50.105      3.935 (0.33%)     3.459 (0.29%)
  run 21     150 MHz    22.889      26.999      49.888      3.469 (0.29%)     3.324 (0.28%)
two_ports    133.33     20.553      23.997      44.550      3.498 (0.29%)     3.075 (0.26%)
===========  =========  ==========  ==========  ==========  ================  ================

The worst full-load point at 150 MHz lies at (1688, 813) um, in the column
gap at mid-height where the clock trunk meets the middle channel, at a decap
cell beside a clock buffer of the memories' branch. Every drop stays under
the 1.6% held for the requirements' 2% at 1.25 times full load (1.27% times
1.25 is 1.59%, under 2%). With the analysis's
own memory power, which the grid solver does not place on the grid, the
full-load drop is 9.95 mV (0.83%) at 150 MHz and 8.84 mV (0.74%) at
133.33 MHz, as the drop target gives. ``runs/ir_drop_workload.png`` is the
150 MHz full-load VDD map, copied from
``build/grade150/handoff/power/workload_VDD.png`` of that checkout.

The 150 MHz grade (run 21)
--------------------------

``make workload-reports`` ran in the working build on run 21's layout
(``eco.def``, SHA-256 bda7a6ca), with the three workload runs at 6.666 ns,
so that every tracking port runs at 872 kBd, and its check passed. Figures
in mW and mV at the typical corner (1.2 V), with release 1.2's (run 18, 775
kBd) below each:

===========  ==========  ==========  ==========  ================  ================
Run          Cells mW    Memory mW   Total mW    VDD worst         VSS worst
===========  ==========  ==========  ==========  ================  ================
workload     68.500      107.571     176.071     14.611 (1.22%)    14.914 (1.24%)
  run 18     60.235      95.609      155.844     13.331 (1.11%)    13.363 (1.11%)
idle         4.527       0.002       4.529       2.481 (0.21%)     1.844 (0.15%)
  run 18     4.066       0.002       4.068       1.718 (0.14%)     1.754 (0.15%)
two_ports    22.889      26.999      49.888      3.469 (0.29%)     3.324 (0.28%)
  run 18     20.202      23.997      44.199      3.417 (0.28%)     3.262 (0.27%)
===========  ==========  ==========  ==========  ================  ================

The memories draw 12.5% more, exactly the ratio of the symbol rates, since
their energy goes by accesses a symbol. The cells draw 13.7% more and the
idle run 11.3% more, close to the ratio of the clocks. The release run's
figures are given in the record make signoff from a clean checkout.

Release 1.2 (run 18)
--------------------

``make workload-reports`` ran in the release run from a clean checkout of
10644e2 with an empty build folder, beside that checkout's sign-off, on run
18's layout (``eco.def``, SHA-256 ea3c92d4), and its check passed in 31
minutes. Figures in mW and mV at the typical corner (1.2 V), with run 17's
below each:

===========  ==========  ==========  ==========  ================  ================
Run          Cells mW    Memory mW   Total mW    VDD worst         VSS worst
===========  ==========  ==========  ==========  ================  ================
workload     60.235      95.609      155.844     13.331 (1.11%)    13.363 (1.11%)
  run 17     60.214      95.609      155.823     13.326 (1.11%)    13.359 (1.11%)
idle         4.066       0.002       4.068       1.718 (0.14%)     1.754 (0.15%)
  run 17     4.063       0.002       4.065       1.718 (0.14%)     1.754 (0.15%)
two_ports    20.202      23.997      44.199      3.417 (0.28%)     3.262 (0.27%)
  run 17     20.192      23.997      44.189      3.415 (0.28%)     3.259 (0.27%)
===========  ==========  ==========  ==========  ================  ================

The ECO's 67 cells and their nets add 0.021 mW at full load and at most
5 uV of drop. ``runs/ir_drop_workload.png`` then became run 18's full-load
VDD map, copied from ``build/handoff/power/workload_VDD.png`` of that
checkout.

Release 1.1 (run 17)
--------------------

``make workload-reports`` ran from a clean checkout of 58eda72 with an empty
build folder, after that checkout's ``make signoff`` had run its targets
(record make signoff from a clean checkout), on run 17's layout
(``eco.def``, SHA-256 4ac62444), and its check passed. Figures in mW and mV
at the typical corner (1.2 V), with run 15's and release 1.0's (run 12)
below each:

===========  ==========  ==========  ==========  ================  ================
Run          Cells mW    Memory mW   Total mW    VDD worst         VSS worst
===========  ==========  ==========  ==========  ================  ================
workload     60.214      95.609      155.823     13.326 (1.11%)    13.359 (1.11%)
  run 15     59.835      95.609      155.444     12.752 (1.06%)    13.208 (1.10%)
  run 12     64.009      95.609      159.618     12.372 (1.03%)    12.927 (1.08%)
idle         4.063       0.002       4.065       1.718 (0.14%)     1.754 (0.15%)
  run 15     4.018       0.002       4.020       1.596 (0.13%)     1.560 (0.13%)
two_ports    20.192      23.997      44.189      3.415 (0.28%)     3.259 (0.27%)
  run 15     19.959      23.997      43.957      3.144 (0.26%)     3.019 (0.25%)
===========  ==========  ==========  ==========  ================  ================

The cells draw 0.38 mW more at full load than in run 15, from the clock
tree, and still 3.80 mW less than in release 1.0. The worst full-load
points stay in the column gap at mid-height, at (1687.9, 820.9) um on VDD
and (1498.6, 816.1) um on VSS, where the clock trunk meets the middle
channel, and the idle drop's worst points stay in the south-west beside the
configuration handler's region, by the west strip's clock buffer. Every drop
stays under the 1.6% held for the requirements' 2% at 1.25 times full load
(1.11% times 1.25 is 1.39%). The analysis's own memory power, which the
grid solver does not place on the grid, gives 8.62 mV (0.72%) at full load,
as the drop target does. ``runs/ir_drop_workload.png`` then became run
17's full-load VDD map, copied from ``build/handoff/power/workload_VDD.png`` of
that clean checkout.

Run 15 (signed off at fb75be6)
------------------------------

``make workload-reports`` ran in the release run from a clean checkout of
fb75be6 (record make signoff from a clean checkout), on run 15's layout
(``eco.def``, SHA-256 0d3311b8), and its check passed. Figures in mW and mV
at the typical corner (1.2 V), with release 1.0's (run 12) below each:

===========  ==========  ==========  ==========  ================  ================
Run          Cells mW    Memory mW   Total mW    VDD worst         VSS worst
===========  ==========  ==========  ==========  ================  ================
workload     59.835      95.609      155.444     12.752 (1.06%)    13.208 (1.10%)
  run 12     64.009      95.609      159.618     12.372 (1.03%)    12.927 (1.08%)
idle         4.018       0.002       4.020       1.596 (0.13%)     1.560 (0.13%)
  run 12     4.711       0.002       4.713       1.306 (0.11%)     0.873 (0.07%)
two_ports    19.959      23.997      43.957      3.144 (0.26%)     3.019 (0.25%)
  run 12     21.803      23.997      45.800      3.438 (0.29%)     3.662 (0.31%)
===========  ==========  ==========  ==========  ================  ================

The cells draw 4.17 mW less at full load, from the new clock tree, and the
memories the same. The worst full-load points are again in the column gap at
mid-height, at (1682.4, 816.5) um on VSS and (1679.5, 797.0) um on VDD,
where the clock trunk meets the middle channel; the drop there rose by
0.3 to 0.4 mV while the total current fell, and the cause was not traced.
The idle drop's worst point moved to the south-west, at (535.5, 230.0) um,
beside the configuration handler's new region, and rose by 0.3 mV; it was
not traced further either. Every drop
stays under the 1.6% held for the requirements' 2% at 1.25 times full load
(1.10% times 1.25 is 1.38%). The analysis's own memory power, which the
grid solver does not place on the grid, gives 8.29 mV (0.69%) at full load,
as the drop target does.

Run 15's full-load VDD map was copied from
``build/handoff/power/workload_VDD.png`` of that run into
``runs/ir_drop_workload.png``, which run 17's then replaced.
