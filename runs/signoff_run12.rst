Sign-off of run 12
==================

Run 12 is the release layout: the RTL of a40ccf4, the flow of 09aeb73, and
its ECO stage's DEF (sha256 ``f2273a08fa7e79a7``) with the filled GDS. It
keeps the outline frozen at RTL freeze, holds the port registers at their
pins and the residual path in the east strip by placement regions, centres
the supply spines on the chip's taps, repairs antennas by bridges before
diodes, fills the rows with decap cells and the metals with the block's own
fill, and keeps no cell that drives nothing. It was signed off whole, with
the locked die-area goal and the density rules on, in the func, shift and
mbist modes at the slow, typical and fast corners, at commit 09aeb73 (the
sign-off configuration of f58dfb4 and its open row of 6ec4ece), with

.. code-block:: text

   signoff run signoff/harlane_ec.toml --out build/signoff/full --record

which also wrote ``runs/signoff.csv`` (committed at ee58366). The run took
53 minutes, most of them in the DRC deck, and ended

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 1104 s
   PASS  routing      6 of 6 items passed, 2337 s
   OPEN  drc          3 of 4 items passed, 3042 s
         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1295.28, 810.81) in harlane_ec [open: tool: ...]
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       2 of 2 items passed, 62 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN harlane_ec (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, levels, record

Every other check passed: lock, design, size, bench, structure, placement,
antenna, crossings, coverage, equiv, parasitics, electrical, slack, corners,
grid, macros, clocks, constrained, sdc, exceptions, gatesim, power, mutants,
rtl, ir, lvs, routing, goals and faults.

The open item
-------------

The PDK's deck holds TopMetal2 to a global density of at least 25%. The
requirements give TopMetal2 to the chip (item 8), the block leaves it empty
for the chip's feed straps and grid, and the hand-off checks that it does,
so the block alone reads 0%. No setting of the sign-off exempts a layer that
the chip owns, so the rule stands open in ``signoff/pending`` with a reason
that starts with ``tool:``, and the block's fill check, which holds
TopMetal2 empty, stands in. The chip meets the rule with its own TopMetal2.
Under the release bars nothing may be open, so this row alone keeps the
release run from SIGNOFF PASS.

Run 10 had failed one more density rule, the global Activ density of 35%
(33.17% with plain fill cells). Run 12 fills the rows with decap cells,
placed before each detailed route, and reads 37.96% by the PDK's density
deck; the decaps broke no rule (M1.b included), and the antenna,
routing and LVS checks passed with them.

Layout
------

==================================  ==================  ==================
Figure                              Run 9               Run 12
==================================  ==================  ==================
Die                                 2590.56 x 1621.62   2590.56 x 1621.62
Utilization (cells and memories)    54.4%               54.4%
Cells placed (fill aside)           59,016              58,301
Cell area                           0.899 mm2           0.899 mm2
Wire                                3.97 m              4.42 m
Vias                                433,659             449,357
Diodes                              2,074               1
Largest port-register distance      1993 um             105 um
Router and DRC violations           0                   0 (density aside)
Least macro clock lead, slow        1.063 ns            1.145 ns
==================================  ==================  ==================

Timing
------

=======  ===============  ==========  =========  ==========  =========
Mode     Corner           Setup (ns)  Hold (ns)  Setup (ns)  Hold (ns)
                          run 9       run 9      run 12      run 12
=======  ===============  ==========  =========  ==========  =========
func     slow 1.08 V      +0.317      +0.326     +0.449      +0.230
func     typical 1.20 V   +1.723      +0.188     +1.994      +0.139
func     fast 1.32 V      +2.254      +0.109     +2.422      +0.101
mbist    slow 1.08 V      +0.317      +0.326     +0.449      +0.230
mbist    fast 1.32 V      +2.254      +0.109     +2.422      +0.101
shift    slow 1.08 V      +22.610     +0.326     +22.652     +0.230
shift    fast 1.32 V      +23.923     +0.109     +23.940     +0.101
=======  ===============  ==========  =========  ==========  =========

The registers' mean clock arrival is 2.36 ns after the pin at the slow
corner. Setup gains 0.13 ns at the slow corner, because the residual path's
registers and gates now stand together in the east strip. Fast-corner hold
sits at the 0.1 ns repair margin.

Power
-----

The workload run (all eight ports tracking) gives 145.8 mW at the typical
corner: 80.1 mW in the memories, 12.2 mW in the clock tree, 34.7 mW in the
registers and 18.8 mW in the combinational cells. The static drop at that
power is 8.3 mV (0.69% of the supply, against 1.6%), with each rail fed at
the six points of the configuration. That drop places no current on the
memories' supply pins; the workload reports, which set each memory's counted
power on its instance, give the full drop (record Workload power and drop).

Not checked
-----------

The memories are black boxes to DRC and LVS, and glitch power is left out.
Equivalence compares the scan outputs not at all. TopMetal2 density is the
chip's. A stricter copy of the PDK's antenna deck, outside the sign-off,
found no marker (record Antenna diodes at the memory inputs).
