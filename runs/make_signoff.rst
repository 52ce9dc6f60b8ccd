make signoff from a clean checkout
==================================

Releases 1.3.1 (run 22) and 1.2.1 (run 23), from clean checkouts of f989e3b
----------------------------------------------------------------------------

Release 1.2.1 took a layout of its own, run 23, and its record row was
renewed for the figures that moved (``--only slack,power --record`` in the
working build, committed in f989e3b). Each run began in a fresh clone of
f989e3b with no build folder, at 8 threads, the two side by side, with the
lock files beside the clone:

===============================================  ===============  =========  ==================================================================================
Command                                          Verdict          Wall time  Result
===============================================  ===============  =========  ==================================================================================
``make signoff`` (``harlane_ec-150``)            SIGNOFF PASS     108 min    run 22 byte for byte (``4738e7af8821b2c5``), every target and case, 32 checks passed
``make GRADE=133 signoff`` (``harlane_ec-133``)  SIGNOFF PASS     108 min    run 22, then run 23 byte for byte (``f1bf3280e69a4f45``), every target and case at 7.5 ns, 32 checks passed
===============================================  ===============  =========  ==================================================================================

``harlane_ec-150``'s figures equal those of the runs of e5fd7db. Those of
``harlane_ec-133`` on run 23: setup +0.693 ns, hold +0.070 ns, 775.19 kBd,
142.14 mW, 4.605 m of wire and 918,190 um2 of cells; the record check found
the 21 recorded figures of each grade within 2%. The mutant check caught 27
of 30 and 17 of 20 in both runs, with the survivors of e5fd7db (14, 20 and
29 in all, 101, 103 and 105 in control). The clock-power target of the
133.33 MHz run printed 9.246 mW, 75.1%, a miss listed at 9.246 mW.

In the working build at f989e3b, on run 23's DEF, the hand-off steps of
release 1.2.1 ran one after another:

==============================================  ===============  =========  ==============================================================
Command                                         Verdict          Wall time  Result
==============================================  ===============  =========  ==============================================================
``make GRADE=133 handoff``                      passed           1.5 min    every view written from run 23 and read back
``make GRADE=133 handoff-model``                error, 2 misses  2 min      the listed hold misses of ``tdr_sel`` and ``tdr_update``, slow
``make GRADE=133 chip-top``                     passed           11 min     every interface met at both corners, 0 DRC markers at the edge
``make GRADE=133 abstract-compare``             passed           0 min      outline, class and pins equal release 1.2's abstract
``make GRADE=133 workload-reports``             passed           28 min     power and drop reports of the three workload runs at 7.5 ns
==============================================  ===============  =========  ==============================================================

The first ``abstract-compare`` stopped at once, since no reference abstract
was given; release 1.2's was then written by ``make handoff`` in a clean
checkout of 10644e2 (run 18, ``ea3c92d4d3498085``), and both grades'
abstracts compared equal to it.

The sign-off's verdicts of ``make GRADE=133 signoff`` (``harlane_ec-133``),
in the order it printed them, with the seconds that it gives for each::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  bench        16 of 16 items passed, 120 s
    PASS  structure    6 of 6 items passed, 122 s
    PASS  placement    3 of 3 items passed, 133 s
    PASS  antenna      1 of 1 items passed, 277 s
    PASS  crossings    12 of 12 items passed, 367 s
    PASS  equiv        6 of 6 items passed, 382 s
    PASS  parasitics   3 of 3 items passed, 417 s
    PASS  grid         7 of 7 items passed, 420 s
    PASS  electrical   28 of 28 items passed, 420 s
    PASS  coverage     7 of 7 items passed, 421 s
    PASS  slack        60 of 60 items passed, 432 s
    PASS  corners      15 of 15 items passed, 436 s
    PASS  macros       7 of 7 items passed, 448 s
    PASS  frozen       4 of 4 items passed, 588 s
    PASS  exceptions   3 of 3 items passed, 736 s
    PASS  constrained  26 of 26 items passed, 738 s
    PASS  clocks       24 of 24 items passed, 738 s
    PASS  sdc          30 of 30 items passed, 738 s
    PASS  power        4 of 4 items passed, 1271 s
    PASS  rtl          7 of 7 items passed, 1570 s
    PASS  gatesim      24 of 24 items passed, 1638 s
    PASS  mutants      2 of 2 items passed, 1717 s
    PASS  ir           2 of 2 items passed, 1914 s
    PASS  lvs          10 of 10 items passed, 2063 s
    PASS  drc          3 of 3 items passed, 2400 s
    PASS  routing      6 of 6 items passed, 3250 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       2 of 2 items passed, 90 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS harlane_ec-133: 32 passed; not applicable: rebuilt, levels


Releases 1.3.1 and 1.2.1 (run 22), from clean checkouts of e5fd7db
------------------------------------------------------------------

The release runs of 4a806e4 below were made again at e5fd7db, whose bench
adds the registers run's case with both kinds of event of one port
(342daf8) and whose make creates a missing build folder (e5fd7db). A first
pair of clones of 342daf8, without a build folder, stopped at their first
step, since the empty build path put the patched copy at the root; that
fault is what e5fd7db mends. Each run began in a fresh clone of e5fd7db with
no build folder, at 8 threads, the two side by side on a new machine, with
the lock files beside the clone:

===============================================  ===============  =========  ==================================================================================
Command                                          Verdict          Wall time  Result
===============================================  ===============  =========  ==================================================================================
``make signoff`` (``harlane_ec-150``)            SIGNOFF PASS     128 min    run 22 byte for byte (``4738e7af8821b2c5``), every target and case, 32 checks passed
``make GRADE=133 signoff`` (``harlane_ec-133``)  SIGNOFF PASS     128 min    run 22 byte for byte, every target and case at 7.5 ns, 32 checks passed
``make workload-reports``, both grades           passed           30 min     power and drop reports of the three workload runs at each grade's clock, after the sign-off
===============================================  ===============  =========  ==================================================================================

The sign-off's figures that the README gives equal those of the runs of
4a806e4 (setup +0.026 ns at 150 MHz and +0.860 ns at 133.33 MHz, hold
+0.075 ns, 872.18 and 775.19 kBd, 160.30 and 142.49 mW, 4.589 m of wire),
and the record check found the 21 recorded figures of each grade. The mutant check
caught 27 of 30 and 17 of 20 in both runs, where the runs of 4a806e4 caught
26 and 17: the draw's survivor that merged a port's overrun into its
activation-done event in flight is caught by the new case. Survivor 29 of
the first draw stays (README, Open). The first flow stages took about an
hour here and the sign-off another, against 67 minutes in all for the runs
of 4a806e4; the DEF, the checks and their figures are the same. The
hand-off views, models, chip top and abstract comparison were not made
again: they read the same DEF, and their results are those of 4a806e4.

The sign-off's verdicts of ``make signoff`` (``harlane_ec-150``), in the
order it printed them, with the seconds that it gives for each::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  bench        16 of 16 items passed, 111 s
    PASS  structure    6 of 6 items passed, 113 s
    PASS  placement    3 of 3 items passed, 114 s
    PASS  antenna      1 of 1 items passed, 289 s
    PASS  parasitics   3 of 3 items passed, 398 s
    PASS  electrical   28 of 28 items passed, 400 s
    PASS  crossings    12 of 12 items passed, 420 s
    PASS  slack        60 of 60 items passed, 422 s
    PASS  corners      15 of 15 items passed, 429 s
    PASS  coverage     7 of 7 items passed, 441 s
    PASS  grid         7 of 7 items passed, 445 s
    PASS  equiv        6 of 6 items passed, 446 s
    PASS  macros       7 of 7 items passed, 480 s
    PASS  frozen       4 of 4 items passed, 701 s
    PASS  constrained  26 of 26 items passed, 768 s
    PASS  clocks       24 of 24 items passed, 768 s
    PASS  exceptions   3 of 3 items passed, 769 s
    PASS  sdc          30 of 30 items passed, 770 s
    PASS  power        4 of 4 items passed, 1600 s
    PASS  gatesim      24 of 24 items passed, 1625 s
    PASS  mutants      2 of 2 items passed, 1730 s
    PASS  rtl          7 of 7 items passed, 1790 s
    PASS  ir           2 of 2 items passed, 2214 s
    PASS  lvs          10 of 10 items passed, 2474 s
    PASS  drc          3 of 3 items passed, 2883 s
    PASS  routing      6 of 6 items passed, 3884 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       2 of 2 items passed, 100 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS harlane_ec-150: 32 passed; not applicable: rebuilt, levels

and the last line of ``make GRADE=133 signoff``::

    SIGNOFF PASS harlane_ec-133: 32 passed; not applicable: rebuilt, levels

Releases 1.3.1 and 1.2.1 (run 22), from clean checkouts of 4a806e4
------------------------------------------------------------------

Run 22 is the one layout of both releases. Each release run began in a
fresh clone of 4a806e4 with an empty build folder, at 8 threads, the two
side by side, with ``make signoff`` (``GRADE=150``) and ``make GRADE=133
signoff`` under the release bars. Each grade's record row had been written
by a ``--record`` run, in the working build, of the checks that give its
figures, and committed. Each clone built run 22 on its own; the hand-off
steps ran in the working build, on the same DEF, once the target scripts
had run there:

===============================================  ===============  =========  ==================================================================================
Command                                          Verdict          Wall time  Result
===============================================  ===============  =========  ==================================================================================
``make signoff`` (``harlane_ec-150``)            SIGNOFF PASS     67 min     run 22 byte for byte (``4738e7af8821b2c5``), every target and case, 32 checks passed
``make GRADE=133 signoff`` (``harlane_ec-133``)  SIGNOFF PASS     67 min     run 22 byte for byte, every target and case at 7.5 ns, 32 checks passed
``make handoff``, both grades                    passed           0-3 min    every view written from run 22 and read back
``make handoff-model``, both grades              error, 6 misses  2 min      the listed safe-side hold misses of ``tdr_capture``, ``tdr_sel``, ``tdr_update``, ``cfg_out_ready``
``make chip-top``, both grades                   passed           9-13 min   every interface met at both corners at the grade's clock
``make abstract-compare``, both grades           passed           0 min      outline, class and pins equal release 1.2's abstract (built from 10644e2)
===============================================  ===============  =========  ==================================================================================

Both runs passed lock, design, bench, coverage (100% of lines and branches),
mutants (26 of 30 and 17 of 20 caught), gatesim, size, equiv, rtl,
structure, crossings, frozen, placement, macros, grid, routing, antenna,
power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions, goals, faults and record; rebuilt and levels had
nothing to judge. Figures: setup +0.026 ns at 150 MHz and +0.860 ns at
133.33 MHz, hold +0.075 ns, 872.18 and 775.19 kBd, sign-off power 160.30
and 142.49 mW, 47,581 synthesized cells, 4.589 m of wire.
``make workload-reports`` was not run on run 22.

Two earlier release runs stopped on the configurations, not on the layout.
The run of 7566683 (``harlane_ec-150``) failed the crossing check in shift,
where with ``scan_en`` timed the search follows ``rst_n`` and ``trst_n``
through the test-mode bypass to every flop (6,596 crossings), and a goal of
0.3 ns on the sign-off's port skew figure, which is the worst of every mode
and counts every scan flop in shift (0.560 ns against that mode's 1.2 ns).
Its other 29 checks passed, the record among them, and its target scripts
and run 22's DEF equal those of the later runs. The shift mode got a
crossing entry of its own (f2aa8c9) and the goal went (4a806e4); the runs
of f2aa8c9 were stopped for that second fault. The run of 7566683 found no
lock files beside its clone, so its lock check read N/A; the runs of
4a806e4 had them.

Release 1.3 (run 21), from a clean checkout of 756a31c
------------------------------------------------------

Release 1.3 is the 150 MHz grade, run 21. Its release run began in a fresh
clone of 756a31c with an empty build folder, at 8 threads, with ``make
signoff`` under the release bars; the grade's record row had been written
by its whole sign-off in the working build (``--record``, SIGNOFF PASS) and
committed in 756a31c. Once the target scripts had run, the hand-off steps ran
in the same checkout beside the sign-off command, one after another, with
``make abstract-compare`` against release 1.2's abstract, built from a clean
checkout of 10644e2:

=========================  ===============  =========  ========================================================================
Command                    Verdict          Wall time  Result
=========================  ===============  =========  ========================================================================
``make signoff``           SIGNOFF PASS     96 min     run 17, run 18 and run 21 byte for byte, every target and case, every check passed
``make handoff``           passed           1 min      every view written from run 21 and read back
``make handoff-model``     error, 2 misses  1 min      the listed hold misses of ``tdr_sel`` and ``tdr_update``, slow corner
``make workload-reports``  passed           23 min     power and drop reports of the three workload runs at 6.666 ns
``make chip-top``          passed           9 min      every interface met at both corners, but with ``clk`` at 7.5 ns
``make chip-top`` again    passed           1 s        at d2efdb3, the timing alone with ``clk`` at 6.666 ns: every interface met
``make abstract-compare``  passed           0 min      outline, class and pins equal release 1.2's abstract
=========================  ===============  =========  ========================================================================

``make signoff`` rebuilt run 17's DEF (sha256 ``4ac62444fdca79b2``) and run
18's (``ea3c92d4d3498085``) at 133.33 MHz as the frozen start, synthesized the
patched RTL at 6.666 ns (47,334 cells by the sign-off's count) and laid out
the grade: its DEF equals the working build's, sha256 ``bda7a6ca5ea47565``.
The ECO stage ended at +0.125 ns of setup and +0.213 ns of hold at the slow
corner on the sign-off's scaled capacitance, its routes with no violation.
The final floorplan check and every target script passed, with the scan
memory case and the reset case failing on run 17's netlist as required. The
sign-off's checks:

.. code-block:: text

   PASS  slack        60 of 60 items passed, 185 s
   PASS  frozen       4 of 4 items passed, 479 s
   PASS  gatesim      24 of 24 items passed, 673 s
   PASS  lvs          10 of 10 items passed, 1275 s
   PASS  drc          3 of 3 items passed, 1542 s
   PASS  routing      6 of 6 items passed, 2952 s
   PASS  record       21 of 21 items passed, 0 s
   figures: bench_port_kbaud=872.18 ... bench_latency_cycles=4 bench_latency_spread_cycles=0
     synth_cells=47334 ... wire_length_um=4.5752e+06 power_mw=160.26 period_ns=6.666
     setup_slack_ns=0.17406 hold_slack_ns=0.093003 ...
   SIGNOFF PASS harlane_ec-150: 31 passed; not applicable: lock, rebuilt, levels

Nothing was pending. Lock, rebuilt and levels had nothing to judge (the
clone has no locked files beside it; ``signoff lock`` at the working
checkout gave LOCK PASS). Every figure equals the record's.

The chip top of 756a31c still timed ``clk`` at 7.5 ns, which d2efdb3
corrected; the checkout was moved to d2efdb3, which changes that constraint
file and documents only, and ``make chip-top`` then ran its timing alone
again. At 6.666 ns the controller inputs keep 0.686 ns of setup at the slow
corner (1.520 ns at 7.5 ns) and the scan inputs 0.530 ns (1.364 ns); every
interface passed at both corners. ``make handoff-model`` rewrote
``runs/model_vs_flat.rst`` in that checkout, which was copied back.

Release 1.2 (run 18), from a clean checkout of 10644e2
------------------------------------------------------

Release 1.2 is run 17 after the memory hold ECO. Its release run began in a
fresh clone of 10644e2 with an empty build folder, at 8 threads, with ``make
signoff`` under the release bars; the ECO configuration's record row had
been written by its whole sign-off in the working build and committed in
1e71124. Once the sign-off command had started, the hand-off steps ran in
the same checkout beside it, in two chains (``make handoff``, ``make
handoff-model``, ``make chip-top`` and ``make abstract-compare`` against
release 1.1's abstract, built from 58eda72; and ``make workload-reports``):

=========================  ===============  =========  ========================================================================
Command                    Verdict          Wall time  Result
=========================  ===============  =========  ========================================================================
``make signoff``           SIGNOFF PASS     132 min    run 17 byte for byte, the ECO, every target and case, every check passed
``make handoff``           passed           2.2 min    every view written from run 18 and read back
``make handoff-model``     error, 4 misses  2.9 min    the listed hold misses of ``tdr_capture``, ``tdr_sel``, ``tdr_update``
``make chip-top``          passed           14.1 min   every interface met at the slow and fast corners
``make workload-reports``  passed           31.0 min   power and drop reports of the three workload runs
``make abstract-compare``  passed           4 s        outline, class and pins equal release 1.1's abstract
=========================  ===============  =========  ========================================================================

``make signoff`` rebuilt run 17's DEF byte for byte (sha256
``4ac62444fdca79b2``), synthesized the patched RTL (46,266 cells), and ran
the memory hold stage, whose DEF equals the working build's (sha256
``ea3c92d4d3498085``): 67 cells added, its global route 0 tracks over, its
detailed route with no violation. Both final floorplan checks and every
target script passed on run 18; the clock-power script printed the listed
clock-tree miss (9.438 mW, 76.6%) and passed on the cells (60.234 mW,
94.1%). The scan shift check found no memory access on run 18, and its case
failed on run 17's netlist as required (30,398 accesses); the reset case
failed on run 17's unknown enables as required. The sign-off passed every
check, the record 21 of 21, with nothing pending; lock, rebuilt and levels
had nothing to judge (the clone has no locked files beside it; ``signoff
lock`` at the working checkout gave LOCK PASS). Slow setup slack +0.473 ns,
slow hold +0.233 ns, fast hold +0.082 ns, 59,425 placed cells, wire 4.49 m,
141.7 mW by the sign-off's power check, drop 0.72% (8.7 mV). Its routing
check took 4,392 s and its DRC 2,263 s. ``make handoff-model`` rewrote
``runs/model_vs_flat.rst`` in that checkout, which was copied back.

Release 1.1 (run 17), from a clean checkout of 1e78d17
------------------------------------------------------

Release 1.1 is run 17, the layout with the corridor's east half kept free
of placed cells up to the global route. Its release run began in a fresh
clone of 1e78d17 with an empty build folder, at 8 threads, with ``make
signoff SIGNOFF_BARS=--record``, since run 17's figures lie further from
run 15's record than the record check allows (wire 4.48 m against 4.28 m).
That file was committed in 58eda72, which differs from 1e78d17 only in it,
the specification's floorplan text and the global-route record (no flow,
script, constraint or RTL file), and the same checkout and build were moved
to 58eda72 for the release bars:

======================================  ================  ==========  =======================================================================
Command                                 Verdict           Wall time   Result
======================================  ================  ==========  =======================================================================
``make signoff SIGNOFF_BARS=--record``  SIGNOFF PASS      139 min     the layout of run 17 byte for byte, every target and check passed
``make signoff`` (at 58eda72)           SIGNOFF PASS      108 min     the flow up to date, every target run again, the record check passed
``make handoff``                        passed            2.0 min     every view written and read back
``make handoff-model``                  error, 4 misses   2.8 min     the listed hold misses of ``tdr_capture``, ``tdr_sel``, ``tdr_update``
``make chip-top``                       passed            13.8 min    every interface met at the slow and fast corners
``make workload-reports``               passed            36.7 min    power and drop reports of the three workload runs
``make abstract-compare``               passed            4 s         outline, class and pins equal release 1.0's abstract
======================================  ================  ==========  =======================================================================

The first ``make signoff`` rebuilt the layout from synthesis to the filled
GDS in about 8 minutes: its DEF equals run 17's byte for byte (sha256
``4ac62444fdca79b2``), its global route ended with no overflow under a
stage that allows none, and its detailed route with no violation. The
final floorplan check and every target script passed; the clock-power
script printed the clock-tree goal's listed miss (9.430 mW, 76.6%) and
passed on the standard-cell goal (60.214 mW, 94.1%). Its sign-off wrote
the figures (record check not applicable) and ended SIGNOFF PASS. Slow
setup slack +0.473 ns, slow hold +0.243 ns, fast hold +0.085 ns, 59,358
placed cells, wire 4.48 m, 141.7 mW by the sign-off's power check, drop
0.72% (8.7 mV).

The second ``make signoff``, under the release bars with nothing pending,
found the flow up to date, ran the target scripts again (the same figures)
and ended

.. code-block:: text

   PASS  routing      6 of 6 items passed, 4828 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       2 of 2 items passed, 114 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS harlane_ec: 30 passed; not applicable: lock, frozen, rebuilt, levels

with every one of its 114 figures equal to the first run's but the RTL
simulation's run time. The lock check is not applicable in a clone, which
has no locked copy beside it; it passes in the working tree. ``make
handoff``, ``make handoff-model`` and ``make chip-top`` ran beside this
sign-off, since none of them writes what it reads; ``make handoff-model``
rewrote ``runs/model_vs_flat.rst`` in the checkout, which was saved and
restored before the sign-off's own checks began, and is committed as
written. ``make workload-reports`` and ``make abstract-compare`` ran after
it.

Release 1.1 (run 17), from a clean checkout of 58eda72
------------------------------------------------------

Release 1.1 was then run once more in a fresh clone of 58eda72, with an
empty build folder, at 8 threads, with ``make signoff`` under the release
bars from the start:

==========================  ================  ==========  ==========================================================
Command                     Verdict           Wall time   Result
==========================  ================  ==========  ==========================================================
``make signoff``            SIGNOFF PASS      149 min     the layout of run 17 byte for byte, every target and check passed
``make handoff``            passed            4.9 min     every view written and read back
``make workload-reports``   passed            43.1 min    the same figures as in the run above
``make chip-top``           passed            15.0 min    every interface met at the slow and fast corners
``make handoff-model``      error, 4 misses   2.7 min     the same four listed misses, ``runs/model_vs_flat.rst`` unchanged
``make abstract-compare``   passed            3 s         outline, class and pins equal release 1.0's abstract
==========================  ================  ==========  ==========================================================

Its DEF equals run 17's byte for byte (sha256 ``4ac62444fdca79b2``), its
global route ended with no overflow, its sign-off ended with the record
check at 21 of 21 and ``SIGNOFF PASS harlane_ec: 30 passed; not applicable:
lock, frozen, rebuilt, levels``, with nothing pending, and every figure of
its report equals the runs above but the RTL simulation's run time.
``make handoff``, ``make workload-reports`` and ``make chip-top`` ran once
the sign-off's targets had run, beside its own checks; ``make
handoff-model``, which rewrites a record in the checkout, and ``make
abstract-compare`` ran after it. A first start of ``make handoff`` and
``make chip-top`` as soon as the layout stood raced with the sign-off's own
extraction of the hand-off parasitics: both makes wrote the same SPEF files,
the hand-off read one while it was being written and stopped, and the chip
top stopped at once for want of the hand-off's GDS. The sign-off's clock
skew target read those files after both writes had ended, and the two
steps were run again as above. The sign-off's routing check took 5,530 s
here.

Run 15, from a clean checkout of fb75be6
----------------------------------------

Release 1.1 was run once in a fresh clone of fb75be6, with an empty build
folder, at 8 threads. Six commands ran one after another in the same
checkout and build:

==========================  ================  ==========  ==========================================
Command                     Verdict           Wall time   Result
==========================  ================  ==========  ==========================================
``make signoff``            SIGNOFF PASS      122 min     the layout of run 15 byte for byte, every target and check passed
``make handoff``            passed            1.7 min     every view written and read back
``make handoff-model``      error, 2 misses   2.7 min     the listed ``tdr_sel`` and ``tdr_update`` hold misses at the slow corner
``make workload-reports``   passed            30.5 min    power and drop reports of the three workload runs
``make chip-top``           passed            13.2 min    every interface met at the slow and fast corners
``make abstract-compare``   passed            2 s         outline, class and pins equal release 1.0's abstract
==========================  ================  ==========  ==========================================

``make signoff`` rebuilt the layout from synthesis to the filled GDS and ran
the target scripts in about 45 minutes. Its DEF equals run 15's byte for
byte (sha256 ``0d3311b8862bb6c5``), its global route ended one track over,
within the stage's allowance of one, and its detailed route with no
violation. The final floorplan check and every target script passed, the
clock-power target among them; the clock-skew target read the hand-off's
slow and fast extractions, which the clean build now makes first. The
sign-off ran under the release bars with nothing pending and ended

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  bench        16 of 16 items passed, 54 s
   PASS  structure    6 of 6 items passed, 100 s
   PASS  placement    3 of 3 items passed, 114 s
   PASS  coverage     9 of 9 items passed, 167 s
   PASS  antenna      1 of 1 items passed, 227 s
   PASS  parasitics   3 of 3 items passed, 331 s
   PASS  electrical   28 of 28 items passed, 332 s
   PASS  crossings    9 of 9 items passed, 350 s
   PASS  slack        60 of 60 items passed, 357 s
   PASS  corners      15 of 15 items passed, 362 s
   PASS  equiv        6 of 6 items passed, 393 s
   PASS  grid         7 of 7 items passed, 471 s
   PASS  exceptions   3 of 3 items passed, 620 s
   PASS  clocks       24 of 24 items passed, 622 s
   PASS  constrained  26 of 26 items passed, 622 s
   PASS  macros       7 of 7 items passed, 624 s
   PASS  sdc          30 of 30 items passed, 624 s
   PASS  gatesim      24 of 24 items passed, 707 s
   PASS  power        4 of 4 items passed, 863 s
   PASS  mutants      2 of 2 items passed, 974 s
   PASS  rtl          7 of 7 items passed, 1335 s
   PASS  ir           2 of 2 items passed, 1378 s
   PASS  lvs          10 of 10 items passed, 1916 s
   PASS  drc          3 of 3 items passed, 2387 s
   PASS  routing      6 of 6 items passed, 4584 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       2 of 2 items passed, 80 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS harlane_ec: 30 passed; not applicable: lock, frozen, rebuilt, levels

The lock check is not applicable in a clone, which has no locked copy beside
it, and that line is left out above. It passed in the working tree, in the
sign-off of run 15 with ``--record`` that renewed ``runs/signoff.csv`` ahead
of this run (SIGNOFF PASS, with the record check not applicable since it
wrote the figures). The record check of this run then found every figure
within 2% of that file, and all 114 figures of its report equal those of
the ``--record`` run: slow setup slack +0.461 ns, slow hold +0.251 ns, fast
hold +0.090 ns, 59,494 placed cells, wire 4.28 m, 141.3 mW by the
sign-off's power check, drop 0.70% (8.4 mV). The DRC ran the PDK's main
rules without the density rules, which are the chip's, and without the
extra rules, which a release of over 10,000 cells leaves out. The sign-off's
routing check took 4,584 s here and 3,762 s in the ``--record`` run, against
2,072 s for release 1.0.

``make handoff`` wrote every view and passed its read-back. ``make
handoff-model`` wrote ``runs/model_vs_flat.rst`` and stopped on its two
listed misses, both on the hold path to ``u_tdr.algorithm[1]``:

.. code-block:: text

   model vs flat: slow: 196 figures, 2 misses
   model vs flat: typ: 196 figures, 0 misses
   model vs flat: fast: 196 figures, 0 misses
   model vs flat: FAIL slow tdr_sel hold: model -0.3957 ns against flat -0.4244 ns (+28.7 ps, limit 20.0 ps, flat path to u_tdr.algorithm[1]$_DFFE_PP0P_/D)
   model vs flat: FAIL slow tdr_update hold: model -0.2820 ns against flat -0.3108 ns (+28.8 ps, limit 20.0 ps, flat path to u_tdr.algorithm[1]$_DFFE_PP0P_/D)

``make workload-reports`` passed its check, and its figures are those of
the record Power and static drop by workload run, section Release 1.1 (full
load 155.444 mW with the memories' counted power, worst drop 13.208 mV on
VSS, 1.10%).

``make chip-top`` placed the new abstract in the chip top, joined every feed
point from TopMetal2 with 55 TopVia2 cuts, routed all 206 nets with 0 router
violations, found 0 DRC markers within 40 um of the block's edge and met
every interface at the slow and fast corners, with the neighbours clocked at
the new reference arrivals (record The block in a chip top, section Release
1.1).

``make abstract-compare`` compared the checkout's abstract with the abstract
that ``make handoff`` writes from a clean checkout of a1b97d4, release 1.0
(its DEF again of sha256 ``f2273a08fa7e79a7``):

.. code-block:: text

   compare_abstract: outline 2590.56 x 1621.62 um, 105 pins against 105 in the reference
   compare_abstract: outline, class and every pin's direction, use and shapes are equal: PASS

Each wall time was taken by the shell around each command. The sign-off's
checks took longer in this stop's runs than in release 1.0's: its DRC took
2,387 s here and 4,210 s in the ``--record`` run, against 1,220 s.

Release 1.0, from a clean checkout of a1b97d4
---------------------------------------------

Release 1.0 was run once in a fresh clone of a1b97d4, with an empty build
folder, at 8 threads. Five commands ran one after another in the same
checkout and build:

==========================  ================  ==========  ==========================================
Command                     Verdict           Wall time   Result
==========================  ================  ==========  ==========================================
``make signoff``            SIGNOFF PASS      68 min      the layout of run 12 byte for byte, every target and check passed
``make handoff``            passed            2.0 min     every view written and read back
``make handoff-model``      error, 1 miss     1.6 min     the listed ``tdr_update`` hold miss at the slow corner
``make workload-reports``   passed            24.6 min    power and drop reports of the three workload runs
``make chip-top``           passed            8.1 min     every interface met at the slow and fast corners
==========================  ================  ==========  ==========================================

``make signoff`` rebuilt the layout from synthesis to the filled GDS. Its DEF
equals run 12's byte for byte (sha256 ``f2273a08fa7e79a7``). The filled GDS
differs from the working tree's in its bytes, and its shapes were not
compared with it in this run; the sign-off's DRC and LVS passed on it. The final
floorplan check and every target script passed. The sign-off ran under the
release bars with nothing pending and ended

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  bench        16 of 16 items passed, 38 s
   PASS  structure    6 of 6 items passed, 48 s
   PASS  placement    3 of 3 items passed, 51 s
   PASS  antenna      1 of 1 items passed, 95 s
   PASS  parasitics   3 of 3 items passed, 138 s
   PASS  electrical   28 of 28 items passed, 139 s
   PASS  crossings    9 of 9 items passed, 139 s
   PASS  slack        60 of 60 items passed, 148 s
   PASS  corners      15 of 15 items passed, 150 s
   PASS  grid         7 of 7 items passed, 155 s
   PASS  equiv        6 of 6 items passed, 156 s
   PASS  coverage     9 of 9 items passed, 160 s
   PASS  macros       7 of 7 items passed, 173 s
   PASS  clocks       24 of 24 items passed, 227 s
   PASS  constrained  26 of 26 items passed, 227 s
   PASS  exceptions   3 of 3 items passed, 228 s
   PASS  sdc          30 of 30 items passed, 228 s
   PASS  gatesim      24 of 24 items passed, 286 s
   PASS  power        4 of 4 items passed, 490 s
   PASS  mutants      2 of 2 items passed, 525 s
   PASS  rtl          7 of 7 items passed, 662 s
   PASS  ir           2 of 2 items passed, 810 s
   PASS  lvs          10 of 10 items passed, 1025 s
   PASS  drc          3 of 3 items passed, 1220 s
   PASS  routing      6 of 6 items passed, 2072 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       2 of 2 items passed, 43 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS harlane_ec: 30 passed; not applicable: lock, frozen, rebuilt, levels

The record check found every figure within 2% of ``runs/signoff.csv``
(slow setup slack 0.449 ns, fast hold slack 0.101 ns, wire 4.42 m,
145.8 mW), so the file was not renewed. The DRC ran the PDK's main rules on
the filled GDS without the density rules, which are the chip's (record
Sign-off of run 12), and without the extra rules, which a release of over
10,000 cells leaves out; the sign-off of run 12 had run both. The lock check
is not applicable in a clone, which has no locked copy beside it. It passed
in the working tree, where the same configuration also ended SIGNOFF PASS
under the release bars on the layout of run 12.

The targets ran ahead of the sign-off, so the clock-skew script found no
per-corner extraction of the layout and read the targets' typical one at
both corners. It gave a least macro lead of 1.114 ns at the slow corner,
against 1.145 ns on the sign-off's slow extraction of run 12. Every other
target figure equals run 12's (``runs/targets.rst``).

``make handoff`` wrote every view and passed its read-back. Each of the nine
constraint files counts its port delays from the register that its corner's
clock file names, and the models, constraint files and clock files equal the
working tree's byte for byte. ``make handoff-model`` wrote
``runs/model_vs_flat.rst``, equal to the committed table, and stopped on its
one listed miss:

.. code-block:: text

   model vs flat: slow: 196 figures, 1 misses
   model vs flat: typ: 196 figures, 0 misses
   model vs flat: fast: 196 figures, 0 misses
   model vs flat: FAIL slow tdr_update hold: model -0.2323 ns against flat -0.2612 ns (+28.9 ps, limit 20.0 ps, flat path to u_tdr.algorithm[1]$_DFFE_PP0P_/D)

``make workload-reports`` gave the figures of run 12's record Power and
static drop by workload run to the last digit (full load 159.618 mW with
the memories' counted power, worst drop 12.927 mV on VSS, 1.08%).

``make chip-top`` placed the abstract in the chip top, joined every feed
point from TopMetal2 with 55 TopVia2 cuts, routed every pin with 0 router
violations, found 0 DRC markers in the 40 um band round the block's edge and
met every interface at the slow and fast corners. Its figures equal those of
run 12's chip-top record but for the resets, whose checks now carry the
block's part of their bound (record Hand-off views, Release 1.0): their
least setup slack fell from 5.133 to 3.098 ns at the slow corner and from
6.415 to 5.552 ns at the fast corner (run 12's views of the working tree
before the fix, build of 01:22 on the day of this record).


Release run, from a clean checkout of 2e8a809
----------------------------------------------

``make signoff`` and then ``make handoff`` were run once in a fresh clone of
2e8a809, with an empty build folder, at 8 threads. ``make signoff`` now holds
the release bars (``signoff run signoff/harlane_ec.toml --release``). It
rebuilt the layout from synthesis to the filled GDS in about a quarter of an hour, and its
DEF equals run 12's byte for byte (sha256 ``f2273a08fa7e79a7``); the final
floorplan check and every target passed, and the sign-off took 62 minutes in
all and ended

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1330 s
         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1295.28, 810.81) in harlane_ec [open: tool: ...]
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       2 of 2 items passed, 43 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL harlane_ec (not signed off): 29 passed; failed: drc; not applicable: lock, frozen, rebuilt, levels

Every check passed but the one open row, the PDK's global TopMetal2 density,
which the release bars count as a failure since nothing may be open there.
The record check found every figure within 2% of ``runs/signoff.csv``: slow
setup slack 0.449 ns, fast hold slack 0.101 ns, wire 4.42 m and 145.8 mW,
as in run 12. The lock check is not applicable in a clone, which has no
locked copy beside it.

``make handoff`` then wrote every view from that layout in under two minutes
and passed its read-back: the abstract and the three timing models equal the
working tree's byte for byte, and the GDS holds the same shapes in another
order, since the fill's threads finish in any order.

Run 9, from a clean checkout of db0c20f
---------------------------------------

``make signoff`` rebuilds every result from a clean checkout: synthesis,
floorplan, placement, clock tree, routing, the ECO stage and the GDS, then
the project's target scripts (``make targets``), then the whole sign-off. It
was run in a fresh clone with an empty build folder, at 8 threads.

First attempts, at 9e318d9
--------------------------

The first attempt built the layout to GDS in under two minutes, and its DEF
equals run 9's byte for byte (SHA-256 f10eea37). It then stopped in the
targets: the power target's build of the bench on the RTL ended in error 1.
That build names the cell models among its libraries but did not wait for
them, and in a clean build folder they were written only later, by the
gate-level bench, whose rule then built the RTL bench again without error.
A second clean checkout at 99a86b5 stopped in the same place, which showed
the cause, and db0c20f makes the RTL bench wait for the cell models.

The second attempt, in the same folder, rebuilt nothing of the layout, passed
every target and ran the sign-off, which ended

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2394 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 28 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for harlane_ec: run once with --record, and commit it
   SIGNOFF FAIL harlane_ec (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, levels

Every other check passed. The record check failed because that checkout
predates 935bec4, which committed ``runs/signoff.csv``. The lock check is not
applicable in a clone that has no copy of the locked limits beside it.

Targets of the rebuilt layout
-----------------------------

The targets of the second attempt ran on the DEF that equals run 9's, so
they are run 9's figures.

=============  ====================================================  =======
Target         Figure                                                Verdict
=============  ====================================================  =======
utilization    53.21% at detailed placement, aspect 1.6006:1         PASS
clock gating   92.55% of 6590 flops behind two gate levels           PASS
hold buffers   1.06% of the standard-cell area                       PASS
clock skew     every unit keeps the macro lead (history 1.069 ns)    PASS
power          idle cells 6.8%, two-port cells 33.9%, SRAM 25.1%     PASS
IR drop        idle 0.12% (VDD), two-port 0.20% (VDD)                PASS
scan shift     8 chains of 817 and 818 flops, no bit wrong           PASS
reset from X   no unknown control output after reset                 PASS
=============  ====================================================  =======

The clock skew there used the typical extraction at both corners, since no
sign-off run had yet read that layout.

From a clean checkout of db0c20f
--------------------------------

A fresh clone of db0c20f, with an empty build folder, ran ``make signoff``
in 58.6 minutes: under two minutes for the layout, whose DEF again equals
run 9's (f10eea37), 20 minutes for the targets, which all passed with the
figures above, and 42 minutes for the sign-off, most of them in the DRC
deck. It ended

.. code-block:: text

   PASS  slack        60 of 60 items passed, 200 s
   PASS  lvs          10 of 10 items passed, 683 s
   PASS  drc          3 of 3 items passed, 2501 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 27 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS harlane_ec: 30 passed; not applicable: lock, frozen, rebuilt, levels

with every other check passed as well. The record check found all 21
figures within 2% of ``runs/signoff.csv``. The lock check is not applicable
in a clone with no copy of the locked limits beside it; in the working
checkout it passes. Metal density was not checked by the DRC deck.
