module ec_channel
  import ec_pkg::*;
#(
  parameter int LANES = 12,
  parameter int FIRST_LANE = 0,
  parameter int WIDTH = 4,
  parameter int PRODUCT_BITS = 25,
  parameter int SUM_BITS = 27,
  parameter int LANE_BITS = 4
) (
  input  logic clk,
  input  logic check_clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic slot_start,

  // command stream, one cycle ahead of the channel entry
  input  logic group_first,
  input  logic group_last,
  input  logic lane_read,
  input  logic lane_write,
  input  logic lane_clear,
  input  logic lane_spare,
  input  logic lane_write_last,
  input  logic [MEM_ADDR_BITS-1:0] lane_read_address,
  input  logic [MEM_ADDR_BITS-1:0] lane_write_address,
  input  logic coefficient_read,
  input  logic coefficient_write,
  input  logic [LANE_BITS-1:0] coefficient_lane,
  input  logic [WORD_BITS-1:0] coefficient_data,

  // pass constants, taken with the first group
  input  logic [RESIDUAL_BITS-1:0] pass_error,
  input  logic pass_estimate,
  input  logic pass_update,
  input  logic pass_correlate,
  input  logic pass_load,
  input  logic [3:0] pass_activation_length,
  input  logic [2:0] pass_step_size,
  input  logic pass_block_end,

  // aligned symbols from the history
  input  logic window_valid,
  input  logic [(WIDTH+2)*SYMBOL_BITS-1:0] window,

  output logic signed [SUM_BITS-1:0] channel_sum,
  output logic [WORD_BITS-1:0] coefficient_word,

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
  output logic [WIDTH-1:0] bist_fail
);

  localparam int GROUPS = taps_per_lane(LANES);
  localparam int LAST_TAPS = TAPS - LANES * (GROUPS - 1);

  // channel entry
  logic entry_read;
  logic entry_write;
  logic entry_clear;
  logic entry_spare;
  logic entry_write_last;
  logic entry_first;
  logic entry_last;
  logic entry_coefficient_read;
  logic entry_coefficient_write;
  logic [LANE_BITS-1:0] entry_lane;
  logic [MEM_ADDR_BITS-1:0] entry_read_address;
  logic [MEM_ADDR_BITS-1:0] entry_write_address;
  logic [WORD_BITS-1:0] entry_data;
  logic [RESIDUAL_BITS-1:0] entry_error;
  logic entry_estimate;
  logic entry_update;
  logic entry_correlate;
  logic entry_load;
  logic [3:0] entry_activation_length;
  logic [2:0] entry_step_size;
  logic entry_block_end;

  // flags along the lane pipeline
  logic pin_read;
  logic pin_first;
  logic pin_last;
  logic pin_coefficient;
  logic pin_write;
  logic wait_read;
  logic wait_first;
  logic wait_last;
  logic wait_coefficient;
  logic stage_read;
  logic stage_first;
  logic stage_last;
  logic stage_coefficient;
  logic product_valid;
  logic product_update;
  logic product_first;

  // per-pass constants of each stage
  logic [RESIDUAL_BITS-1:0] stage_error;
  logic stage_estimate;
  logic stage_update;
  logic product_correlate;
  logic product_load;
  logic [3:0] product_activation_length;
  logic update_block_end;
  logic [2:0] update_step_size;

  logic incoming;
  logic busy;

  assign incoming = group_first | lane_read | lane_write | coefficient_read | coefficient_write;
  assign busy = incoming
              | entry_read | entry_write | entry_coefficient_read | entry_coefficient_write
              | pin_read | pin_write | pin_coefficient
              | wait_read | wait_coefficient
              | stage_read | stage_coefficient
              | product_valid;

  // group clocks
  logic control_clk;
  logic entry_clk;
  logic pin_clk;
  logic read_clk;
  logic error_clk;
  logic operation_clk;
  logic step_clk;
  logic window_clk;
  logic product_clk;
  logic update_clk;
  logic spare_clk;
  logic write_clk;
  logic sum_clk;
  logic coefficient_clk;

  ec_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  ec_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (incoming),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  ec_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (entry_read | entry_write | entry_coefficient_read | entry_coefficient_write | pin_read | pin_write | pin_coefficient),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  ec_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (wait_read | wait_coefficient),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  ec_clock_gate u_error_gate (
    .clk         (clk),
    .enable      (wait_first),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  ec_clock_gate u_operation_gate (
    .clk         (clk),
    .enable      (stage_first),
    .test_enable (scan_en),
    .gated_clk   (operation_clk)
  );

  ec_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (product_first),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  ec_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_valid),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  ec_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (stage_read),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  ec_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (product_valid & product_update),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  ec_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (lane_spare),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  ec_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (entry_write | entry_coefficient_write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  ec_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  ec_clock_gate u_coefficient_gate (
    .clk         (clk),
    .enable      (stage_coefficient),
    .test_enable (scan_en),
    .gated_clk   (coefficient_clk)
  );

  // entry registers
  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_lane <= '0;
      entry_read_address <= '0;
      entry_write_address <= '0;
      entry_data <= '0;
      entry_error <= '0;
      entry_estimate <= 1'b0;
      entry_update <= 1'b0;
      entry_correlate <= 1'b0;
      entry_load <= 1'b0;
      entry_activation_length <= '0;
      entry_step_size <= '0;
      entry_block_end <= 1'b0;
    end else begin
      if (coefficient_read | coefficient_write)
        entry_lane <= coefficient_lane;
      if (coefficient_write)
        entry_data <= coefficient_data;
      entry_read_address <= lane_read_address;
      entry_write_address <= lane_write_address;
      if (group_first) begin
        entry_error <= pass_error;
        entry_estimate <= pass_estimate;
        entry_update <= pass_update;
        entry_correlate <= pass_correlate;
        entry_load <= pass_load;
        entry_activation_length <= pass_activation_length;
        entry_step_size <= pass_step_size;
        entry_block_end <= pass_block_end;
      end
    end
  end

  // pipeline flags
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_read <= 1'b0;
      entry_write <= 1'b0;
      entry_clear <= 1'b0;
      entry_spare <= 1'b0;
      entry_write_last <= 1'b0;
      entry_first <= 1'b0;
      entry_last <= 1'b0;
      entry_coefficient_read <= 1'b0;
      entry_coefficient_write <= 1'b0;
      pin_read <= 1'b0;
      pin_first <= 1'b0;
      pin_last <= 1'b0;
      pin_coefficient <= 1'b0;
      pin_write <= 1'b0;
      wait_read <= 1'b0;
      wait_first <= 1'b0;
      wait_last <= 1'b0;
      wait_coefficient <= 1'b0;
      stage_read <= 1'b0;
      stage_first <= 1'b0;
      stage_last <= 1'b0;
      stage_coefficient <= 1'b0;
      product_valid <= 1'b0;
      product_update <= 1'b0;
      product_first <= 1'b0;
    end else begin
      entry_read <= lane_read;
      entry_write <= lane_write;
      entry_clear <= lane_clear;
      entry_spare <= lane_spare;
      entry_write_last <= lane_write_last;
      entry_first <= group_first & lane_read;
      entry_last <= group_last;
      entry_coefficient_read <= coefficient_read;
      entry_coefficient_write <= coefficient_write;
      pin_read <= entry_read;
      pin_first <= entry_first;
      pin_last <= entry_last;
      pin_coefficient <= entry_coefficient_read;
      pin_write <= entry_write | entry_coefficient_write;
      wait_read <= pin_read;
      wait_first <= pin_first;
      wait_last <= pin_last;
      wait_coefficient <= pin_coefficient;
      stage_read <= wait_read;
      stage_first <= wait_first;
      stage_last <= wait_last;
      stage_coefficient <= wait_coefficient;
      product_valid <= stage_read;
      product_update <= stage_read & stage_update;
      product_first <= stage_first;
    end
  end

  // per-pass constants, each stage takes them with the first group

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_error <= '0;
      stage_estimate <= 1'b0;
      stage_update <= 1'b0;
    end else begin
      stage_error <= entry_error;
      stage_estimate <= entry_estimate;
      stage_update <= entry_update;
    end
  end

  always_ff @(posedge operation_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_correlate <= 1'b0;
      product_load <= 1'b0;
      product_activation_length <= '0;
    end else begin
      product_correlate <= entry_correlate;
      product_load <= entry_load;
      product_activation_length <= entry_activation_length;
    end
  end

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_block_end <= 1'b0;
      update_step_size <= '0;
    end else begin
      update_block_end <= entry_block_end;
      update_step_size <= entry_step_size;
    end
  end

  // aligned symbols at the products
  logic [(WIDTH+2)*SYMBOL_BITS-1:0] stage_window;

  for (genvar t = 0; t < WIDTH + 2; t++) begin : g_window
    if (t < WIDTH || t >= 2) begin : g_used
      always_ff @(posedge window_clk or negedge rst_n) begin
        if (!rst_n)
          stage_window[t*SYMBOL_BITS +: SYMBOL_BITS] <= '0;
        else
          stage_window[t*SYMBOL_BITS +: SYMBOL_BITS] <= window[t*SYMBOL_BITS +: SYMBOL_BITS];
      end
    end else begin : g_unused
      assign stage_window[t*SYMBOL_BITS +: SYMBOL_BITS] = '0;
    end
  end

  // lanes
  logic [WIDTH-1:0][WORD_BITS-1:0] read_words;
  logic [WIDTH-1:0][PRODUCT_BITS-1:0] products;

  for (genvar i = 0; i < WIDTH; i++) begin : g_lane
    localparam int LANE = FIRST_LANE + i;
    localparam bit PARTIAL = LANE >= LAST_TAPS;

    logic read_enable;
    logic write_enable;
    logic product_enable;
    logic selected;

    assign selected = entry_lane == LANE_BITS'(LANE);
    assign read_enable = (entry_read & ~(PARTIAL & entry_last)) | (entry_coefficient_read & selected);
    assign write_enable = (entry_write & ~(PARTIAL & entry_write_last)) | (entry_coefficient_write & selected);
    assign product_enable = stage_estimate & ~(PARTIAL & stage_last);

    ec_lane #(
      .PRODUCT_BITS (PRODUCT_BITS)
    ) u_lane (
      .clk               (clk),
      .check_clk         (check_clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .pin_clk           (pin_clk),
      .read_clk          (read_clk),
      .product_clk       (product_clk),
      .update_clk        (update_clk),
      .spare_clk         (spare_clk),
      .write_clk         (write_clk),
      .read_enable       (read_enable),
      .write_enable      (write_enable),
      .read_address      (entry_read_address),
      .write_address     (entry_write_address),
      .write_clear       (entry_clear),
      .write_spare       (entry_spare),
      .write_coefficient (entry_coefficient_write),
      .coefficient_data  (entry_data),
      .product_enable    (product_enable),
      .estimate_symbol   (stage_window[i*SYMBOL_BITS +: SYMBOL_BITS]),
      .update_symbol     (stage_window[(i+2)*SYMBOL_BITS +: SYMBOL_BITS]),
      .error             (stage_error),
      .correlate         (product_correlate),
      .load              (product_load),
      .activation_length (product_activation_length),
      .block_end         (update_block_end),
      .step_size         (update_step_size),
      .read_word         (read_words[i]),
      .product           (products[i]),
      .bist_enable       (bist_enable),
      .bist_a_access     (bist_a_access),
      .bist_a_write      (bist_a_write),
      .bist_b_access     (bist_b_access),
      .bist_b_write      (bist_b_write),
      .bist_address      (bist_address),
      .bist_data         (bist_data),
      .bist_background   (bist_background),
      .bist_clear        (bist_clear),
      .bist_fail         (bist_fail[i])
    );
  end

  // channel sum
  logic signed [SUM_BITS-1:0] sum;

  always_comb begin
    sum = '0;
    for (int i = 0; i < WIDTH; i++)
      sum = sum + SUM_BITS'(signed'(products[i]));
  end

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n)
      channel_sum <= '0;
    else
      channel_sum <= sum;
  end

  // coefficient read
  logic [WORD_BITS-1:0] selected_word;

  always_comb begin
    selected_word = '0;
    for (int i = 0; i < WIDTH; i++)
      if (entry_lane == LANE_BITS'(FIRST_LANE + i))
        selected_word = read_words[i];
  end

  always_ff @(posedge coefficient_clk or negedge rst_n) begin
    if (!rst_n)
      coefficient_word <= '0;
    else
      coefficient_word <= selected_word;
  end

  // port a takes one write a cycle, in cycle 0 only for configuration
  single_write: assert property (@(posedge clk) disable iff (!rst_n)
    !(entry_write && entry_coefficient_write));

  cycle_zero_write: assert property (@(posedge clk) disable iff (!rst_n)
    slot_start && pin_write |-> $past(entry_coefficient_write));

  // every updated word reaches the write register or the spare as it leaves the block stage.
  // Checked on the free-running clock, which has a cycle of history at the gated clock's first edge
  word_taken: assert property (@(posedge check_clk) disable iff (!rst_n)
    $past(product_valid && product_update) == ((entry_write && !entry_clear && !entry_spare) || lane_spare));

endmodule
