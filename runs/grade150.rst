The 150 MHz grade
=================

The grade is the RTL with the memory hold patch, laid out with ``clk`` at
6.666 ns in the outline, pins and floorplan of release 1.2. Its first look
timed release 1.2's layout at the new period, and three layouts followed
(runs 19 to 21). Run 21 is the grade's layout.

First look
----------

``make first-look`` times run 18, release 1.2's routed layout, at 6.666 ns
with the sign-off's own extraction (its slack check alone) and counts every
failing endpoint by class with ``scripts/slack_classes.py``. Func and mbist
give the same figures. Nothing fails at the fast corner or in hold.

::

    fail setup/func/slow_1p08V_125C: -0.36064 ns (at least 0),
      u_core.g_channel[1].u_channel.stage_error[11]$_DFF_PP0_/Q to
      u_core.g_channel[1].u_channel.g_lane[2].u_lane.update_product[20]$_DFF_PP0_/D;
      427 of 15251 endpoints miss, by 51.52 ns in all

=================================  =========  =======  ==========  ==========
Class, slow corner                 Endpoints  Failing  Worst (ns)  Total (ns)
=================================  =========  =======  ==========  ==========
Lane products and updates          3,383      402      -0.361      -47.91
Adder tree and residual            1,759      12       -0.306      -2.06
Memory read and collar compare     14         12       -0.269      -1.50
Configuration                      1,212      1        -0.057      -0.06
Memory read into the datapath      504        0        +0.605      0
Memory inputs and BIST broadcast   1,990      0        +0.104      0
BIST controller and collars        816        0        +0.738      0
Ports                              116        0        +0.100      0
Other                              5,475      0        +0.047      0
=================================  =========  =======  ==========  ==========

The largest groups are ``word_read`` to ``word_updated`` (148 endpoints,
-0.332 ns), ``update_step_size`` to ``word_write`` (106, -0.331 ns) and
``product_activation_length`` to ``word_updated`` (63, -0.258 ns). The
residual's ``cross_port`` to ``difference`` misses by 0.306 ns, the history
memories' read compares by 0.269 and 0.146 ns. Every memory's read and
input slack and the lead window that they leave are printed with the table;
the window was open at 13 of the 14 memories and 0.033 ns short at channel
2, lane 2, whose read compare missed by 0.154 ns while its BIST read enable
kept 0.121 ns.

Run 19: synthesis at the grade's clock
--------------------------------------

Synthesis at 6.666 ns estimated the clock missed by 0.54 ns (47,348 cells,
area 2,062,818 um2; 46,153 cells and 2,047,854 um2 at 7.5 ns, met by
0.09 ns). The flow is release 1.1's otherwise. The placement, tree and
global route went as the table gives, the global route with no track over
capacity and 54% utilization, so the layout was routed.

The sign-off's timing checks (``--only timing``) failed one endpoint:

::

    fail setup/func/slow_1p08V_125C: -0.059595 ns (at least 0), scan_in[5] to
      u_core.g_channel[0].u_channel.g_lane[0].u_lane.read_word[17]$_DFF_PP0_/SCD;
      1 of 15251 endpoints miss, by 0.0596 ns in all

The path is the first flop of chain 5, about 1.2 mm from its pin: the
input's ``sg13g2_buf_1`` drives 173 fF (0.84 ns, 1.09 ns slew) and eight hold
buffers follow. The ECO stage had timed it better than the sign-off did.

Run 20: the sign-off's corner capacitance in the ECO stage
----------------------------------------------------------

The sign-off times the slow corner with the extraction rules' capacitance
12% up and the fast corner 12% down, while the ECO stage used the rules as
they are. Run 20 scales each corner's extraction in the ECO stage by the same
factors (``ECO_CORNER_CAP``). The stage then saw -0.197 ns before repair and
+0.087 ns after, but the sign-off read the scan path at -0.177 ns, with a
ninth hold buffer on it. Capacitance was not the cause.

Run 21: the port budgets resolved on extracted wires
----------------------------------------------------

A port budget counts from the register that ``at_mean_arrival`` picks when
the constraints are read. The ECO stage read them with the database, before
any extraction, while the sign-off reads them after its parasitics, and its
reference register for ``scan_in[5]``'s clock arrived later (2.609 ns). Run
21 reads the constraints again after each extraction of the ECO stage, so
that repair sees the sign-off's budgets. The sign-off's timing checks then
passed in every mode and corner: setup +0.174 ns, hold +0.093 ns, every
memory's lead window at least 1.20 ns wide. Run 17 and run 18 rebuilt byte
for byte with the changed stage, since both steps are off at 133.33 MHz.

===  ============  ==========  ==========  =========  =========  ========  ===
Run  Stage         Setup slow  Setup fast  Hold slow  Hold fast  Overflow  DRC
===  ============  ==========  ==========  =========  =========  ========  ===
19   clock tree    +0.063      +1.259      +0.187     +0.100     --        --
19   global route  -0.003      +1.589      -0.142     -0.018     0         --
19   ECO           +0.225      +1.438      +0.282     +0.101     0         0
19   sign-off      -0.060      +1.394      +0.225     +0.093     0         0
20   ECO           +0.087      +1.424      +0.212     +0.101     0         0
20   sign-off      -0.177      +1.346      +0.194     +0.091     0         0
21   ECO           +0.125      +1.592      +0.213     +0.101     0         0
21   sign-off      +0.174      +1.578      +0.194     +0.093     0         0
===  ============  ==========  ==========  =========  =========  ========  ===

Runs 20 and 21 keep run 19's route and change only the ECO stage. The
sign-off rows are the timing checks alone (parasitics, electrical, corners,
slack, clocks, constrained, exceptions, sdc), in func; mbist gives the same
setup figures. On run 21 the classes of the first look read:

=================================  ==========  ========================
Class, slow corner                 Run 18      Run 21 (ns)
=================================  ==========  ========================
Lane products and updates          -0.361      +0.185
Adder tree and residual            -0.306      +0.254
Memory read and collar compare     -0.269      +0.185
Configuration                      -0.057      +0.174
Memory inputs and BIST broadcast   +0.104      +0.935
Ports                              +0.100      +0.287
=================================  ==========  ========================

Not checked here: the memory lead of the two runs before run 21 on the
sign-off's extraction, and whether the scaled capacitance of run 20 still
matters once the budgets are resolved on extracted wires (run 21 keeps
both).
