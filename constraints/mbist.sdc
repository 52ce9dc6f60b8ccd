# the clk period comes from the mode, 7.5 ns at 133.33 MHz and 6.666 ns at 150 MHz
if {![info exists ::env(CLK_PERIOD)]} {
    error "constraints: CLK_PERIOD does not give the clk period"
}
set clk_period $::env(CLK_PERIOD)
set tck_period 50.0

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# mode
# the BIST controller drives the memories from its registers on the functional clock,
# so timing differs from func only in register state, which analysis does not see
# memory test: scan muxes select functional data
set_case_analysis 0 [get_ports scan_en]
# memory test: resets come through their synchronizers
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports {cfg_in_ready cfg_out_data* cfg_out_valid}]

# budgets count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set tck_outside [at_mean_arrival tck]

# clk: front end, west edge
set fe_inputs [get_ports {fe_rx_sample* fe_rx_port* fe_rx_valid fe_tx_symbol* fe_tx_port* fe_tx_valid}]
set_input_delay {*}$clk_outside -max 3.4 $fe_inputs
set_input_delay {*}$clk_outside -min 0.0 $fe_inputs

# clk: receive equalizer, east edge
set eq_inputs [get_ports eq_freeze*]
set eq_outputs [get_ports {eq_res_data* eq_res_port* eq_res_valid}]
set_input_delay {*}$clk_outside -max 3.0 $eq_inputs
set_input_delay {*}$clk_outside -min 0.0 $eq_inputs
set_output_delay {*}$clk_outside -max 3.0 $eq_outputs
set_output_delay {*}$clk_outside -min 0.0 $eq_outputs

# clk: configuration packets, south edge
# cfg_out_ready is not registered at its pin: it drives the load enable of the
# cfg_out registers directly, so the enable logic has the period less its 4.1 ns:
# 3.4 ns at 133.33 MHz and 2.566 ns at 150 MHz
set cfg_inputs [get_ports {cfg_in_data* cfg_in_valid cfg_out_ready}]
set cfg_outputs [get_ports {cfg_in_ready cfg_out_data* cfg_out_valid}]
set_input_delay {*}$clk_outside -max 4.1 $cfg_inputs
set_input_delay {*}$clk_outside -min 0.0 $cfg_inputs
set_output_delay {*}$clk_outside -max 4.1 $cfg_outputs
set_output_delay {*}$clk_outside -min 0.0 $cfg_outputs

# clk: scan pins, south edge
# scan pins take the configuration budget in every mode
set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$clk_outside -max 4.1 $scan_inputs
set_input_delay {*}$clk_outside -min 0.0 $scan_inputs
set_output_delay {*}$clk_outside -max 4.1 $scan_outputs
set_output_delay {*}$clk_outside -min 0.0 $scan_outputs

# tck: test data register, south edge
# the chip's TAP drives its outputs from the falling edge of tck, half a period ahead of the
# rising edge that takes them here. It takes tdr_tdo on the falling edge after the rising edge
# that launched it, and its wiring and setup have 12.5 ns of that half period, against the fall
set tdr_inputs [get_ports {tdr_tdi tdr_sel tdr_capture tdr_shift tdr_update}]
set tdr_outputs [get_ports tdr_tdo]
set_input_delay {*}$tck_outside -max [expr {$tck_period / 2}] $tdr_inputs
set_input_delay {*}$tck_outside -min 0.0 $tdr_inputs
set_output_delay {*}$tck_outside -clock_fall -max [expr {$tck_period / 4}] $tdr_outputs
set_output_delay {*}$tck_outside -clock_fall -min 0.0 $tdr_outputs

# resets
# rst_n is asserted and released asynchronously into its synchronizer: bound the
# wire to one clk period and take out hold, which has no meaning for it
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_false_path -hold -from [get_ports rst_n]
# trst_n is asynchronous to tck in the same way, bounded to half a tck period
set_max_delay -ignore_clock_latency -from [get_ports trst_n] [expr {$tck_period / 2}]
set_false_path -hold -from [get_ports trst_n]

# clk and tck crossings
# the BIST request, algorithm and status pass through two-flop synchronizers with held data;
# one clk period keeps the held bits ahead of the synchronized strobe, and hold is meaningless here
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] $clk_period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] $clk_period
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
