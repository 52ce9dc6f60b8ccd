Target figures
==============

Run 23
------

Run 23 is the layout of release 1.2.1, run 22 after the clock-power ECO at
7.5 ns, ``build/grade133/eco/eco.def`` of sha256 ``f1bf3280e69a4f45``.
``make GRADE=133 targets`` ran every target on it in the working build at
f989e3b, with the workload, idle and two-port runs at 7.5 ns on its own
netlist; the summary ended ``targets: PASS`` once ``make GRADE=133
targets-clock-power`` had run again with the listed figure (its first run
stopped on the old form of the listed miss), and ``make GRADE=133
check-final`` passed.

=============  ==================================================  =======================  ============
Target         Figure                                              Limit                    Verdict
=============  ==================================================  =======================  ============
utilization    53.70% at detailed placement (run 22's)             53% +/- 2, 1.6:1 +/- 1%  PASS
clock gating   92.47% of 6596 flops behind two gate levels         at least 90%             PASS
hold buffers   3504 buffers, 26,004 um2, 2.83% of cell area        under 10%                PASS
clock skew     macro lead 1.376 ns (history) to 1.878 ns, slow     at least 0.9 ns slow     PASS
port skew      0.218 ns slow (east), 0.121 typical, 0.058 fast     300 ps, every corner     PASS
power          idle cells 6.9%, two-port cells 33.6%               15%, 40% of full load    PASS
power          two-port SRAM 25.1%                                 30% of full load         PASS
clock power    clock 9.246 mW (75.1% of run 12's), cells           75% and 97%              PASS; clock
               60.651 mW (94.8%)                                                            listed at
                                                                                            9.246 mW
IR drop        idle 0.13% (VSS), two-port 0.18%                    1.6%                     PASS
scan shift     6548 flops on 8 chains, no bit wrong; no memory     every bit, no access      PASS
               clock edge with an enable high
reset from X   no memory clock edge with an enable not at 0        none                     PASS
               through the test-mode exit
port flops     at most 114 um from their pins (east)               200 um                   PASS
=============  ==================================================  =======================  ============

Full load at 133.33 MHz is 156.3 mW at the typical corner: 60.7 mW of cells
and 95.6 mW of memories counted at their pins. The full-load drop by the
power analysis's macro power is 0.72% (VDD) and 0.70% (VSS); the sign-off
judges it.

Run 22
------

Run 22 is the layout of release 1.3.1, and was release 1.2.1's until run 23,
``build/grade150/flow/eco/eco.def`` of sha256 ``4738e7af8821b2c5``. The
figures at 150 MHz come from the target scripts of the release run of
``harlane_ec-150`` at 7566683 (the workload, idle and two-port runs at
6.666 ns), whose layout equals the working build's; the 133.33 MHz column
comes from the release run of ``harlane_ec-133`` at 4a806e4 (runs at
7.5 ns). The summary ended ``targets: PASS`` in both; the 150 MHz figures
were the same in the release run at 4a806e4, and both columns in the
release runs of e5fd7db.

=============  ==================================================  ====================================  =======================  =======
Target         150 MHz                                             133.33 MHz                            Limit                    Verdict
=============  ==================================================  ====================================  =======================  =======
utilization    53.70% at detailed placement                        the same layout                       53% +/- 2, 1.6:1 +/- 1%  PASS
clock gating   92.47% of 6596 flops behind two gate levels         the same netlist                      at least 90%             PASS
hold buffers   2024 buffers, 15,060 um2, 1.66% of cell area        the same layout                       under 10%                PASS
clock skew     macro lead 1.109 ns (history) to 1.766 ns, slow     the same layout                       at least 0.9 ns slow     PASS
port skew      0.222 ns slow (west), 0.106 typical, 0.059 fast     the same layout                       300 ps, every corner     PASS
power          idle cells 6.9%, two-port cells 33.7%               idle 6.9%, two-port 33.7% (cells)     15%, 40% of full load    PASS
power          two-port SRAM 25.1%                                 two-port SRAM 25.1%                   30% of full load         PASS
clock power    clock group 10.981 mW, cells 68.623 mW, beside      clock 9.773 mW (79.4% of run 12's),   no goal at 150 MHz;      PASS;
               release 1.2's 9.438 and 60.234 mW                   cells 61.009 mW (95.3%)               75% and 97% at 133.33    clock
                                                                                                                                  listed
IR drop        idle 0.14% (VDD), two-port 0.22% (VDD)              idle 0.13%, two-port 0.19% (VDD)      1.6%                     PASS
scan shift     6548 flops on 8 chains, no bit wrong; no memory     the same netlist                      every bit, no access     PASS
               clock edge with an enable high
reset from X   0 of 2000 cycles with an unknown control output;    the same netlist                      none                     PASS
               memory enables at 0 through the test-mode exit
port flops     at most 114 um from their pins (east)               the same layout                       200 um                   PASS
=============  ==================================================  ====================================  =======================  =======

Full load at 150 MHz is 176.2 mW at the typical corner: 68.6 mW of cells and
107.6 mW of memories counted at their pins (724 A reads, 87,432 A writes and
102,210 B reads in the window). The full-load drop by the power analysis's
macro power is 0.83% (VDD) and 0.79% (VSS); the sign-off judges it.

Run 21
------

Run 21 is the 150 MHz grade's layout, ``build/grade150/flow/eco/eco.def`` of
sha256 ``bda7a6ca5ea47565``. ``make targets`` in the working build ran every
target on it, with the workload, idle and two-port runs at 6.666 ns (all
eight ports at 872 kBd in the workload run); the summary ended ``targets:
PASS`` once the clock-power script's verdict line was mended (``make
targets-clock-power`` again), and ``make check-final`` passed.

=============  ==================================================  =======================  ===============
Target         Figure                                              Limit                    Verdict
=============  ==================================================  =======================  ===============
utilization    53.80% at detailed placement                        53% +/- 2, 1.6:1 +/- 1%  PASS
clock gating   92.55% of 6590 flops behind two gate levels         at least 90%             PASS
hold buffers   1760 buffers, 13,131 um2, 1.45% of cell area        under 10%                PASS
clock skew     macro lead 1.098 ns (history) to 1.411 ns, slow     at least 0.9 ns slow     PASS
power          idle cells 6.6%, two-port cells 33.4%               15%, 40% of full load    PASS
power          two-port SRAM 25.1%                                 30% of full load         PASS
clock power    clock group 11.166 mW, cells 68.500 mW, beside      no goal at this grade    PASS
               release 1.2's 9.438 and 60.234 mW (10.618 and
               67.763 mW scaled by 150/133.33)
IR drop        idle 0.21% (VDD), two-port 0.25% (VDD)              1.6%                     PASS
scan shift     6542 flops on 8 chains, no bit wrong; no memory     every bit, no access     PASS
               clock edge with an enable high in 1708 shift and
               2 capture edges
reset from X   0 of 2000 cycles with an unknown control output;    none                     PASS
               memory enables at 0 through the test-mode exit
port flops     at most 116 um from their pins (east)               200 um                   PASS
=============  ==================================================  =======================  ===============

Full load is 176.1 mW at the typical corner: 68.5 mW of cells and 107.6 mW
of memories counted at their pins (724 A reads, 87,432 A writes and 102,210
B reads in the window), against release 1.2's 155.8 mW at 775 kBd. The
full-load drop by the power analysis's macro power is 0.78% (VDD) and 0.79%
(VSS); the sign-off judges it.

Run 18
------

Run 18 is the release 1.2 layout: run 17 after the memory hold ECO,
``build/memhold/eco/eco.def`` of sha256 ``ea3c92d4d3498085``. ``make targets``
in the working build at 6e9de8f ran every target on it; the summary ended
``targets: PASS``, and ``make check-final-eco`` passed.

=============  ==================================================  =======================  ===============
Target         Figure                                              Limit                    Verdict
=============  ==================================================  =======================  ===============
utilization    53.45% at detailed placement (run 17's placement)   53% +/- 2, 1.6:1 +/- 1%  PASS
clock gating   92.55% of 6590 flops behind two gate levels         at least 90%             PASS
hold buffers   2046 buffers, 15,219 um2, 1.70% of cell area        under 10%                PASS
clock skew     macro lead 1.062 ns (history) to 1.642 ns, slow     at least 0.9 ns slow     PASS
power          idle cells 6.8%, two-port cells 33.5%               15%, 40% of full load    PASS
power          two-port SRAM 25.1%                                 30% of full load         PASS
clock power    clock group 9.438 mW, 76.6% of run 12's             at most 75%              FAIL, listed
clock power    cells 60.234 mW, 94.1% of run 12's                  at most 97%              PASS
IR drop        idle 0.15% (VSS), two-port 0.21% (VDD, VSS)         1.6%                     PASS
scan shift     6542 flops on 8 chains, no bit wrong; no memory     every bit, no access     PASS
               clock edge with an enable high in 1708 shift and
               2 capture edges
reset from X   0 of 2000 cycles with an unknown control output;    none                     PASS
               memory enables at 0 through the test-mode exit
port flops     at most 116 um from their pins (west)               200 um                   PASS
=============  ==================================================  =======================  ===============

Full load is 155.8 mW at the typical corner (60.2 mW of cells and 95.6 mW of
memories counted at their pins). Against run 17 the clock group rose by
0.008 mW and the cells by 0.020 mW. The frozen check finds the clock tree
unchanged; the extraction of the ECO's layout gives 346 clock nets a little
more or less capacitance where the gated enables and the moved wires now
run beside them (the gate net of one memory clock, ``_000961_``, from 3.95
to 4.25 fF), and the cells' 0.020 mW are the 67 new cells and the enable
nets that they load.

The cases run beside it: ``make targets-scan-memory-case`` requires the
scan shift check to fail on run 17's netlist (30,398 memory clock edges
with an enable high, 14,649 in one chain load of 818 edges), and ``make
targets-reset-x-memory-case`` requires the reset check to fail there on the
enables that are unknown in test mode before the reset.

Run 17
------

Run 17 is the release 1.1 layout: RTL a40ccf4, the flow of 1e78d17,
``eco.def`` of sha256 ``4ac62444fdca79b2``. ``make signoff`` in a clean
checkout of 1e78d17 ran every target on it before the sign-off, and ran them
again in the same checkout at 58eda72 before the sign-off under the release
bars, with the same figures; both summaries ended ``targets: PASS``. The
clock-tree goal is missed and listed (``CLOCK_POWER_LISTED_MISSES``), so the
clock-power script prints its FAIL and passes on the standard-cell goal.

=============  ==================================================  =======================  ===============
Target         Figure                                              Limit                    Verdict
=============  ==================================================  =======================  ===============
utilization    53.45% at detailed placement, aspect 1.6006:1       53% +/- 2, 1.6:1 +/- 1%  PASS
clock gating   92.55% of 6590 flops behind two gate levels         at least 90%             PASS
hold buffers   2046 buffers, 15,219 um2, 1.70% of cell area        under 10%                PASS
clock skew     macro lead 1.060 ns (history) to 1.642 ns, slow     at least 0.9 ns slow     PASS
power          idle cells 6.7%, two-port cells 33.5%               15%, 40% of full load    PASS
power          two-port SRAM 25.1%                                 30% of full load         PASS
clock power    clock group 9.430 mW, 76.6% of run 12's             at most 75%              FAIL, listed
clock power    cells 60.214 mW, 94.1% of run 12's                  at most 97%              PASS
IR drop        idle 0.15% (VSS), two-port 0.21% (VDD, VSS)         1.6%                     PASS
scan shift     6542 flops on 8 chains, no bit wrong                every bit                PASS
reset from X   0 of 2000 cycles with an unknown control output     none                     PASS
=============  ==================================================  =======================  ===============

Full load is 155.8 mW at the typical corner by the power target (60.2 mW of
cells and 95.6 mW of memories counted at their pins), against 159.6 mW in
run 12.

Run 15
------

Run 15 is the layout signed off at fb75be6 before the corridor's band: RTL
a40ccf4, the flow of d305d93, ``eco.def`` of sha256 ``0d3311b8862bb6c5``. ``make signoff`` in a clean
checkout of 118efbd ran every target on it before the sign-off, and the
summary ended ``targets: PASS``. The clock skew target read the hand-off's
slow and fast extractions of the DEF, which a clean build now makes first.

=============  ==================================================  =======================  =======
Target         Figure                                              Limit                    Verdict
=============  ==================================================  =======================  =======
utilization    53.38% at detailed placement, aspect 1.6006:1       53% +/- 2, 1.6:1 +/- 1%  PASS
clock gating   92.55% of 6590 flops behind two gate levels         at least 90%             PASS
hold buffers   2078 buffers, 15,426 um2, 1.72% of cell area        under 10%                PASS
clock skew     macro lead 1.042 ns (history) to 1.363 ns, slow     at least 0.9 ns slow     PASS
power          idle cells 6.7%, two-port cells 33.4%               15%, 40% of full load    PASS
power          two-port SRAM 25.1%                                 30% of full load         PASS
clock power    clock group 8.966 mW, 72.8% of run 12's             at most 75%              PASS
clock power    cells 59.835 mW, 93.5% of run 12's                  at most 97%              PASS
IR drop        idle 0.13% (VDD), two-port 0.19% (VSS)              1.6%                     PASS
scan shift     6542 flops on 8 chains, no bit wrong                every bit                PASS
reset from X   0 of 2000 cycles with an unknown control output     none                     PASS
=============  ==================================================  =======================  =======

Full load is 155.4 mW at the typical corner by the power target (59.8 mW of
cells and 95.6 mW of memories counted at their pins), against 159.6 mW in
run 12.

Run 12
------

Run 12 is the release layout: RTL a40ccf4, the flow of 09aeb73, ``eco.def``
of sha256 ``f2273a08fa7e79a7``. ``make targets`` measured every target on
its ECO stage's DEF and netlist at d5767de, with the sign-off's own
extraction of that DEF for the clock skew, and ended ``targets: PASS``.

=============  ==================================================  =======================  =======
Target         Figure                                              Limit                    Verdict
=============  ==================================================  =======================  =======
utilization    53.50% at detailed placement, aspect 1.6006:1       53% +/- 2, 1.6:1 +/- 1%  PASS
clock gating   92.55% of 6590 flops behind two gate levels         at least 90%             PASS
hold buffers   1866 buffers, 13,784 um2, 1.53% of cell area        under 10%                PASS
clock skew     macro lead 1.145 ns (lanes 4) to 1.187 ns, slow     at least 0.9 ns slow     PASS
power          idle cells 7.4%, two-port cells 34.1%               15%, 40% of full load    PASS
power          two-port SRAM 25.1%                                 30% of full load         PASS
IR drop        idle 0.11% (VDD), two-port 0.20% (VSS)              1.6%                     PASS
scan shift     6542 flops on 8 chains, no bit wrong                  every bit                PASS
reset from X   0 of 2000 cycles with an unknown control output     none                     PASS
=============  ==================================================  =======================  =======

Full load is 159.6 mW at the typical corner by the power target (64.0 mW of
cells and 95.6 mW of memories counted at their pins). The drop target's
figures take the power analysis's memory power, which the grid solver does
not place on the grid, so they count the standard cells' current alone; the
hand-off's workload reports set each memory's counted power on its instance
(record Workload power and drop). Against run 9 the hold buffers rose from
1.06% to 1.53% of the cell area and the idle share from 6.8% to 7.4%,
because the residual path now crosses the die.

Run 7
-----

Run 7 is the layout of RTL eae8166, the commit that gates each BIST collar's
clock. Every target was measured with ``make targets`` on the ECO stage's DEF
and netlist and on the detailed placement's DEF, taken as copies whose SHA-256
equals the one the ECO log wrote (``eco.def`` 57114c14, ``eco.v`` a65971b7):

.. code-block:: text

   make targets TARGET_DEF=build/targets/input/eco.def TARGET_NETLIST=build/targets/input/eco.v \
       UTILIZATION_DEF=build/targets/input/detail.def

The target scripts were those of aeb6c86. The power windows come from the
bench on the RTL of eae8166. The drop target derived them again after
a40ccf4 added an assertion to the scheduler, and got the same windows and
the same figures.

Results
-------

=============  ==================================================  =======================  =======  ===================
Target         Figure                                              Limit                    Verdict  Layout stage
=============  ==================================================  =======================  =======  ===================
utilization    53.11%, aspect 1.6006:1                             53% +/- 2, 1.6:1 +/- 1%  PASS     detailed placement
clock gating   92.55% of 6590 flops behind two gate levels         at least 90%             PASS     ECO netlist
hold buffers   3135 buffers, 23,453 um2, 2.58% of cell area        under 10%                PASS     ECO
clock skew     macro lead 1.094 ns (history) to 1.557 ns, slow     at least 0.9 ns slow     PASS     ECO
power          idle cells 6.9%, two-port cells 33.8%               15%, 40% of full load    PASS     ECO
power          two-port SRAM 25.1%                                 30% of full load         PASS     ECO
IR drop        idle 0.12% (VDD), two-port 0.20% (VDD)              1.6%                     PASS     ECO
scan shift     6542 flops on 8 chains, 0 bits wrong                every bit                PASS     ECO netlist
reset from X   0 of 2000 cycles with an unknown control output     none                     PASS     ECO netlist
=============  ==================================================  =======================  =======  ===================

Every row ran on RTL eae8166. The summary ended

.. code-block:: text

   targets: clock-gating: PASS, so the row targets-clock-gating must leave signoff/pending
   targets: power: PASS, so the row targets-power must leave signoff/pending
   targets: FAIL

and both rows were removed from ``signoff/pending``, after which the summary
passes. No target misses on run 7, so the list has no target row.

Clock gating
------------

The collar gate puts the BIST collars' flops behind a second gate level. The
ECO netlist measured before it, whose 85.1% stood in the pending list, had
514 flops behind one level, and run 7 has 24, all in the test data register
on tck. The configuration handler (343 flops), the BIST controller (56) and
the core's pin and slot registers (40) still have no gate.

=========================  ==============  ==============  ===============  =======
Netlist                    Flops, no gate  One gate level  Two gate levels  Share
=========================  ==============  ==============  ===============  =======
before the collar gate     467             514             5609             85.11%
run 7                      467             24              6099             92.55%
=========================  ==============  ==============  ===============  =======

Memory power
------------

The power analysis prices each macro's access energy at its clock pins under
conditions on MEN, WEN and REN, weighted by the average level of those pins
over the window. The memory clocks are gated and rise only in access
cycles, so the analysis's figure falls with the square of the access rate
and read 2.2% of full load at two ports. The memory part is now counted.

A counter bound into every macro in the gate-level run of each window counts
the rising and falling edges at A_CLK, B_CLK, A_BIST_CLK and B_BIST_CLK and
the toggles at every other input, each by the levels of its port's MEN, WEN
and REN at that moment. Each count is priced with the internal-power arc of
that pin whose ``when`` condition holds, read from
``RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib``, the typical corner at
which the analysis prices the standard cells. The library gives energies in
pJ (1 pF times 1 V squared). The clock pins' ``rise_power`` values are:

==================  ======================  ==========
Access              Condition               Energy
==================  ======================  ==========
read                MEN & !WEN & REN        26.006 pJ
write               MEN & WEN & !REN        33.4496 pJ
read and write      MEN & WEN & REN         37.728 pJ
none                !MEN & !WEN & !REN      0
==================  ======================  ==========

Every ``fall_power`` of the clock pins is 0, and the three arcs with MEN low
but WEN or REN high (0.30 to 1.14 pJ) are priced too, though no run reaches
them. The BIST clock pins carry the same arcs under the BIST enables, which
are low in every functional run. The other inputs' energies are per toggle,
for example 0.1176 pJ rising and 0.0493 pJ falling at each A_DIN bit with
A_MEN high. The cell's ``cell_leakage_power`` of 159.45 nW is added for each of
the 14 macros. The counted edges of every clock pin must equal its toggles in
the window's SAIF trace, and a workload folder whose run printed no count
fails (``make targets-cases``).

=========  ========  =======  ========  =======  ==========  ==========  =========
Workload   A reads   A wr.    B reads   B wr.    Access mW   Pins mW     Total mW
=========  ========  =======  ========  =======  ==========  ==========  =========
workload   724       87,432   102,210   0        93.780      1.827       95.609
idle       0         0        0         0        0.000       0.000       0.002
two_ports  182       21,938   25,663    0        23.538      0.457       23.997
=========  ========  =======  ========  =======  ==========  ==========  =========

=========  ==============  ===============  ===================
Workload   Cells mW        SRAM mW before   SRAM mW counted
=========  ==============  ===============  ===================
workload   62.738          79.789           95.609
idle       4.300           0.008            0.002
two_ports  21.233          1.750 (2.2%)     23.997 (25.1%)
=========  ==============  ===============  ===================

The analysis reads low at full load too. The lane macros' port A writes in
91% of the cycles, and the analysis takes the write condition's weight as
the product of the MEN and WEN levels (0.91 times 0.91, or 83%), so it
prices 83% of the writes (79.8 against 95.6 mW). The standard-cell
figures are the analysis's Sequential, Combinational and Clock groups, as
before. Every pin of the layout had traced activity in all three windows.

Clock skew
----------

Each corner is now timed on the sign-off's own extraction of that corner,
taken from the newest sign-off run whose ``report.json`` lists the DEF's
SHA-256 (run 7's timing run, ``slow_1p08V_125C.spef`` and
``fast_1p32V_m40C.spef``). The flow writes no extraction by corner. Before,
both corners were timed on the target's typical extraction of the same
layout, which also uses the platform's extraction rules where the sign-off
uses the kit's, so the change mixes corner and rules.

=========================  ======================  ======================
Figure                     Typical at both         Extraction by corner
=========================  ======================  ======================
history lead, slow         1.103 ns                1.094 ns
lane leads, slow           1.369 to 1.488 ns       1.425 to 1.557 ns
history lead, fast         0.493 ns                0.489 ns
west strip skew, slow      1.114 ns                1.223 ns
macro clock pins, slow     1.167 to 2.453 ns       1.205 to 2.633 ns
=========================  ======================  ======================

When no sign-off run has read the layout, both corners keep the typical
extraction and the log begins with a note that says so.

Not checked
-----------

- The drop target still feeds the grid the analysis's macro power, which at
  two ports is about a fourteenth of the counted figure, so its two-port drop
  (0.20%) is a lower bound. The full-load drop is the sign-off's.
- The standard-cell part was kept. Its own conditional energies, such as
  the flops' clock-pin arcs on D and Q, are weighted by the analysis in the
  same way and were not compared with a count.
- The switching power of the nets that the macros' outputs drive is in
  neither memory figure, since the analysis gives the Macro group none.
- Power is at the typical corner only, from a zero-delay run, so glitches are
  not counted.
- Utilization is measured on the detailed placement, not on the ECO stage.
- The clock-tree and global-route changes of 21cf6cd and 82946be came after
  run 7, and no layout with them was measured.
