# clocks as the chip's tree delivers them to the block's pins, clk at the grade's period
create_clock -name clk -period $::env(CLK_PERIOD) [get_pins u_harlane_ec/clk]
create_clock -name tck -period 50.0 [get_pins u_harlane_ec/tck]
set_propagated_clock [get_clocks {clk tck}]

# the neighbours' registers, which the chip's tree balances to the block's clock reference,
# read from the hand-off's clock file of the corner
create_clock -name clk_neighbours -period $::env(CLK_PERIOD)
create_clock -name tck_neighbours -period 50.0
set_clock_latency $clk_reference [get_clocks clk_neighbours]
set_clock_latency $tck_reference [get_clocks tck_neighbours]

set_clock_uncertainty -setup 0.225 [get_clocks {clk tck clk_neighbours tck_neighbours}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk tck clk_neighbours tck_neighbours}]

# front end: samples and symbols in; the budget stands at the stub's output, so that
# the top's wire to the block's pin counts against the block
set_input_delay -max 3.4 -clock clk_neighbours [get_pins front_end_*/X]
set_input_delay -min 0.0 -clock clk_neighbours [get_pins front_end_*/X]

# receive equalizer: freeze flags in, residuals out
set_input_delay -max 3.0 -clock clk_neighbours [get_pins equalizer_eq_freeze_*/X]
set_input_delay -min 0.0 -clock clk_neighbours [get_pins equalizer_eq_freeze_*/X]
set_output_delay -max 3.0 -clock clk_neighbours [get_pins equalizer_eq_res_*/A]
set_output_delay -min 0.0 -clock clk_neighbours [get_pins equalizer_eq_res_*/A]

# controller: configuration packets both ways
set_input_delay -max 4.1 -clock clk_neighbours [get_pins {controller_cfg_in_data_*/X controller_cfg_in_valid/X controller_cfg_out_ready/X}]
set_input_delay -min 0.0 -clock clk_neighbours [get_pins {controller_cfg_in_data_*/X controller_cfg_in_valid/X controller_cfg_out_ready/X}]
set_output_delay -max 4.1 -clock clk_neighbours [get_pins {controller_cfg_out_data_*/A controller_cfg_out_valid/A controller_cfg_in_ready/A}]
set_output_delay -min 0.0 -clock clk_neighbours [get_pins {controller_cfg_out_data_*/A controller_cfg_out_valid/A controller_cfg_in_ready/A}]

# test pins: scan with the configuration budget, the test data register half a tck period each way
set_input_delay -max 4.1 -clock clk_neighbours [get_pins controller_scan_in_*/X]
set_input_delay -min 0.0 -clock clk_neighbours [get_pins controller_scan_in_*/X]
set_output_delay -max 4.1 -clock clk_neighbours [get_pins controller_scan_out_*/A]
set_output_delay -min 0.0 -clock clk_neighbours [get_pins controller_scan_out_*/A]
set_input_delay -max 25.0 -clock tck_neighbours [get_pins {controller_tdr_tdi/X controller_tdr_sel/X controller_tdr_capture/X controller_tdr_shift/X controller_tdr_update/X}]
set_input_delay -min 0.0 -clock tck_neighbours [get_pins {controller_tdr_tdi/X controller_tdr_sel/X controller_tdr_capture/X controller_tdr_shift/X controller_tdr_update/X}]
set_output_delay -max 25.0 -clock tck_neighbours [get_pins controller_tdr_tdo/A]
set_output_delay -min 0.0 -clock tck_neighbours [get_pins controller_tdr_tdo/A]

# functional mode: scan and test mode held low
set_case_analysis 0 [get_pins {u_harlane_ec/scan_en u_harlane_ec/test_mode}]

# the resets are asserted asynchronously and released through the block's synchronizers,
# so the chip may drive them from any clock; only their release is bounded, to one period
set_input_delay 0.0 -clock clk_neighbours [get_pins controller_rst_n/X]
set_input_delay 0.0 -clock tck_neighbours [get_pins controller_trst_n/X]
