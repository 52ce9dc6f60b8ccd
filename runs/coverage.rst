Code coverage of the bench
==========================

The sign-off coverage check runs every bench run on the RTL at
``LANES = 12`` and counts lines and branches. At 4cd4696 it passed its 90%
bars but left 18 branches unreached. Eleven of them are now reached by tests,
six are excluded in the sign-off configuration, each with its reason, and one
dead case was taken out of the RTL. No coverage pragma was used.

A twelfth bench run, ``saturation``, resumes two ports with every
coefficient word at a limit of ``h`` (port 6 also with clipping samples).
Estimates and residuals reach both 16-bit limits, and block ends drive
coefficient sums past both 20-bit limits. The model clamps 877 tap updates
at the upper limit and 990 at the lower one in this run, and none in any
other run. Both ports are then taken down and six words of each are read
exactly. The activation run now holds ``cfg_out_ready`` low over port 1's
load, so a register read reaches the reply state while the activation-done
event occupies ``cfg_out``. The ``mbist`` run gained starts that ``trst_n``
withdraws one, two or three ``clk`` edges after the request is first seen,
one that the controller could accept and two that it refuses because port 6
activates.

The items that no test reaches cannot be reached from the ports at 12 lanes.

.. list-table::
   :header-rows: 1

   * - item
     - outcome
     - by or because
   * - ``ec_bist_collar.sv:36`` column background
     - removed
     - the controller sends only the solid and checkerboard backgrounds, so the case was dead and was taken out of the RTL (6a11427)
   * - ``ec_bist_collar.sv:84`` mismatch
     - excluded
     - needs a macro that returns other data than the march wrote; the sign-off fault ``stuck_macro_bit`` plants one, and the mbist run fails on it
   * - ``ec_cfg_handler.sv:324`` reply not granted
     - test
     - activation, event held on ``cfg_out`` ahead of a register read
   * - ``ec_coef_access.sv:91`` idle without a request
     - excluded
     - the unit's clock runs in IDLE only with ``coef_valid``, or in scan shift
   * - ``ec_estimate.sv:140`` and ``142`` estimate saturation
     - test
     - saturation
   * - ``ec_history.sv:351`` newest port A word
     - excluded
     - the condition always holds at 12 lanes, the other arm serves 14 lanes
   * - ``ec_history.sv:366`` port A window index
     - excluded
     - a one-word window always matches at 12 lanes
   * - ``ec_history.sv:405`` offset carry
     - excluded
     - the offset never moves at 12 lanes (``STEP = 0``)
   * - ``ec_lane.sv:154`` and ``156`` correlation saturation
     - test
     - registers, correlate passes of an activation at ``A = 14`` (see below)
   * - ``ec_lane.sv:222`` and ``224`` coefficient saturation
     - test
     - saturation
   * - ``ec_mbist_controller.sv:110`` request gone while deciding
     - test
     - mbist, start withdrawn after one edge
   * - ``ec_mbist_controller.sv:115`` request gone while refusing
     - test
     - mbist, refused start withdrawn three edges after the request is seen, then a start that must pass
   * - ``ec_reset_sync.sv:22`` ``test_mode`` bypass
     - excluded
     - ``test_mode`` is low outside scan, and no committed simulation raises it
   * - ``ec_residual.sv:258`` and ``260`` residual saturation
     - test
     - saturation

.. list-table::
   :header-rows: 1

   * - figure
     - 4cd4696
     - dddb50d
     - 11f2399
     - 5f13ef9
   * - lines
     - 98.3% (1,217 of 1,238)
     - 100% (1,223 of 1,223)
     - 100% (1,225 of 1,225)
     - 100% (1,225 of 1,225)
   * - branches
     - 96.5% (495 of 513)
     - 100% (500 of 500)
     - 99.8% (502 of 503)
     - 100% (503 of 503)
   * - excluded points
     - 0
     - 13
     - 12
     - 12
   * - bench runs
     - 11
     - 12, 16.4 s of simulation
     - 12
     - 12, 20.6 s of simulation

The coverage items of the sign-off runs read:

.. code-block:: text

   4cd4696  lines     98.304 % (at least 90), 1217 of 1238 covered
            branches  96.491 % (at least 90), 495 of 513 covered
   dddb50d  lines     100 % (at least 90), 1223 of 1223 covered
            branches  100 % (at least 90), 500 of 500 covered
   11f2399  lines     100 % (at least 90), 1225 of 1225 covered
            branches  99.801 % (at least 90), 502 of 503 covered; not rtl/ec_mbist_controller.sv:115 (cond_else)
   5f13ef9  lines     100 % (at least 90), 1225 of 1225 covered
            branches  100 % (at least 90), 503 of 503 covered

The branch that 11f2399 left unreached is the refuse state of the BIST
controller with the request already withdrawn. The controller confirms a
request for one more edge before it decides (490b741), and at 11f2399 the
refused start that ``trst_n`` withdraws two edges after the request is seen
did not reach that state. The mbist run now also withdraws a refused start
three edges on, which reaches it.

The correlation clamps are reached in correlate passes. While a port
activates its residual is the sample, so a pass adds at most
8,192 x 31 = 253,952 to a sum, and a clamp needs at least 8,457 correlate
passes, which only an activation at ``A`` of 14 or more runs. The registers
run activates port 0 at ``B = 3`` and ``A = 14`` and sends symbols of level
+31 and -31 in turn, each with a full-scale sample of the other sign (-8,192
and +8,191). Every correlate pass then adds about 253,900 to each tap, with a
negative sign where ``B + k`` is even and a positive sign elsewhere. After
8,600 correlate passes the run reads taps 0 to 11 and 228 to 239 of the
activating port exactly: ``0x80000000`` on odd taps and ``0x7fffffff`` on
even ones. The port sends a symbol every 44 cycles, above 775 kBd, to keep the
activation to about 390,000 cycles (1.5 million at 172 cycles). At this rate
each pass starts before the port's next sample joins the queue, and the run
passes with no overrun event, so no error is dropped and no estimate is late.
The registers run grew from 417,730 to 823,429 cycles and takes about 10 s of
the bench's 20.6 s.

The new checks were seen to fail on bad inputs. With the upper correlation
clamp moved to ``0x7ffffffe``, or the lower one to ``0x80000001``, in a copy
of the tree, the registers run fails on 12 of the 24 reads. The saturation
run fails
with either coefficient limit moved by one (the exact reads differ), with
the estimate's upper limit or the residual's lower limit moved by one (the
residuals differ), and the generator refuses the case when the words are
zero. The mbist run fails when the controller stays in its refuse state, since
the next MATS+ start then reads as refused.

A start of algorithm 3 that ``trst_n`` withdraws two ``clk`` edges after the
request is seen was not refused but ran. ``trst_n`` clears the test data
register's algorithm field with the request, and the controller took the
algorithm as 0. A trial of the mbist steps showed it, as a down command at
cycle 20,090 drew error 4 where an acknowledge was expected. The controller
now decides only once the request is seen at the capture edge (490b741), and
the mbist run carries that start.

At 5f13ef9 all twelve runs pass in Verilator and in four states on the
simulator. Not checked here: the gate-level runs of the enlarged bench and
any run at 13 or 14 lanes.
