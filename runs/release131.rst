The layout of releases 1.2.1 and 1.3.1
======================================

Releases 1.2.1 (133.33 MHz) and 1.3.1 (150 MHz) mend two faults of the RTL
and tighten three checks. Release 1.3.1 is run 22: the RTL with
``eco/memory_hold.patch`` and ``eco/bist_abort_event_merge.patch``,
synthesized, placed and routed at 150 MHz in the outline, pins and pin order
of release 1.2. Release 1.2.1 is run 23, run 22 after the clock-power ECO
at 7.5 ns (record Clock power at full load). This record gives what
changed, the layouts that stopped on the way, and the timing of run 22
before its release runs.

What changed
------------

- A refused BIST start after an ``rst_n`` pulse read done, aborted and
  refused (0x40007C at 12 lanes), because only an accepted start cleared
  the aborted bit that ``rst_n`` sets. A decided start now clears it, accepted
  or refused. The mbist run of the bench ends with refusals after ``rst_n``
  pulses, before and after accepted runs, and reads 0x400074.
- A repeat of an overrun event of a port set its pending bit again once the
  sender had taken the first event, while that event's bytes still waited
  on ``cfg_out``, and two events left. An event now counts as in flight from
  its grant until its last byte has been taken, whether the sender holds it
  or its last byte waits on the pins, and a repeat in that time is merged.
  Activation-done events are merged the same way. The registers run of the
  bench ends with the overrun case of 6,000 cycles of ``cfg_out_ready`` low.
  ``make mend-case`` builds the bench on the RTL without the mend and sees
  both cases fail with the rule they break.
- ``scan_en`` is timed in the shift mode as a signal, with its 4.1 ns
  budget; ``tdr_tdo`` counts against the falling edge of ``tck`` with
  12.5 ns for the chip's TAP; the comments on ``cfg_out_ready`` give the
  enable logic's share at each period.
- The port registers of each edge are held within 300 ps of the mean clock
  arrival at every corner, by the flow and by the port-skew target.

The first form of the merge held each event in a register set that
``cfg_out_ready`` enabled. The floorplan puts every register on a path from
a pin into that edge's region, so 37 more registers went into the south
port region, which then held 114.5% of its rows' area, and global
placement stopped (GPL-0301). The merge now reads the sender's state and a
copy of the previous packet's kind and port, taken at each grant, so no
register on ``cfg_out_ready``'s paths was added.

Global route
------------

With the mend and the new constraints, the unchanged flow ended its global
route 2 tracks over at 150 MHz, one track on each of two gcells at the east
corners of the low history memory (712.8 to 720.0 um, at 928.8 and
1065.6 um), and 2 tracks over at 133.33 MHz, at two gcells of the lowest
channel near 1537 um. The frozen RTL at 133.33 MHz, which had routed with no
overflow as run 17, ended 1 track over with the new constraints alone: the
timing-driven placement moves with any change of slack. The router reported
free tracks on every such edge, so each was over only the adjusted capacity.

Tried, each judged at the global route:

============================================  =========================  =====================
Change                                        150 MHz                    133.33 MHz
============================================  =========================  =====================
none                                          2 tracks over              2 tracks over
rounds of the router given as 50              2 (it stopped after 18)    --
routability-driven global placement           2, the same gcells         --
placement density 0.57 in place of 0.60       0                          1
placement density 0.55                        1                          3
Metal5 adjustment 0.10 in place of 0.15       0                          0
============================================  =========================  =====================

Metal5 is the top signal layer; no pin and no via stack above it needs its
reserve, and the change leaves the placement as it was. It went into the
flow. With the port-register buffers and the ``scan_en`` port buffer below,
the 150 MHz layout routed with no overflow on every try, while the
133.33 MHz flow ended 2 tracks over in the lowest channel and then 1 track
over at the high corner of the low history memory. Since a layout that meets
150 MHz meets every check at 133.33 MHz, with the same pins, views and GDS
for both chips, the 150 MHz layout serves both releases, and each grade's
sign-off times it at its own clock. Run 22 then served both
releases until its clock tree, timed at 133.33 MHz, was found to spend more
than release 1.2's listed figure; release 1.2.1 now takes run 23, made from
run 22 by an ECO on its routed database.

Port registers
--------------

The first routed layout with the mend (Metal5 at 0.10) read, at the
sign-off's clock check, its port registers up to 0.408 ns ahead of the mean
at the slow corner (``u_core.freeze[0]`` at 1.993 ns against 2.400 ns), over
the plan's 300 ps. On the ECO stage's extraction the port registers came
0.24 to 0.37 ns ahead on the west edge, 0.12 to 0.21 ns on the east and
0.16 to 0.19 ns on the south, against 0.03 to 0.18 ns on the tree's own
estimates. After the tree the port registers of each leaf now take a
``sg13g2_buf_2`` on their clock pins, one round at a time, until they come
no more than 0.05 ns ahead of the mean at the slow corner on those
estimates (``CLOCK_PORT_AIM``): 28 buffers in run 22. The port-skew target
on run 22, slow and fast corners on the hand-off's extractions and the
typical one on the typical extraction:

======  ==================  ==================  ==================
Corner  West (27)           East (28)           South (19)
======  ==================  ==================  ==================
slow    -0.222 to -0.193    -0.138 to -0.011    -0.126 to -0.082
typ     -0.106 to -0.087    -0.096 to -0.019    -0.057 to -0.027
fast    -0.045 to -0.033    -0.059 to -0.012    -0.018 to -0.002
======  ==================  ==================  ==================

Figures are ns from the mean arrival of the 6,548 registers. The sign-off's
clock check counts every register on a port path (92 for ``clk`` in func),
the BIST collars' ``expected`` registers behind a lane's clock lead too, and
read 0.399 ns at the slow corner (``u_core.g_channel[0]...u_lane.u_sram.u_collar.expected[20]``,
late) against its bar of 500 ps; the 300 ps of the plan is held on the port
registers of each edge alone.

scan_en in shift
----------------

With ``scan_en`` timed in the shift mode the first sign-off failed twice:
the electrical check found ``scan_en`` without a port buffer, since the
flow's port buffering leaves out inputs that the functional constraints
hold, and hold in shift at the fast corner missed by 0.0099 ns from
``scan_en`` to ``u_config.activation_flag[5]``'s scan select. The flow now
puts a ``sg13g2_buf_2`` at the pin by hand before the tree of ``scan_en`` is
built, and the ECO stage repairs hold with ``scan_en``'s case analysis taken
off, to 0.03 ns (``SHIFT_HOLD_MARGIN``), before it reads the functional
constraints again. Run 22 keeps 0.075 ns at that path, and setup in shift
keeps 11.12 ns.

Setup at 150 MHz
----------------

Two layouts before run 22 missed setup at the sign-off's slow corner on
lane update paths, by 0.042 ns (``update_step_size`` to ``word_write``) and
by 0.009 ns (``word_read`` to ``word_updated``): the ECO stage's repair
had met them before the detailed route, and the repaired nets' new wires
cost them afterwards. The ECO stage now repairs setup and hold once more
on the rerouted wires, with the electrical repair. Run 22's sign-off
timing, ``--only slack,clocks,electrical`` in the working build:

==========================  ==========  ==========
Figure                      150 MHz     133.33 MHz
==========================  ==========  ==========
setup, slow corner          +0.026 ns   +0.860 ns
setup, fast corner          +1.503 ns   +2.337 ns
hold, slow corner           +0.216 ns   +0.216 ns
hold, fast corner (func)    +0.084 ns   +0.084 ns
hold in shift, fast corner  +0.075 ns   +0.075 ns
clock-pin slew, typical     117 ps      117 ps
==========================  ==========  ==========

The ECO stage's own last report read -0.054 ns at the slow corner on its
scaled extraction, where the sign-off reads +0.026 ns; the two have differed
by 0.04 to 0.08 ns on these paths in every layout of this record.
