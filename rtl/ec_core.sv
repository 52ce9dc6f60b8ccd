module ec_core
  import ec_pkg::*;
#(
  parameter int LANES = 12
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // west edge
  input  logic [SAMPLE_BITS-1:0] fe_rx_sample,
  input  logic [2:0] fe_rx_port,
  input  logic fe_rx_valid,
  input  logic [SYMBOL_BITS-1:0] fe_tx_symbol,
  input  logic [2:0] fe_tx_port,
  input  logic fe_tx_valid,

  // east edge
  output logic [RESIDUAL_BITS-1:0] eq_res_data,
  output logic [2:0] eq_res_port,
  output logic eq_res_valid,
  input  logic [PORTS-1:0] eq_freeze,

  // port settings and state
  input  logic [PORTS-1:0][6:0] bulk_delay,
  input  logic [PORTS-1:0][2:0] step_size,
  input  logic [PORTS-1:0][6:0] block_length,
  input  logic [PORTS-1:0][3:0] activation_length,
  input  logic command_valid,
  input  logic [2:0] command_port,
  input  logic [1:0] command_code,
  output logic [PORTS-1:0][1:0] port_state,
  output logic [PORTS-1:0] activation_done,
  output logic [PORTS-1:0] overrun,

  // coefficient access
  input  logic coef_valid,
  input  logic coef_write,
  input  logic [2:0] coef_port,
  input  logic [7:0] coef_tap,
  input  logic [WORD_BITS-1:0] coef_write_data,
  output logic coef_done,
  output logic [WORD_BITS-1:0] coef_read_data,

  // bist broadcast
  input  logic bist_enable,
  input  logic bist_a_access,
  input  logic bist_a_write,
  input  logic bist_b_access,
  input  logic bist_b_write,
  input  logic [MEM_ADDR_BITS-1:0] bist_address,
  input  logic bist_data,
  input  logic [1:0] bist_background,
  input  logic bist_clear,
  output logic [LANES+1:0] bist_fail
);

  localparam int GROUPS = taps_per_lane(LANES);
  localparam int CHANNEL_LANES = 4;
  localparam int CHANNELS = (LANES + CHANNEL_LANES - 1) / CHANNEL_LANES;
  localparam int LANE_BITS = 4;
  localparam int PRODUCT_BITS = 25;
  localparam int SUM_BITS = PRODUCT_BITS + 2;

  // west edge registers
  logic rx_valid;
  logic [2:0] rx_port;
  logic [SAMPLE_BITS-1:0] rx_sample;
  logic tx_valid;
  logic [2:0] tx_port;
  logic [SYMBOL_BITS-1:0] tx_symbol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
      rx_port <= '0;
      rx_sample <= '0;
      tx_valid <= 1'b0;
      tx_port <= '0;
      tx_symbol <= '0;
    end else begin
      rx_valid <= fe_rx_valid;
      rx_port <= fe_rx_port;
      rx_sample <= fe_rx_sample;
      tx_valid <= fe_tx_valid;
      tx_port <= fe_tx_port;
      tx_symbol <= fe_tx_symbol;
    end
  end

  // east edge freeze register
  logic [PORTS-1:0] freeze;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      freeze <= '0;
    else
      freeze <= eq_freeze;
  end

  // slot counter, free running from the end of reset
  logic [4:0] slot_cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      slot_cycle <= '0;
    else if (slot_cycle == 5'(GROUPS))
      slot_cycle <= '0;
    else
      slot_cycle <= slot_cycle + 5'd1;
  end

  // unit gates
  logic active;
  logic coefficient_busy;
  logic residual_busy;
  logic bist_on;
  logic control_clk;
  logic history_clk;
  logic east_clk;
  logic [CHANNELS-1:0] channel_clk;

  assign bist_on = bist_enable | bist_clear;

  ec_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (active | command_valid | coefficient_busy),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  ec_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (active | bist_on),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  ec_clock_gate u_east_gate (
    .clk         (clk),
    .enable      (active | rx_valid | residual_busy),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel_gate
    ec_clock_gate u_channel_gate (
      .clk         (clk),
      .enable      (active | coefficient_busy | bist_on),
      .test_enable (scan_en),
      .gated_clk   (channel_clk[c])
    );
  end

  // port control
  logic sample_counted;
  logic [7:0] sample_tag;
  logic [1:0] sample_phase;
  logic [4:0] sample_word;
  logic [3:0] sample_field;
  logic first_valid;
  logic [2:0] first_port;
  logic symbol_write;
  logic [4:0] symbol_word;
  logic [3:0] symbol_field;
  logic start_valid;
  logic [2:0] start_port;
  logic start_correlate;
  logic start_load;
  logic start_track;
  logic start_freeze;
  logic retire_valid;
  logic [2:0] retire_port;
  logic retire_load;
  logic [PORTS-1:0] in_flight;
  logic [PORTS-1:0] counting;
  logic [PORTS-1:0] resumed;
  logic [PORTS-1:0] correlated;
  logic [PORTS-1:0] loaded;
  logic [PORTS-1:0] block_last;
  logic [PORTS-1:0] cancel;

  ec_port_control u_port_control (
    .clk               (control_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .command_valid     (command_valid),
    .command_port      (command_port),
    .command_code      (command_code),
    .bulk_delay        (bulk_delay),
    .block_length      (block_length),
    .activation_length (activation_length),
    .symbol_valid      (tx_valid),
    .symbol_port       (tx_port),
    .sample_valid      (rx_valid),
    .sample_port       (rx_port),
    .sample_counted    (sample_counted),
    .sample_tag        (sample_tag),
    .sample_phase      (sample_phase),
    .sample_word       (sample_word),
    .sample_field      (sample_field),
    .first_valid       (first_valid),
    .first_port        (first_port),
    .symbol_write      (symbol_write),
    .symbol_word       (symbol_word),
    .symbol_field      (symbol_field),
    .start_valid       (start_valid),
    .start_port        (start_port),
    .start_correlate   (start_correlate),
    .start_load        (start_load),
    .start_track       (start_track),
    .start_freeze      (start_freeze),
    .retire_valid      (retire_valid),
    .retire_port       (retire_port),
    .retire_load       (retire_load),
    .in_flight         (in_flight),
    .counting          (counting),
    .resumed           (resumed),
    .correlated        (correlated),
    .loaded            (loaded),
    .block_last        (block_last),
    .cancel            (cancel),
    .port_state        (port_state),
    .activation_done   (activation_done),
    .active            (active)
  );

  // coefficient access
  logic coefficient_pending;
  logic coefficient_write_request;
  logic [LANE_BITS-1:0] coefficient_lane_request;
  logic [MEM_ADDR_BITS-1:0] coefficient_address;
  logic [WORD_BITS-1:0] coefficient_data;
  logic coefficient_issue;
  logic [CHANNELS-1:0][WORD_BITS-1:0] coefficient_words;

  ec_coef_access #(
    .LANES     (LANES),
    .CHANNELS  (CHANNELS),
    .LANE_BITS (LANE_BITS)
  ) u_coef_access (
    .clk             (control_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .coef_valid      (coef_valid),
    .coef_write      (coef_write),
    .coef_port       (coef_port),
    .coef_tap        (coef_tap),
    .coef_write_data (coef_write_data),
    .coef_done       (coef_done),
    .coef_read_data  (coef_read_data),
    .pending         (coefficient_pending),
    .busy            (coefficient_busy),
    .request_write   (coefficient_write_request),
    .request_lane    (coefficient_lane_request),
    .request_address (coefficient_address),
    .request_data    (coefficient_data),
    .issue           (coefficient_issue),
    .channel_words   (coefficient_words)
  );

  // pass scheduler
  logic join_valid;
  logic [2:0] join_port;
  logic [RESIDUAL_BITS-1:0] join_error;
  logic join_freeze;
  logic [7:0] join_tag;
  logic [1:0] join_phase;
  logic [4:0] join_word;
  logic [3:0] join_offset;
  logic history_start;
  logic [2:0] history_port;
  logic [4:0] history_word;
  logic [3:0] history_offset;
  logic group_valid;
  logic group_first;
  logic group_last;
  logic lane_read;
  logic lane_write;
  logic lane_clear;
  logic lane_spare;
  logic lane_write_last;
  logic [MEM_ADDR_BITS-1:0] lane_read_address;
  logic [MEM_ADDR_BITS-1:0] lane_write_address;
  logic coefficient_read;
  logic coefficient_write;
  logic [LANE_BITS-1:0] coefficient_lane;
  logic [RESIDUAL_BITS-1:0] pass_error;
  logic pass_estimate;
  logic pass_update;
  logic pass_correlate;
  logic pass_load;
  logic [3:0] pass_activation_length;
  logic [2:0] pass_step_size;
  logic pass_block_end;
  logic [2:0] pass_port;
  logic [7:0] pass_tag;

  ec_scheduler #(
    .LANES     (LANES),
    .LANE_BITS (LANE_BITS)
  ) u_scheduler (
    .clk                       (control_clk),
    .rst_n                     (rst_n),
    .scan_en                   (scan_en),
    .slot_cycle                (slot_cycle),
    .join_valid                (join_valid),
    .join_port                 (join_port),
    .join_error                (join_error),
    .join_freeze               (join_freeze),
    .join_tag                  (join_tag),
    .join_phase                (join_phase),
    .join_word                 (join_word),
    .join_offset               (join_offset),
    .counting                  (counting),
    .cancel                    (cancel),
    .resumed                   (resumed),
    .correlated                (correlated),
    .loaded                    (loaded),
    .block_last                (block_last),
    .activation_length         (activation_length),
    .step_size                 (step_size),
    .start_valid               (start_valid),
    .start_port                (start_port),
    .start_correlate           (start_correlate),
    .start_load                (start_load),
    .start_track               (start_track),
    .start_freeze              (start_freeze),
    .retire_valid              (retire_valid),
    .retire_port               (retire_port),
    .retire_load               (retire_load),
    .in_flight                 (in_flight),
    .coefficient_pending       (coefficient_pending),
    .coefficient_write_request (coefficient_write_request),
    .coefficient_lane_request  (coefficient_lane_request),
    .coefficient_address       (coefficient_address),
    .coefficient_issue         (coefficient_issue),
    .history_start             (history_start),
    .history_port              (history_port),
    .history_word              (history_word),
    .history_offset            (history_offset),
    .group_valid               (group_valid),
    .group_first               (group_first),
    .group_last                (group_last),
    .lane_read                 (lane_read),
    .lane_write                (lane_write),
    .lane_clear                (lane_clear),
    .lane_spare                (lane_spare),
    .lane_write_last           (lane_write_last),
    .lane_read_address         (lane_read_address),
    .lane_write_address        (lane_write_address),
    .coefficient_read          (coefficient_read),
    .coefficient_write         (coefficient_write),
    .coefficient_lane          (coefficient_lane),
    .pass_error                (pass_error),
    .pass_estimate             (pass_estimate),
    .pass_update               (pass_update),
    .pass_correlate            (pass_correlate),
    .pass_load                 (pass_load),
    .pass_activation_length    (pass_activation_length),
    .pass_step_size            (pass_step_size),
    .pass_block_end            (pass_block_end),
    .pass_port                 (pass_port),
    .pass_tag                  (pass_tag)
  );

  // transmit history and window aligner
  logic window_valid;
  logic [(LANES+2)*SYMBOL_BITS-1:0] window;

  ec_history #(
    .LANES (LANES)
  ) u_history (
    .clk             (history_clk),
    .check_clk       (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .symbol_write    (symbol_write),
    .symbol_port     (tx_port),
    .symbol_word     (symbol_word),
    .symbol_field    (symbol_field),
    .symbol_code     (tx_symbol),
    .start           (history_start),
    .start_port      (history_port),
    .start_word      (history_word),
    .start_offset    (history_offset),
    .window_valid    (window_valid),
    .window          (window),
    .bist_enable     (bist_enable),
    .bist_a_access   (bist_a_access),
    .bist_a_write    (bist_a_write),
    .bist_b_access   (bist_b_access),
    .bist_b_write    (bist_b_write),
    .bist_address    (bist_address),
    .bist_data       (bist_data),
    .bist_background (bist_background),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[LANES+1:LANES])
  );

  // lane channels
  logic [CHANNELS-1:0][SUM_BITS-1:0] channel_sums;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    localparam int FIRST_LANE = c * CHANNEL_LANES;
    localparam int WIDTH = (LANES - FIRST_LANE < CHANNEL_LANES) ? LANES - FIRST_LANE : CHANNEL_LANES;

    ec_channel #(
      .LANES        (LANES),
      .FIRST_LANE   (FIRST_LANE),
      .WIDTH        (WIDTH),
      .PRODUCT_BITS (PRODUCT_BITS),
      .SUM_BITS     (SUM_BITS),
      .LANE_BITS    (LANE_BITS)
    ) u_channel (
      .clk                    (channel_clk[c]),
      .check_clk              (clk),
      .rst_n                  (rst_n),
      .scan_en                (scan_en),
      .slot_start             (slot_cycle == '0),
      .group_first            (group_first),
      .group_last             (group_last),
      .lane_read              (lane_read),
      .lane_write             (lane_write),
      .lane_clear             (lane_clear),
      .lane_spare             (lane_spare),
      .lane_write_last        (lane_write_last),
      .lane_read_address      (lane_read_address),
      .lane_write_address     (lane_write_address),
      .coefficient_read       (coefficient_read),
      .coefficient_write      (coefficient_write),
      .coefficient_lane       (coefficient_lane),
      .coefficient_data       (coefficient_data),
      .pass_error             (pass_error),
      .pass_estimate          (pass_estimate),
      .pass_update            (pass_update),
      .pass_correlate         (pass_correlate),
      .pass_load              (pass_load),
      .pass_activation_length (pass_activation_length),
      .pass_step_size         (pass_step_size),
      .pass_block_end         (pass_block_end),
      .window_valid           (window_valid),
      .window                 (window[FIRST_LANE*SYMBOL_BITS +: (WIDTH+2)*SYMBOL_BITS]),
      .channel_sum            (channel_sums[c]),
      .coefficient_word       (coefficient_words[c]),
      .bist_enable            (bist_enable),
      .bist_a_access          (bist_a_access),
      .bist_a_write           (bist_a_write),
      .bist_b_access          (bist_b_access),
      .bist_b_write           (bist_b_write),
      .bist_address           (bist_address),
      .bist_data              (bist_data),
      .bist_background        (bist_background),
      .bist_clear             (bist_clear),
      .bist_fail              (bist_fail[FIRST_LANE +: WIDTH])
    );
  end

  // tree root and accumulator
  logic estimate_valid;
  logic [2:0] estimate_port;
  logic [7:0] estimate_tag;
  logic [RESIDUAL_BITS-1:0] estimate_value;

  ec_estimate #(
    .CHANNELS (CHANNELS),
    .SUM_BITS (SUM_BITS)
  ) u_estimate (
    .clk            (east_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .group_valid    (group_valid),
    .group_first    (group_first),
    .group_last     (group_last),
    .pass_estimate  (pass_estimate),
    .pass_port      (pass_port),
    .pass_tag       (pass_tag),
    .channel_sums   (channel_sums),
    .estimate_valid (estimate_valid),
    .estimate_port  (estimate_port),
    .estimate_tag   (estimate_tag),
    .estimate_value (estimate_value)
  );

  // residual path and estimate queues
  ec_residual u_residual (
    .clk            (east_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .sample_valid   (rx_valid),
    .sample_port    (rx_port),
    .sample_data    (rx_sample),
    .sample_counted (sample_counted),
    .sample_tag     (sample_tag),
    .sample_phase   (sample_phase),
    .sample_word    (sample_word),
    .sample_field   (sample_field),
    .freeze         (freeze),
    .first_valid    (first_valid),
    .first_port     (first_port),
    .counting       (counting),
    .bulk_delay     (bulk_delay),
    .estimate_valid (estimate_valid),
    .estimate_port  (estimate_port),
    .estimate_tag   (estimate_tag),
    .estimate_value (estimate_value),
    .eq_res_data    (eq_res_data),
    .eq_res_port    (eq_res_port),
    .eq_res_valid   (eq_res_valid),
    .join_valid     (join_valid),
    .join_port      (join_port),
    .join_error     (join_error),
    .join_freeze    (join_freeze),
    .join_tag       (join_tag),
    .join_phase     (join_phase),
    .join_word      (join_word),
    .join_offset    (join_offset),
    .overrun        (overrun),
    .busy           (residual_busy)
  );

endmodule
