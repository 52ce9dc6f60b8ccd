Design review
=============

The plan was reviewed from the requirements and the plan alone before design
work, its clocking section once more when the clock tree was designed again
for power, and the changed plan of release 1.2 for the memories in scan
test. Each finding below comes with a failing case. The specification has been
corrected for every finding except R11, which records why it stands. The last
column names the test or run that covers the finding; the status of each is
given in the README's table of open items.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Macro input hold. The slow-corner hold of 0.85 to 1.02 ns against a register clock-to-output of 0.31 ns leaves up to -0.5 ns of hold slack on about 800 macro inputs with a clock lead of 0.3 to 0.6 ns, and the fast corner misses too.
     - serious
     - Macro clock pins lead their lane's registers by at least 0.9 ns at the slow corner; hold is repaired at both corners and the rest counts against the 10% hold-buffer cap.
     - Routed timing, hold at slow and fast on every macro input; the hold-buffer area script.
   * - R2
     - Symbol read before it is written. With a bulk delay of 2 and symbol and sample of a port in the last cycle of an 8-port burst, a pass reads the newest word before the symbol is written, and tap 0 uses a symbol 384 periods old.
     - serious
     - Bulk delay is 3 to 127. A symbol is written in the first cycle in which port A is free and port B does not read its word, so within three cycles.
     - Bench run ``burst`` (bulk delay 3, symbol and sample in one cycle, every residual exact); assertion in the history unit that no pass reads a word whose symbol still waits.
   * - R3
     - Coefficient read meets a write-back. A configuration read of a tracking port in a spare cycle lands on port B while port A writes back the same word.
     - serious
     - Passes run on a slot grid whose cycle 0 is free on both ports and serves configuration. The plan wrote back exactly one slot after the read; the write-back change below keeps cycle 0 free with a shorter hold. A port never takes two adjacent slots.
     - Assertion ``collision_free`` on every macro; bench run ``coef_access`` (reads of tracking ports under full load).
   * - R4
     - Functional traffic during BIST. An activation or coefficient write accepted during a march run is lost or loads BIST patterns; a pass ending as BIST_EN falls breaks the datasheet's one-cycle rule.
     - serious
     - State commands and coefficient accesses are refused during a run; a run starts only with every port down and the handler idle; every enable is low one cycle either side of a BIST_EN change.
     - Bench run ``bist_traffic`` (refusals checked); assertion ``bist_enable_quiet`` on every macro.
   * - R5
     - Activation reads unwritten history. With a bulk delay of 20 and 2,048 activation symbols, tap 239 takes 259 terms from words never written since activation, so results depend on the power-up or BIST contents.
     - serious
     - Estimates are zero while down or activating; the first pass clears the port's words; correlation starts once ``B + 242`` symbols have been written.
     - Bench runs ``activation`` and ``bist_traffic`` (activation straight after BIST); gate simulation from random and all-ones starts.
   * - R6
     - Misframing after ``rst_n`` alone. A reset two bytes into a coefficient write leaves the controller sending the rest, which the block takes as a new header.
     - serious
     - Header bytes carry bit 7, which no payload byte has; after reset the block drops bytes up to a header and sends reset done first.
     - Bench runs ``resets`` (reset in mid-packet both ways, then a request in the first cycle after reset) and ``registers`` (framing recovery).
   * - R7
     - BIST handshake after ``rst_n`` alone. A reset during a run leaves the register showing busy or an old pass, and a start held across the reset can fire again.
     - serious
     - A request and acknowledge handshake whose clock side never acts on a request raised before a reset; the status shows a cut run as aborted.
     - Bench run ``resets`` (reset during a run, then status; ``trst_n`` during a run).
   * - R8
     - No room for 13 or 14 lanes. The 12-lane floorplan has no seventh row, so a change of LANES after trial synthesis forces a late rework.
     - serious
     - The north part of the west strip is kept for a facing macro pair with its own channel.
     - Floorplan script placing 12 to 14 lanes from LANES; the floorplan check in CI.
   * - R9
     - Estimate queue without identity. After leaving the down state the first two samples find no estimate and raise a false overrun; after a real overrun a late estimate is taken by the next sample.
     - minor
     - The queue is loaded with two zero estimates when counting starts; entries carry their sample number; late estimates are discarded.
     - Bench runs ``activation`` (no overrun event) and ``overrun`` (residuals checked against the model).
   * - R10
     - Floorplan slack of about 1%. With 0.54 mm² of cells the core is 2388 x 1492 um and 220 um channels no longer fit.
     - minor
     - The channel height is derived from the frozen outline as ``(H - 6 x 136.97 - 40) / 3`` with a minimum of 160 um.
     - Outline derivation in the specification at RTL freeze; the floorplan check.
   * - R11
     - The cell ceiling in the sign-off limits (60,000) is twice the 30,000 estimate, so a 90,000-cell synthesis would pass the size check.
     - minor
     - None. The 30,000 figure is an estimate and the ceiling guards against runaway synthesis. Size is held to the estimate by choosing LANES at the first synthesis and reporting the count.
     - Cell count of the first synthesis in the run records and the README.
   * - R12
     - No room to route past the history macros. A 740 um west strip leaves a 37 um corridor beside the 703 um macros, about 93 tracks, against some 100 wires to each of the north and south channels.
     - serious
     - History macros flush with the west core edge and a corridor of at least 75 um free of macros; the BIST broadcast kept narrow by collars.
     - Global route of the first full pass, with the overflow map of the west strip.
   * - R13
     - TopMetal1 slit rule. One spine strap of about 30 um, or one widened at a via landing, breaks the rule on TopMetal1 shapes wider than 30 um.
     - minor
     - Two straps of about 14 um under each feed tap.
     - DRC in the first full sign-off run.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - Empty slots overflow the pass queue. With a strictly first-come-first-served queue and the adjacency rule, eight ports at a 179-cycle period in bursts of varying order leave slots empty, until a port rejoins while its entry still waits and an error and an estimate are lost.
     - serious
     - When the oldest waiting port ran in the previous slot, the slot goes to the oldest other waiting port; a slot stays empty only when no other port waits.
     - Bench run ``burst`` (179-cycle bursts in varying order, no overrun, exact residuals).
   * - S2
     - ``cfg_out`` handshake with ``cfg_out_ready`` registered at its pin. The block reacts to ready one cycle late, so a byte is either taken twice or withdrawn before it is taken, and a controller that raises ready one cycle after valid hangs.
     - serious
     - ``cfg_out_ready`` drives the load enable of the ``cfg_out`` registers directly, the one exception to registering at the pin; about 3 ns remain after the 4.1 ns input delay.
     - Bench run ``registers`` (ready held low, toggled, and raised one cycle after valid).
   * - S3
     - Freeze during activation. Freeze held over the first pass blocks the clear, over half the correlation halves the coefficients, over the load pass leaves zero coefficients.
     - serious
     - Clear and load passes ignore freeze; a frozen correlate pass neither accumulates nor counts; a frozen track pass neither accumulates nor counts toward the block.
     - Bench run ``activation`` (freeze during correlation, during the load pass and during tracking).
   * - S4
     - A pass in flight when a port goes down overwrites an accepted coefficient write, because its write-back lands one slot after the write.
     - serious
     - A down command puts the port into a stopping state until its started pass has written back and a waiting entry is cancelled; coefficient writes, parameter changes, activation and BIST start are refused until the port is down.
     - Bench run ``registers``: a coefficient write queued right behind a down command, at 42 offsets from a sample that starts the clear pass. A write that meets the stopping port must get error 3 and the words must then read as the clear pass wrote them; an acknowledged write must read back as written. At 5f13ef9, 29 of the 42 writes meet the stopping state. With the stopping state cut to one cycle (fault ``stopping_one_cycle``) the run fails on assertion ``coefficient_write_idle`` in the scheduler, and with assertions off on its own checks, since all 42 writes are acknowledged and tap 239 then reads the clear pass's zero. Bench run ``coef_access`` (a down command just after a sample, the state read at once).
   * - S5
     - A BIST run cut by ``rst_n`` with ``tck`` stopped reads busy forever, because the test data register never sees the clock domain's reset state.
     - serious
     - The clock side answers a request raised before the reset as aborted, with a flag that ``rst_n`` sets and only the next accepted start clears; the answer is taken with the result fields.
     - Bench run ``resets`` (reset during a run with ``tck`` stopped, then status).

Write-back change
-----------------

The first synthesis held each updated word for a whole slot before its
write-back, which took about 5,800 flops, more than half of all flops. The
write-back was moved to the end of the lane's update pipeline (``D`` cycles
after the read) and reviewed in the same way before it was built.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - W1
     - The rule was first written for 12 lanes. At 13 lanes group 14 of a pass would be written in cycle 0 of the next slot, against a coefficient write there, and at 14 lanes two groups would be written in one cycle.
     - minor
     - The write cycle is given in terms of ``G``, and ``D`` must be less than ``G``.
     - Lint at 12, 13 and 14 lanes. The eight model-case runs of the bench pass at 12 lanes and, with the instance's LANES set to 13 or 14 in a copy of the bench, at 13 and 14 lanes too (the TDR runs there expect a 14-bit fail map and were not judged). Assertions ``single_write`` and ``cycle_zero_write`` on every channel: port A writes at most once a cycle and never in cycle 0 except for configuration.
   * - W2
     - A coefficient read in cycle 0 loads the read-data register while the previous pass's last groups are still in flight, so stalling the pipeline for the skipped cycle would write one port's word into another's or return the wrong tap.
     - minor
     - The read and update stages advance in cycle 0, and one spare word register a lane absorbs the skipped cycle on the write side.
     - Bench run ``coef_access``; assertion ``collision_free``.
   * - W3
     - The adjacency rule's stated reason (a read meeting its own write-back) no longer holds, since a write-back now follows its read by ``D`` cycles.
     - minor
     - The rule is kept with its true reason: each port has at most one pass in progress, which the stopping state relies on.
     - Bench runs ``burst`` and ``coef_access``.

Clock tree for power
--------------------

The clocking section was written again for release 1.1 (strip taps, macro
gates at their pins, lead stages only where needed, an inverter tree with
relaxed leaves) and reviewed from the requirements and the plan alone. The
reviewer's findings follow, with what was done about each.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - Every branch is balanced against the latest one, and the macro clock pins are sinks like any other, so a tree tool pads each memory branch up to its registers' delay. The lead falls to zero, and hold at a macro's data and mask pins then needs 0.76 ns of extra delay on about 900 pins.
     - serious
     - The plan now says that the macro gates are held off the clock while the register tree is built and join it afterwards, so no memory branch is balanced. The flow did so already.
     - The clock-skew target's lead of every memory on the extracted layout; the hold-buffer target.
   * - C2
     - The slew figures do not follow from a factor of 0.7 between typical and slow slews (167 ps is 150 / 0.9), and a 180 ps limit at the slow corner fails at the typical one if the factor is 0.9.
     - moderate
     - The plan now gives the factor as measured on the placed tree (0.66 to 0.73, from two pairs of worst clock-pin slews) and the corner at which the sign-off holds 150 ps (typical). 180 ps at the slow corner is then under 132 ps at the typical one.
     - Sign-off check ``clocks`` (clock-pin slew at the typical corner).
   * - C3
     - Lengthening the register branches eats the south-edge output budget: 7.5 - 0.225 - 4.1 ns must cover the insertion delay, the clock-to-output and the wire.
     - moderate
     - None needed: the sign-off counts port budgets from the mean clock arrival at the registers, so insertion delay common to all registers does not enter them. The plan now says so, and that port registers must stay within 300 ps of that mean; the flow delays the port registers' leaves after the tree to keep them there.
     - Sign-off check ``slack`` (port paths); the port-skew target holds the port registers of each edge within 300 ps of the mean at the slow, typical and fast corners; the sign-off's check ``clocks`` holds every register on a port path to its own bar of 500 ps, not to 300 ps.
   * - C4
     - The macro gates are opened by ``scan_en`` in shift, so every macro is clocked while its enables, addresses and ``BIST_EN`` shift through arbitrary values, without the cycle of enables held low that the datasheet asks before ``BIST_EN`` changes.
     - moderate
     - Release 1.2's memory hold ECO gates the four enables of each memory with ``test_mode``, so no memory is accessed while it is high (specification, section Test).
     - Scan shift check, which fails on release 1.1's netlist with 30,398 memory accesses over one run, 14,649 of them in one chain load of 818 edges, and must pass on the ECO's netlist; the four-state reset simulation's exit check; the sign-off of the ECO's configuration.
   * - C5
     - The history gate is placed in two ways: at the west strip's tap (the mean place of the strip's sinks, pulled south by the configuration and BIST units) and between its memories' clock pins.
     - minor
     - The plan now says that the history gate stands between its memories' clock pins and is fed ungated from the west strip's tap, as the flow does.
     - Clock tree stage log (the history's lead and added stages); the clock-skew target.
   * - C6
     - One port-register unit gate serves registers on both strips, so its gated branch would cross the lane array, and the floorplan counts input registers as port registers while the clocking section says they run free.
     - minor
     - The plan's list of unit gates was wrong: the RTL has no port-register gate. The list now follows the RTL (three channel gates, history, the west strip's control units, the east strip), and the port registers that run free hang on their strip's tap.
     - Clock tree stage log (loads of each tap); the clock-gating target.
   * - C7
     - The list of what runs free is incomplete: the pass sequencer, port state and activation sequencer belong to no listed unit, the slot counter can never stop, and the BIST collars have no stated gate.
     - minor
     - The plan now lists every unit gate and what runs free, with the flop counts of the netlist (467 free, 24 behind one level, 92.55% behind two). The sequencers are the west strip's control units.
     - Clock-gating target.
   * - C8
     - The adder tree's root and accumulators stand behind the east strip's gate, which must open for every sample, so the claim that the tree clocks stop at their unit gates in idle is false for them.
     - minor
     - None in this release: the RTL is frozen, and the idle target is measured on the idle workload's activity, in which that gate opens only for the samples that arrive.
     - Power target (idle share).
   * - C9
     - Small faults in the text: "the two smallest buffers" against the larger buffers of the trunk, feeds and chains; a root buffer "at the foot of the gap", where the gap has no rows; no value for the ``tck`` crossing bound.
     - minor
     - The plan now names the cells of each part of the tree and places the root in the first rows above the lowest macros. The crossing bound is given with its reason in the constraints.
     - Sign-off checks ``sdc`` and ``crossings``.

The reviewer could not check, from the two documents alone, hold into the
memories at the fast corner, an upper bound on the lead, idle power, the gate
levels by flop count, the branch delays that the history chain needs, and the
slews on the feeds. Each is measured on the layout: routed timing at both
corners, the power and clock-gating targets, and the clock tree stage log.

Memories in scan test
---------------------

Release 1.2 changes the plan for the memory hold ECO. The changed plan was
reviewed from the requirements and the changed plan alone, by working
concrete cases through it: functional mode, memory BIST from the TAP, scan
shift and capture, each mode change, a reset in each mode, and the new paths
at the slow and fast corners.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - T1
     - The exit steps never lower ``scan_en``. The last unload ends with both test pins high, and once the resets are released every ``clk`` edge shifts the chains with the gates passing scan data to the enables, as in release 1.1. The same happens if ``scan_en`` rises before ``test_mode`` at entry, and the mode table has no row for ``test_mode`` 0 with ``scan_en`` 1.
     - serious
     - ``scan_en`` must be low whenever ``test_mode`` is low, and the exit starts by lowering it after the last unload. The row is added as not allowed, with its outcome. ``scan_en`` is not gated inside the block, because that would change the scan enable of every scan flop, which the ECO does not do.
     - None; a rule for the chip's test flow.
   * - T2
     - The entry rules require the block idle, yet say that the edge before ``test_mode`` rises may still read or write. An enable raised for that edge sees ``MEN`` fall at an untimed moment, inside the memory's setup and hold window (about 0.46 and 0.38 ns at the slow corner), so the access is undefined.
     - moderate
     - Every statement that the last edge may access is removed. ``test_mode`` rises only after the block has been idle for at least one ``clk`` edge, with idle defined by what the chip observes: every ``STATE`` reads 0, no packet or response is in flight and busy reads 0.
     - None; a rule for the chip's test flow. The bench's resets run enters test mode with the block idle.
   * - T3
     - The separations are counted in edges or given as "before", but the ``test_mode`` tree is untimed. If a synchronizer select has not yet seen ``test_mode`` fall when ``rst_n`` rises, the core is released directly at 133 MHz and its flops can leave reset on different edges.
     - moderate
     - The interface gives a minimum separation in nanoseconds between each change of ``test_mode`` and the changes of ``scan_en`` and the resets around it. The plan gives the tree's measured delay, and the two synchronizer selects stay on the pin's own net, beside the root buffer's input.
     - ``scripts/enable_paths.tcl`` on the ECO's database (the tree's delay). The separation itself: none; a rule for the chip's test flow.
   * - T4
     - ``rst_n`` during a BIST run drops ``BIST_EN`` and ``BIST_MEN`` together, against the one-cycle guard. In functional mode ``rst_n`` in mid-pass cuts ``MEN`` or ``WEN`` near a memory edge, while the interface promises that a resume uses the words as they stand.
     - moderate
     - Stated as an exception of release 1.1 that release 1.2 keeps. The word accessed at the cut edge is undefined, and in a BIST run ``BIST_EN`` falls without the guard. The chip asserts ``rst_n`` with the block idle where it needs the contents.
     - None; a rule for the chip's use of ``rst_n``.
   * - T5
     - The macro's Liberty has no arc on ``BIST_EN``, so sign-off never checks that ``BIST_EN`` launched at register edge ``e`` reaches every memory before that memory's edge ``e + 1``, about 6 ns for a broadcast of some 2.4 mm. The guard is stated in cycles without saying whose edges.
     - moderate
     - The guard is stated at the memory's own clock edges. The latest ``BIST_EN`` arrival at each of the 28 pins is reported against the next edge of that memory's clock at the slow corner, and the plan gives the least margin of both releases. The constraints are not changed.
     - ``scripts/enable_paths.tcl`` on run 17's and the ECO's databases; assertion ``bist_enable_quiet`` on every memory, at register edges.
   * - T6
     - The memory outputs in test mode are said both to hold the last read word and to hold no value that can be relied on. The datasheet gives no output for No Operation, and the flops that capture the outputs, up to 896 bits, are not named.
     - moderate
     - Stated once: the kit's model holds each output at its port's last read word and the bench checks it, but scan test cannot rely on it. ATPG treats both outputs of every memory as X in capture and masks the lane read-data registers, the history read registers and the collars' fail flags. Logic whose only loads are memory inputs cannot be observed by scan.
     - Bench run ``resets``, test-mode phase (each lane returns the word it read last before entry). The masking: none; a rule for the chip's test flow.
   * - T7
     - The exit rests on "every register of both domains is reset", but the input registers run free and some datapath registers have no reset, so after a scan load they hold arbitrary values. "The first edges have no access" gives no count.
     - moderate
     - The plan states the narrower property: under ``rst_n`` and ``trst_n`` every source of ``MEN``, ``BIST_MEN``, ``BIST_EN`` and the memory clock-gate enables is 0 whatever the registers without reset hold.
     - Four-state reset simulation, exit from test mode with every register without reset at X and every memory's enables and BIST enables required to be 0 from the reset on; bench run ``resets``, test-mode phase (every word written before entry unchanged after the exit).
   * - T8
     - The interface says that the ports behave in test mode as in release 1.1, which neither document describes, for example whether the two dropped cycles after ``rst_n`` still apply when reset is direct.
     - moderate
     - The interface states what each port does in test mode: direct resets with no synchronizer cycles, which outputs are meaningful, and that the echo canceller and BIST cannot be used.
     - Bench run ``resets``, test-mode phase (configuration reads and writes, two BIST runs and an activation in test mode).
   * - T9
     - The plan gives no figures for the gate's delay, which is estimated at about 0.3 ns rising and 0.2 ns falling on each enable path at the slow corner. The setup check is set by the memory's own lead (about 0.98 to 1.15 ns), not by the "at least 0.9 ns" given, and no slack is given for these 56 paths before or after the change.
     - minor
     - The plan gives the worst setup and hold slack at the 56 enable pins at both corners in both releases, and the least memory lead after the ECO. No gate needed the larger size.
     - ``scripts/enable_paths.tcl`` on run 17's and the ECO's databases; the ECO configuration's sign-off.
   * - T10
     - One input buffer drives seven leaves over about 4.7 mm of wire, some 0.7 to 0.95 pF, and with the two synchronizer selects moved onto it would drive 9 loads, above the fanout limit of 8.
     - minor
     - A root ``sg13g2_buf_8`` at the pin drives a branch ``sg13g2_buf_4`` in each lane column and the history memories' leaf; the branches drive the other six leaf ``sg13g2_buf_2``, one for each facing pair of memories, each driving the eight gates of its pair. The plan gives the nets' capacitance. The selects stay on the pin's net. A first tree with one trunk to all seven leaves failed the sign-off's slew limit at the far leaves.
     - ECO stage log (seven leaves of eight gates); ``scripts/enable_paths.tcl`` (no slew, capacitance or fanout violation on the routed tree); the ECO configuration's sign-off.
   * - T11
     - No capture clock rate, nothing on at-speed capture and no constraint mode for capture, while ``rst_n`` and ``trst_n`` act directly in test mode and can change next to a clock edge.
     - minor
     - Capture runs at the shift rate. The block has no at-speed capture and no constraint mode for capture. In test mode each reset changes only while its clock is stopped or midway between two edges.
     - None; a rule for the chip's test flow.
   * - T12
     - No reason is given for asserting ``trst_n`` at the exit, although the test data register is on no chain.
     - minor
     - ``trst_n`` clears the ``tck``-side registers of the BIST handshake and the test data register, whose ``clk``-side partners were loaded with scan data, so no BIST request or stale result survives the test.
     - Bench run ``resets``, test-mode phase (the test data register reads idle after the exit).
   * - T13
     - "No BIST run may be in progress" misses a start that is pending, and the plan names one ``BIST_EN`` where the macro has ``A_BIST_EN`` and ``B_BIST_EN``.
     - minor
     - The rule reads "busy reads 0", and the plan says that both ``BIST_EN`` pins are driven together.
     - None; wording.

The cases found correct were these:

* Functional mode and memory BIST, where each gate's output equals its enable.
* Shift, where the four enables are 0 and the operation tables give No
  Operation, so any ``BIST_EN`` change meets the guard.
* Capture, including memory clock pulses where the scan load opens a gate.
* The memory contents through shift and capture.
* Exit step 1, where ``BIST_EN`` changes at the reset with ``test_mode`` still
  high and so is guarded.
* Exit step 2, where a gate whose enable is 0 holds its output at 0 without a
  glitch whatever ``test_mode`` does.
* Entry while in reset, and ``rst_n`` or ``trst_n`` during shift or capture.
* ``trst_n`` alone during a BIST run.
* Hold on the enable paths at the fast corner.
* The counts of 56 gates and seven leaves of eight loads.

Speed grade of 150 MHz
----------------------

Release 1.3 adds the 150 MHz grade. The plan's review of the grade before
any layout found G1 to G5. The changed plan, with the grade's timing plan
derived from the first look and the grade's layout, was then reviewed from
the requirements and the changed plan alone, by working concrete cases
through it: each mode at both corners, the port paths, the memory paths and
lead windows, the crossings, the residual path, scan shift and power.
Findings S1 to S10 are that review's.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - G1
     - The budget named no limiting path. Release 1.2's worst setup path (+0.473 ns) is at -0.361 ns at 6.666 ns, and the lead window of a memory could be empty where its input side is as tight as the BIST broadcast of run 9.
     - serious
     - The first look times run 18 at 6.666 ns in func and mbist at both corners and tables every failing endpoint by class, and the grade's plan is built from it. Each memory's lead window is given on the sign-off's extraction of the grade's layout, and none is empty.
     - ``make first-look`` (at 9b9d440); the grade's sign-off; the record The 150 MHz grade.
   * - G2
     - The read budget is spent by the collar compare in the cycle of ``DOUT``, not by wire: about -0.08 ns at a lead of 1.0 ns.
     - moderate
     - The read budget is clock-to-output plus compare, and each memory's least lead for the read is its lead less its read slack on the sign-off's extraction (0.84 to 1.23 ns in the grade). No compare is moved.
     - The grade's sign-off (14 collar compares at +0.185 ns or more); the clock-skew target.
   * - G3
     - "About 4 ns less the lead" overstated the memories' input setup; the worst enable pin leaves 1.218 ns at 6.666 ns.
     - minor
     - The plan quotes 1.218 ns and 1.357 ns for release 1.2's layout, names the BIST read enable (0.104 ns) as the real cap there, and gives the grade's input caps over every input pin.
     - ``make enable-paths`` on the grade's layout; the grade's sign-off.
   * - G4
     - ``func.sdc`` and ``mbist.sdc`` set 7.5 ns as a literal, so the grade's sign-off would time ``clk`` at 7.5 ns.
     - minor
     - The constraints take the period from the mode's ``CLK_PERIOD`` and fail without it; the ``rst_n`` and ``clk``/``tck`` bounds follow it.
     - The grade's sign-off (sdc and timing checks at 6.666 ns); releases 1.1 and 1.2 give 7.5 ns and run 17 and run 18 rebuild byte for byte.
   * - G5
     - Release 1.1's power goals cannot hold at 150 MHz.
     - minor
     - They do not apply to the grade; its power is given beside release 1.2's and scaled by 150/133.33.
     - The clock-power target of the grade.
   * - S1
     - The requirements define full load at 775 kBd, while the grade's runs are at 872 kBd. A full load at 872 kBd lowers the idle and two-port ratios if the other runs stayed at 775 kBd, and scaling by 150/133.33 overstates leakage and the memories' power at a fixed rate.
     - serious
     - Every workload of the grade, full load, idle and two ports, runs on the 172-cycle grid at 6.666 ns, so each ratio compares runs of equal activity per cycle. The plan adds a bound for a 775 kBd full load at 150 MHz from release 1.2's figures, and the scaled figures are marked as a scale of the whole, not a model.
     - The power, clock-power and drop targets of the grade; the plan's section Power and drop.
   * - S2
     - No drop margin is shown with the grid and feed points frozen, and the drop limit is shared with the chip.
     - moderate
     - The plan gives release 1.2's and the grade's drop per rail at full load with the memories' counted power, against the 1.6% that the block holds of the 2%.
     - The workload reports and the ir-drop target of the grade; the sign-off's ir check.
   * - S3
     - The rule "the read side keeps about L - 1.0 ns" does not hold: in run 18 at 6.666 ns 12 of 14 compares failed at a least lead of 1.024 ns, and the rule leaves out the derate on the unshared clock branches.
     - moderate
     - The rule is withdrawn. Each memory's least lead for the read is taken from the sign-off's timing of the layout itself, and the guard is the sign-off's setup check of the collar compares and read registers.
     - The grade's sign-off; the clock-skew target.
   * - S4
     - The window's sign was stated the wrong way round (a later memory clock was said to help the read), its cap named only the enable pins and the ``BIST_EN`` guard, and hold was left out.
     - moderate
     - A larger lead helps the read and costs every input's setup; the cap is the least setup slack over every input pin, and the least hold slack at any memory input (0.146 ns at the fast corner) bounds a fall of the lead.
     - The grade's sign-off, setup and hold at every memory input pin.
   * - S5
     - The grade's own timing by class was not given, nor shift and mbist.
     - moderate
     - The plan gives the worst slacks by class of the grade's layout in func at both corners, with mbist and shift.
     - The grade's sign-off; ``scripts/slack_classes.py`` on its tables.
   * - S6
     - The memories' minimum cycle and pulse widths at 6.666 ns are not shown.
     - moderate
     - The sign-off's pulse-width and minimum-period checks cover the 28 memory clock pins in every mode and corner, and pass.
     - The grade's sign-off (slack check).
   * - S7
     - The grade's flow does not place the 56 test-mode gates by their pins or build release 1.2's ``test_mode`` tree, and gives no slew, capacitance or fanout figures for it.
     - moderate
     - The gates come from synthesis of the patched RTL and the flow's repair buffers the net; the sign-off's electrical checks cover them, and the enable paths are reported.
     - The grade's sign-off (electrical); ``make enable-paths``; the four-state reset simulation and the scan shift target on the grade's netlist.
   * - S8
     - The first look's classes summed to 9,794 of 15,269 endpoints.
     - minor
     - The table lists the remaining class, the channel pipeline, port control, history window and scheduler (5,475 endpoints, +0.047 ns). The script puts every endpoint in one class.
     - ``make first-look`` (at 9b9d440).
   * - S9
     - Figures given in kBd and ns change at the grade: the overrun rate, the residual's delay in ns, and the chip's clock.
     - minor
     - The plan, the interface specification and the integration notes give both grades' figures (overrun above 872 kBd, residual 26.7 ns, ``clk`` at 150 MHz for this grade).
     - None; wording.
   * - S10
     - The synchronizers lose 0.834 ns of resolution time with no MTBF given, "every path loses 0.834 ns" is not true of ``tck`` and shift, and the gating and hold-buffer targets were not re-measured.
     - minor
     - The plan says what the synchronizers keep and that no MTBF is given for either grade, since the kit gives no resolution data, and limits the loss to ``clk`` paths of func and mbist. The two targets are measured on the grade's netlist.
     - The clock-gating and hold-buffer targets of the grade. The MTBF stays open.

The cases found correct were these:

* The period and uncertainty, and the unchanged shift and ``tck`` periods.
* Every port budget inside the block (3.266, 3.666 and 2.566 ns) and the
  worst port path and port hold.
* The symbol rate of 872 kBd, eight passes of 21 cycles in 172, and the
  residual's four cycles (26.7 ns).
* The clock-to-output with its derate, and the window table's sums.
* The failing counts of the first look and the read classes (504 and 14).
* The ``clk``/``tck`` crossings and ``trst_n``.
* The clock-gating share of 92.55%.
