module harlane_ec
  import ec_pkg::*;
#(
  parameter int LANES = 12
) (
  input  logic clk,
  input  logic rst_n,

  // west edge, front end
  input  logic [13:0] fe_rx_sample,
  input  logic [2:0] fe_rx_port,
  input  logic fe_rx_valid,
  input  logic [4:0] fe_tx_symbol,
  input  logic [2:0] fe_tx_port,
  input  logic fe_tx_valid,

  // east edge, receive equalizer
  output logic [15:0] eq_res_data,
  output logic [2:0] eq_res_port,
  output logic eq_res_valid,
  input  logic [7:0] eq_freeze,

  // south edge, configuration packets
  input  logic [7:0] cfg_in_data,
  input  logic cfg_in_valid,
  output logic cfg_in_ready,
  output logic [7:0] cfg_out_data,
  output logic cfg_out_valid,
  input  logic cfg_out_ready,

  // south edge, test data register
  input  logic tck,
  input  logic trst_n,
  input  logic tdr_tdi,
  input  logic tdr_sel,
  input  logic tdr_capture,
  input  logic tdr_shift,
  input  logic tdr_update,
  output logic tdr_tdo,

  // south edge, scan
  input  logic scan_en,
  input  logic test_mode,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  localparam int MACROS = LANES + 2;

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic tck_rst_n;

  ec_reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_n_out   (core_rst_n)
  );

  ec_reset_sync u_tck_reset_sync (
    .clk         (tck),
    .async_rst_n (trst_n),
    .test_mode   (test_mode),
    .rst_n_out   (tck_rst_n)
  );

  // port settings and control between handler and core
  logic [PORTS-1:0][6:0] bulk_delay;
  logic [PORTS-1:0][2:0] step_size;
  logic [PORTS-1:0][6:0] block_length;
  logic [PORTS-1:0][3:0] activation_length;
  logic command_valid;
  logic [2:0] command_port;
  logic [1:0] command_code;
  logic [PORTS-1:0][1:0] port_state;
  logic [PORTS-1:0] activation_done;
  logic [PORTS-1:0] overrun;
  logic coef_valid;
  logic coef_write;
  logic [2:0] coef_port;
  logic [7:0] coef_tap;
  logic [31:0] coef_write_data;
  logic coef_done;
  logic [31:0] coef_read_data;
  logic handler_idle;

  // bist broadcast
  logic bist_busy;
  logic bist_enable;
  logic bist_a_access;
  logic bist_a_write;
  logic bist_b_access;
  logic bist_b_write;
  logic [7:0] bist_address;
  logic bist_data;
  logic [1:0] bist_background;
  logic bist_clear;
  logic [MACROS-1:0] bist_fail;

  // crossing between tck and clk
  logic bist_request;
  logic [1:0] bist_algorithm;
  logic bist_acknowledge;
  logic bist_aborted;
  logic bist_refused;
  logic [MACROS-1:0] bist_fail_map;

  ec_core #(
    .LANES (LANES)
  ) u_core (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .fe_rx_sample      (fe_rx_sample),
    .fe_rx_port        (fe_rx_port),
    .fe_rx_valid       (fe_rx_valid),
    .fe_tx_symbol      (fe_tx_symbol),
    .fe_tx_port        (fe_tx_port),
    .fe_tx_valid       (fe_tx_valid),
    .eq_res_data       (eq_res_data),
    .eq_res_port       (eq_res_port),
    .eq_res_valid      (eq_res_valid),
    .eq_freeze         (eq_freeze),
    .bulk_delay        (bulk_delay),
    .step_size         (step_size),
    .block_length      (block_length),
    .activation_length (activation_length),
    .command_valid     (command_valid),
    .command_port      (command_port),
    .command_code      (command_code),
    .port_state        (port_state),
    .activation_done   (activation_done),
    .overrun           (overrun),
    .coef_valid        (coef_valid),
    .coef_write        (coef_write),
    .coef_port         (coef_port),
    .coef_tap          (coef_tap),
    .coef_write_data   (coef_write_data),
    .coef_done         (coef_done),
    .coef_read_data    (coef_read_data),
    .bist_enable       (bist_enable),
    .bist_a_access     (bist_a_access),
    .bist_a_write      (bist_a_write),
    .bist_b_access     (bist_b_access),
    .bist_b_write      (bist_b_write),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .bist_background   (bist_background),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail)
  );

  ec_cfg_handler u_config (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .cfg_in_data       (cfg_in_data),
    .cfg_in_valid      (cfg_in_valid),
    .cfg_in_ready      (cfg_in_ready),
    .cfg_out_data      (cfg_out_data),
    .cfg_out_valid     (cfg_out_valid),
    .cfg_out_ready     (cfg_out_ready),
    .bulk_delay        (bulk_delay),
    .step_size         (step_size),
    .block_length      (block_length),
    .activation_length (activation_length),
    .command_valid     (command_valid),
    .command_port      (command_port),
    .command_code      (command_code),
    .port_state        (port_state),
    .activation_done   (activation_done),
    .overrun           (overrun),
    .coef_valid        (coef_valid),
    .coef_write        (coef_write),
    .coef_port         (coef_port),
    .coef_tap          (coef_tap),
    .coef_write_data   (coef_write_data),
    .coef_done         (coef_done),
    .coef_read_data    (coef_read_data),
    .bist_busy         (bist_busy),
    .handler_idle      (handler_idle)
  );

  ec_mbist_controller #(
    .MACROS (MACROS)
  ) u_mbist (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .request         (bist_request),
    .algorithm       (bist_algorithm),
    .acknowledge     (bist_acknowledge),
    .result_aborted  (bist_aborted),
    .result_refused  (bist_refused),
    .result_fail     (bist_fail_map),
    .port_state      (port_state),
    .handler_idle    (handler_idle),
    .busy            (bist_busy),
    .bist_enable     (bist_enable),
    .bist_a_access   (bist_a_access),
    .bist_a_write    (bist_a_write),
    .bist_b_access   (bist_b_access),
    .bist_b_write    (bist_b_write),
    .bist_address    (bist_address),
    .bist_data       (bist_data),
    .bist_background (bist_background),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail)
  );

  ec_tdr #(
    .MACROS (MACROS)
  ) u_tdr (
    .tck            (tck),
    .trst_n         (tck_rst_n),
    .tdr_tdi        (tdr_tdi),
    .tdr_sel        (tdr_sel),
    .tdr_capture    (tdr_capture),
    .tdr_shift      (tdr_shift),
    .tdr_update     (tdr_update),
    .tdr_tdo        (tdr_tdo),
    .request        (bist_request),
    .algorithm      (bist_algorithm),
    .acknowledge    (bist_acknowledge),
    .result_aborted (bist_aborted),
    .result_refused (bist_refused),
    .result_fail    (bist_fail_map)
  );

endmodule
