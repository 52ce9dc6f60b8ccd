include = "signoff/harlane_ec.limits.toml"
name = "harlane_ec-133"
design = "design_133.json"

# the layout that is judged
[vars]
layout = "build/grade133/eco"

# release 1.2.1: the layout of release 1.3.1 (the patched RTL synthesized, placed and routed at
# 150 MHz) after the clock-power ECO at 7.5 ns, timed at 133.33 MHz
[files]
synth = "build/grade150/flow/synth/harlane_ec.v"
def = "$layout/eco.def"
gds = "$layout/harlane_ec.gds"

# the block drops into release 1.2's place in the chip: its ports, pins, pin order and outline
# are those of release 1.2's routed layout (run 18), whose frame the start DEF holds
[frozen]
start = "signoff/release12_frame.def"
keep = ["ports", "pins", "pin_order", "outline"]

# scan flops and chains come in after synthesis; the RTL has the scan ports with scan_out tied low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement"

# the chip feeds each rail at six points, on the north and south ends of the TopMetal1
# spines at a sixth, a half and five sixths of the die width (2590.56 um); each spine is
# two VDD and two VSS straps centred on its tap column, and each point is the centre of
# an inner 14 um strap, so an outline a few microns wider or narrower still puts it on the strap
[power.sources]
VDD = [["TopMetal1", 422.76, 8.0], ["TopMetal1", 1286.28, 8.0], ["TopMetal1", 2149.80, 8.0],
       ["TopMetal1", 422.76, 1613.6], ["TopMetal1", 1286.28, 1613.6], ["TopMetal1", 2149.80, 1613.6]]
VSS = [["TopMetal1", 440.76, 8.0], ["TopMetal1", 1304.28, 8.0], ["TopMetal1", 2167.80, 8.0],
       ["TopMetal1", 440.76, 1613.6], ["TopMetal1", 1304.28, 1613.6], ["TopMetal1", 2167.80, 1613.6]]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The GDS carries its own metal fill on Metal1 to Metal5 and TopMetal1, which DRC and LVS
# read. The PDK's density rules are left out (the default) because they are chip rules: each
# judges one layer's global density over the whole GDS, and TopMetal2 belongs to the chip, so
# on the block alone TM2.c can only fail. The sign-off of run 12 ran them once on the filled
# GDS (record Sign-off of run 12), and every density rule passed but TM2.c. The chip runs them
# with its own TopMetal2 in place.

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD = "7.5" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]
vars = { CLK_PERIOD = "7.5" }

# shift keeps the functional budgets, since the same pins are timed there
[[timing.port]]
name = "fe_*"
modes = ["shift"]
input_ns = [0.0, 3.4]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "eq_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]
driver = "sg13g2_buf_2"
load_ff = 50

# test pins come from the south edge with the configuration budget
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 4.1]
driver = "sg13g2_buf_2"

# the chip's TAP takes tdr_tdo on the falling edge of tck, and its wiring and setup have
# 12.5 ns of the half period before that edge
[[timing.port]]
name = "tdr_tdo"
output_ns = [0.0, 12.5]
driver = "sg13g2_buf_2"
load_ff = 20

# the chip's TAP drives these from the falling edge of tck, half a period before they are taken
[[timing.port]]
name = "tdr_*"
input_ns = [0.0, 25.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"

# clk and tck meet only in the BIST handshake: the request and its acknowledge pass
# two-flop synchronizers, and the words beside them are held while they are up
[[crossing]]
scheme = "synchroniser"
from = ["u_tdr.request", "u_mbist.acknowledge"]
reason = "the BIST request from tck and its acknowledge from clk each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_tdr.algorithm"]
to = ["u_mbist.run_algorithm"]
reason = "the test data register holds the algorithm while its request is up, and the controller loads it once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.result_aborted", "u_mbist.result_refused", "u_mbist.result_fail"]
to = ["u_tdr.aborted", "u_tdr.refused", "u_tdr.fail_map"]
reason = "the controller holds its results while the acknowledge is up, and the test data register loads them once the synchronized acknowledge is seen"

# resets: asserted asynchronously and released through two-stage synchronizers; in shift
# test_mode bypasses them and the tester drives the pins. With scan_en timed in shift, that
# mode's search follows rst_n and trst_n through the bypass to every flop, which its own
# entry takes first
[[crossing]]
scheme = "other"
from = ["rst_n", "trst_n"]
modes = ["shift"]
reason = "in scan test test_mode bypasses both reset synchronizers and the tester drives rst_n and trst_n straight to the flops, changing them only away from their clock's edges (interface specification, section Test mode)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
modes = ["func", "mbist"]
reason = "rst_n is released into the clk domain through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_tck_reset_sync.stage1", "u_tck_reset_sync.stage2"]
modes = ["func", "mbist"]
reason = "trst_n is released into the tck domain through its two-stage synchronizer"

# power over the stretch of the workload run in which all eight ports track
[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# coverage: branches that no input at the ports reaches at 12 lanes. The resets run's test-mode
# phase reaches the reset synchronizers' bypass and, with scan_en high, the coefficient access
# clocked while idle, which release 1.1's configuration leaves out
[[coverage.exclude]]
module = "ec_bist_collar"
text = ["else if (mismatch)"]
reason = "a mismatch needs a macro that returns other data than the march wrote; the bench's macro model is ideal and a run refuses every functional access, so no input reaches it in the bench; the fault tests/faults/stuck_macro_bit.patch plants such a macro, and the mbist run fails on it"

[[coverage.exclude]]
module = "ec_history"
text = ["if (align_group + 5'(LEAD) >= 5'(A_WORDS + 1))"]
reason = "at 12 lanes A_WORDS is 1 and LEAD is 3, so the condition always holds; the other arm serves 14 lanes, where A_WORDS is 4"

[[coverage.exclude]]
module = "ec_history"
text = ["if (int'(a_newest) - int'(align_base) - i == k)"]
reason = "at 12 lanes the port A window is one word (A_DEPTH = 1), read only with a_newest, align_base and i all 0, so the index always matches; it misses at 13 and 14 lanes, whose window is deeper"

[[coverage.exclude]]
module = "ec_history"
text = ["align_offset <= offset_carry ?"]
reason = "at 12 lanes a group spans exactly one history word (STEP = 0), so the offset stays at the pass's start offset of 0 to 11 and never carries; it carries at 13 and 14 lanes"

# the faults patch the frozen RTL, and the copy's patched sources are made again from it
# a macro output stuck high, as the BIST collars see it, must fail the march
[[fault]]
patch = "tests/faults/stuck_macro_bit.patch"
build = "make patched-sources"
fails = "bench:run/test=mbist"

# a port's stopping state cut to one cycle lets a coefficient write land before its
# pass writes back
[[fault]]
patch = "tests/faults/stopping_one_cycle.patch"
build = "make patched-sources"
fails = "bench:run/test=registers"
