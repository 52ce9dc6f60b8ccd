First whole sign-off
====================

Run 5 (RTL c80bd33) is the first layout of the full design that went through
the whole sign-off: every check, in the func, shift and mbist modes, at the
slow, typical and fast corners. It was run as

.. code-block:: text

   signoff run signoff/harlane_ec.toml --out build/signoff/full

on the ECO stage's DEF and GDS. The layout has a core of 2571.8 x 1606.5 um
in a die of 2591.0 x 1621.6 um (4.20 mm2), 55% of the core taken by cells and
memories, and a detailed route with no violation.

Results
-------

Slack passed in every mode at every corner (60 items):

=======  ===============  ==========  ==========
Mode     Corner           Setup (ns)  Hold (ns)
=======  ===============  ==========  ==========
func     slow 1.08 V      +0.353      +0.325
func     typical 1.20 V   +1.836      +0.188
func     fast 1.32 V      +2.321      +0.109
mbist    slow 1.08 V      +0.353      +0.325
shift    slow 1.08 V      +22.044     +0.325
shift    fast 1.32 V      +23.784     +0.109
=======  ===============  ==========  ==========

The clocks check passed (built tree, clock-pin slew, port registers near the
mean arrival), and so did the constraints, exceptions, crossings, equivalence
with the synthesized netlist and with the RTL (scan held off), gate-level
simulation, placement, macros, grid, antennas, routing, power, LVS, DRC
(50 minutes, the kit's deck with its extra rules) and the goals. The run
took 50 minutes in all and ended

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2980 s
         note: density was not checked
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for harlane_ec: run once with --record, and commit it
   figures: ... die_area_um2=4.2017e+06 core_area_um2=4.1317e+06 cell_area_um2=9.1475e+05
            wire_length_um=3.9259e+06 power_mw=14.237 period_ns=7.5 setup_slack_ns=0.35267 hold_slack_ns=0.10894
   SIGNOFF FAIL harlane_ec (not signed off): 24 passed; failed: coverage, mutants, ir, electrical, record;
         open: bench; not applicable: frozen, rebuilt, levels, faults

These items failed:

.. code-block:: text

   FAIL  electrical   24 of 28 items passed
         fail capacitance/func/slow_1p08V_125C: 2 pins over; worst rebuffer2587/X 330.5 fF (at most 300),
              rebuffer2585/X 317.1 fF (at most 300)
         (the same two pins in shift and mbist)
         fail port_buffers: 13 ports meet logic with no buffer or pad between: cfg_in_data[1], cfg_in_data[2],
              cfg_in_data[4], cfg_in_data[5], cfg_in_data[6] and 8 more
   ERROR ir           1 of 2 items passed
         error drop/VSS: power.sources: ['TopMetal1', 433.34, 8.0] lies on no wire of VSS
   FAIL  mutants      1 of 2 items passed
         fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent, 1 set aside)
   OPEN  bench        14 of 15 items passed
         fail run/test=resets: Assertion failed in ...u_history.u_sram_low.bist_enable_quiet
   ERROR coverage     1 of 2 items passed
         error run: run test=resets of harlane_ec_tb does not pass

Causes and fixes
----------------

The two capacitance misses are repair buffers whose loads the flow's nominal
extraction put just under 300 fF; sign-off reads the slow corner with 12%
more capacitance. The ECO stage now repairs with a margin of 15% on
capacitance and slew.

Thirteen input ports went straight into logic. Detailed placement now puts a
buffer on every switching port, after the scan chains are stitched so that
the scan outputs get one too.

The grid generator had dropped the first VSS strap of every feed spine, so
the VSS feed points of the configuration lay on no wire. The spines' VDD and
VSS pairs now stand 1 um further apart, every spine has both VSS straps, and
the feed points name them.

The bench, coverage and mutant items belong to the RTL and the testbench:
the memory wrapper's BIST_EN check was mended in the RTL after this run, and
the mutant score is the bench's.

The record check had no figures to compare with yet; the next whole run
writes them with ``--record``.

Not checked
-----------

The memory macros are black boxes to DRC and LVS, and metal density was not
checked. The crossings check does not search the shift mode, and equivalence
compares the scan outputs not at all and the rest only with ``scan_en`` low.
