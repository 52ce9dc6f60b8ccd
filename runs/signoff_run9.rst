Sign-off of run 9
=================

Run 9 is the RTL of a40ccf4 through the whole flow, from synthesis to the
ECO stage's DEF and its GDS, on the flow as committed at b33d333. It was
signed off whole, in the func, shift and mbist modes at the slow, typical and
fast corners, with

.. code-block:: text

   signoff run signoff/harlane_ec.toml --out build/signoff/full --record

which also wrote ``runs/signoff.csv``. A fresh checkout of 427a53d, whose
floorplan takes the frozen outline as an input, rebuilds the same DEF with
``make gds`` in under two minutes. The run took 45 minutes, most of them
in the DRC deck, and ended

.. code-block:: text

   PASS  slack        60 of 60 items passed
   PASS  clocks       24 of 24 items passed
   PASS  electrical   28 of 28 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed, 2648 s
         note: density was not checked
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS harlane_ec: 30 passed; not applicable: frozen, rebuilt, levels, record

Layout
------

==================================  ==================================
Figure                              Value
==================================  ==================================
Die                                 2590.56 x 1621.62 um, 4.201 mm2
Core                                2571.36 x 1606.50 um, 4.131 mm2
Utilization (cells and memories)    54.4%
Cells placed (fill aside)           59,016
Cell area                           0.899 mm2
Wire                                3.97 m, 433,659 vias
Global-route overflow               0
Router and DRC violations           0
Least macro clock lead, slow        1.063 ns
==================================  ==================================

Timing
------

=======  ===============  ==========  ==========
Mode     Corner           Setup (ns)  Hold (ns)
=======  ===============  ==========  ==========
func     slow 1.08 V      +0.317      +0.326
func     typical 1.20 V   +1.723      +0.188
func     fast 1.32 V      +2.254      +0.109
mbist    slow 1.08 V      +0.317      +0.326
mbist    fast 1.32 V      +2.254      +0.109
shift    slow 1.08 V      +22.610     +0.326
shift    fast 1.32 V      +23.923     +0.109
=======  ===============  ==========  ==========

The clock reaches the registers 2.39 ns after the pin at the slow corner, with
54 ps of slew at the clock pins and the port registers within 0.22 ns of the
mean arrival. The worst setup path at the slow corner is the BIST
controller's broadcast to the memories' BIST inputs, and the worst hold is
at the fast corner, where hold repair stopped at its 0.1 ns margin.

Power
-----

The workload run (all eight ports tracking) gives 143.8 mW at the typical
corner: 80.2 mW in the memories, 12.3 mW in the clock tree and 34.7 mW in
the registers. The static drop at that power is 9.0 mV (0.75% of the supply,
against 1.6%), with each rail fed at the six points of the configuration.

Not checked
-----------

The memories are black boxes to DRC and LVS, metal density was not checked,
and glitch power is left out. Equivalence compares the scan outputs not at all
and the rest with ``scan_en`` low; 491 of 24,145 compare points of the RTL
check rest on random cycles rather than proof. The crossings check does not
search the shift mode. Shifting the chains is left to the project's own test.
