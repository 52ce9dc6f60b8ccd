Memory hold ECO (release 1.2)
=============================

Release 1.2 holds the 14 memories idle while ``test_mode`` is high (the
specification, section Memories in test mode). In release 1.1 the macro
gates are opened by ``scan_en`` in shift, so every memory was clocked with
enables and ``BIST_EN`` taken from scan flops, against the datasheet's rule
on ``BIST_EN`` (design review finding C4). The RTL and the flow of release
1.1 stay frozen: ``eco/memory_hold.patch`` gates each memory's ``A_MEN``,
``B_MEN``, ``A_BIST_MEN`` and ``B_BIST_MEN`` with ``~test_mode`` in a copy of
``rtl/`` that make writes into ``build/memhold/source``, and the stage
``eco/memory_hold.tcl`` (``make memhold``) makes the same change on run 17's
routed database. The stage refuses to start unless run 17's ``eco.def`` has
its released sha256 (``4ac62444fdca79b2``); a clean build rebuilds it byte
for byte. The layout has no spare cells, so the ECO places new cells and
routes the touched nets on every layer. Its configuration is
``signoff/harlane_ec_eco.toml``.

The change
----------

The stage finds each memory by its master and each enable by its pin name.
For every enable it makes an ``sg13g2_nor2b_1`` (``u_hold_a_men`` and so on,
in the memory wrapper's name), moves the macro pin onto the gate's output
net, named after the patch's signal (``a_memory_enable`` and so on), and
puts the enable on ``B_N``. Memories whose pin rows face each other across
a channel share a leaf buffer at the middle of their eight gates, the three
leaves of each lane column share a branch buffer at their middle, and a
root buffer at the ``test_mode`` pin drives the two branches and the
history memories' leaf. Repair of slew, capacitance and fanout then runs
with every start cell and net untouchable, with the flow's electrical
margin of 15% in hand and wires split beyond 1000 um; it added one buffer on
the trunk where it passes the west column. Each new cell takes the run of abutting fill cells nearest
its place that is wide enough, the fill under it gives way, and the rest of
each run is filled again. Start cells keep their places and their status.

The cells added, all within 14.0 um of the place aimed at (run 18, the
ECO's stage log and ``scripts/eco_changes.py`` on the two DEFs, which finds
67 cells added and none removed, moved or resized):

.. list-table::
   :header-rows: 1

   * - cells
     - master
     - where
   * - 56 gates, ``u_hold_a_men``, ``u_hold_b_men``, ``u_hold_a_bist_men``, ``u_hold_b_bist_men`` of each memory wrapper
     - ``sg13g2_nor2b_1``
     - in the first rows past the 20 um keep-out band at the macro's pin edge, beside the two macro clock gates: x 1294.6 to 1334.9 um in the west lane column, 2038.1 to 2074.1 um in the east one, 343.2 to 377.3 um at the history memories
   * - ``test_mode_hold_root``
     - ``sg13g2_buf_8``
     - (500.6, 7.6) um, the bottom row under the ``test_mode`` pin
   * - ``test_mode_hold_branch_0`` and ``_1``
     - ``sg13g2_buf_4``
     - (1318.6, 808.9) and (2062.1, 805.1) um, the middle of each lane column
   * - ``max_length27827``
     - ``sg13g2_buf_2``
     - (1319.5, 805.1) um, the repair's split of the trunk beside branch 0
   * - ``test_mode_hold_leaf_0`` to ``_5``
     - ``sg13g2_buf_2``
     - x 1314.7 or 2059.2 um, y 272.2, 805.1 and 1345.7 um: the middle of each lane pair's channel
   * - ``test_mode_hold_leaf_6``
     - ``sg13g2_buf_2``
     - (354.7, 812.7) um, between the two history memories

113 fill cells gave way and 97 were placed in the gaps that were left. The
two reset synchronizers' selects and the pin's antenna diode stay on the
pin's own net, beside the root buffer's input.

The nets: 67 are new (the 56 gated enables, the trunk ``test_mode_hold``,
the two column nets, the seven leaf nets and the repair's net), 47 have new
connections (the 46 enable nets, of which some serve two memories, and
``test_mode``), and 21 keep their connections and had their wires moved by
the detailed route where they crossed the new cells (``_003495_``,
``_015020_``, ``_017002_``, ``net10164``, ``net1138``, ``net14288``,
``net1566``, ``net20523``, ``net2227``, ``net2270``, ``net23806``,
``net4782``, ``net8731``, ``net901`` and seven named nets of the channels,
the history unit and the scheduler). The sign-off's frozen check counts 134
rerouted nets, one fewer than these 135; its goals bound the ECO at 67 cells
added and 134 nets, with no cell removed, resized or moved.

The incremental global route rerouted the touched nets with no overflow: its final
congestion report shows 0 tracks over on every layer. Run 17's database
held one congestion marker (one vertical track over at (417.6, 842.4) um on
two clock nets of the lead branch), left by the first incremental route of
the flow's own ECO stage, which does not check overflow; its detailed route
cleared it. The stage takes that marker off before its own route, so that
an overflow of the ECO, which stops the stage, is told apart from it. The
detailed route found 61 violations in its first pass over the touched nets
and none after the second, and the antenna check finds none.

Paths through the new cells
---------------------------

``scripts/enable_paths.tcl`` times every enable pin of the memories and the
latest ``BIST_EN`` arrival on the router's extraction of each database:

.. list-table::
   :header-rows: 1

   * - at the 56 enable pins
     - run 17 (release 1.1)
     - run 18 (release 1.2)
   * - worst setup slack, slow corner
     - 2.205 ns
     - 2.052 ns
   * - worst hold slack, slow corner
     - 1.250 ns
     - 1.321 ns
   * - worst setup slack, fast corner
     - 5.136 ns
     - 5.076 ns
   * - worst hold slack, fast corner
     - 0.484 ns
     - 0.515 ns
   * - least ``BIST_EN`` margin to the next memory edge, slow corner
     - 2.198 ns
     - 2.191 ns

The worst setup path in run 18 runs from ``u_mbist.bist_enable`` through the
broadcast to ``A_BIST_MEN`` of the memories of channel 2; the worst hold
path at the slow corner from ``u_core.u_history.a_enable_high`` to that
memory's ``A_MEN``. The gate costs the enable paths at most 0.16 ns of
setup, so none needed a larger gate. ``test_mode`` reaches the last of the
56 gates 2.56 ns after its pin at the slow corner. The trunk carries
0.34 pF and the two column nets 0.40 and 0.30 pF.

The first layout of the ECO had a single trunk from a ``sg13g2_buf_4`` at
the pin to all seven leaves, 4.7 mm of wire and 0.92 pF. The router's
extraction found no slew over its limit, but the sign-off's electrical check,
which reads the slow corner with 12% more capacitance, failed in every mode:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 4 pins over; worst test_mode_hold_leaf_4/A 2.741 ns (at most 2.507), test_mode_hold_leaf_5/A 2.734 ns (at most 2.507)

A repair with the flow's 15% margin found nothing to mend on the placement's
estimate, and splitting wires beyond 1000 um added one buffer, after which
``test_mode_hold_leaf_1`` still read 2.685 ns. The tree then got a branch
buffer in each lane column and a ``sg13g2_buf_8`` at the root, and the
electrical check passed in every mode and corner; the worst slew at the
slow corner is now 0.318 ns, at a memory's BIST address pin that the ECO
did not touch.

Sign-off against run 17
-----------------------

The ECO configuration's whole sign-off ran in the working build at 6e9de8f
with ``--record``. Every check passed but the faults check: its copies
of the project patch the frozen RTL, which the ECO's bench does not read,
so neither planted fault reached the bench. The faults now make the patched
sources again in their copy (d959ea1), and the check then passed alone
(``stuck_macro_bit`` caught by the ``mbist`` run, ``stopping_one_cycle`` by
an assertion in the ``registers`` run). Run 17's figures come from its
release run at 58eda72.

.. list-table::
   :header-rows: 1

   * - figure
     - run 18
     - run 17
   * - setup slack, func, slow / fast corner
     - +0.473 / +2.284 ns
     - +0.473 / +2.286 ns
   * - hold slack, func, slow / fast corner
     - +0.233 / +0.082 ns
     - +0.243 / +0.085 ns
   * - placed cells; cell area
     - 59,425; 897,163 um2
     - 59,358; 896,530 um2
   * - wire length
     - 4.487 m
     - 4.476 m
   * - power on the workload run; static drop
     - 141.675 mW; 0.72% (8.67 mV)
     - 141.654 mW; 0.72% (8.66 mV)
   * - port registers' clock skew, slow corner
     - 0.427 ns
     - 0.426 ns
   * - DRC, LVS, antennas, router violations
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - mutants caught (all, control)
     - 28 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - lines and branches covered
     - 100%, 100% (two exclusions fewer)
     - 100%, 100%
   * - clock tree and cells at full load (clock-power script)
     - 9.438 and 60.234 mW
     - 9.430 and 60.214 mW

The worst setup and hold paths are run 17's own. Hold lost 10 ps at the slow
corner and 3 ps at the fast one on the same scan paths of the residual
queue, far from the new cells; the clock nets' extracted capacitance, which
the new wires beside them change, moved the clock reference arrival by 7 to
13 ps (integration notes, section Timing budgets). The mutants drew one
change of the new logic (the gate of a lane memory's ``A_BIST_MEN`` stuck
open), which the resets run's test-mode phase caught.

Not checked: the order of the exit from test mode that the specification
gives (the bench lowers ``scan_en`` after the resets); the gating of the two
history memories through the ports, which no run can see; and the timing
of ``test_mode`` itself, which the constraints hold constant in every mode,
so the separations around its changes rest on the tree's measured 2.56 ns.
