module ec_estimate
  import ec_pkg::*;
#(
  parameter int CHANNELS = 3,
  parameter int SUM_BITS = 27
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // group stream from the scheduler, as the lane commands
  input  logic group_valid,
  input  logic group_first,
  input  logic group_last,
  input  logic pass_estimate,
  input  logic [2:0] pass_port,
  input  logic [7:0] pass_tag,

  input  logic [CHANNELS-1:0][SUM_BITS-1:0] channel_sums,

  // finished estimate
  output logic estimate_valid,
  output logic [2:0] estimate_port,
  output logic [7:0] estimate_tag,
  output logic [RESIDUAL_BITS-1:0] estimate_value
);

  localparam int ROOT_BITS = SUM_BITS + 2;

  // lane commands reach the channel sums after six cycles, the root after seven
  localparam int CROSS_STAGE = 5;
  localparam int ROOT_STAGE = 6;
  localparam int ACCUMULATE_STAGE = 7;
  localparam int STAGES = ACCUMULATE_STAGE + 2;

  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_first;
  logic [STAGES-1:0] stage_last;
  logic [STAGES-1:0] stage_estimate;

  logic control_clk;
  logic pass_clk;
  logic cross_clk;
  logic root_clk;
  logic accumulate_clk;

  ec_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (group_valid | (|stage_valid) | estimate_valid),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  ec_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (group_last),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  ec_clock_gate u_cross_gate (
    .clk         (clk),
    .enable      (stage_valid[CROSS_STAGE] & stage_estimate[CROSS_STAGE]),
    .test_enable (scan_en),
    .gated_clk   (cross_clk)
  );

  ec_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (stage_valid[ROOT_STAGE] & stage_estimate[ROOT_STAGE]),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  ec_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (stage_valid[ACCUMULATE_STAGE] & stage_estimate[ACCUMULATE_STAGE]),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  // pass of the estimate, kept from its last group
  logic [2:0] port;
  logic [7:0] tag;

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      port <= '0;
      tag <= '0;
    end else begin
      port <= pass_port;
      tag <= pass_tag;
    end
  end

  // channel sums cross the die, then the root and the accumulator
  logic [CHANNELS-1:0][SUM_BITS-1:0] crossed;
  logic signed [ROOT_BITS-1:0] root_sum;
  logic signed [ROOT_BITS-1:0] root;
  logic signed [ACC_BITS-1:0] accumulator;

  always_comb begin
    root_sum = '0;
    for (int c = 0; c < CHANNELS; c++)
      root_sum = root_sum + ROOT_BITS'(signed'(crossed[c]));
  end

  always_ff @(posedge cross_clk or negedge rst_n) begin
    if (!rst_n)
      crossed <= '0;
    else
      crossed <= channel_sums;
  end

  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n)
      root <= '0;
    else
      root <= root_sum;
  end

  always_ff @(posedge accumulate_clk or negedge rst_n) begin
    if (!rst_n)
      accumulator <= '0;
    else if (stage_first[ACCUMULATE_STAGE])
      accumulator <= ACC_BITS'(root);
    else
      accumulator <= accumulator + ACC_BITS'(root);
  end

  // round at 2^-10 and saturate
  logic signed [ACC_BITS:0] rounded;
  logic signed [ACC_BITS-COEF_FRACTION:0] shifted;
  logic [RESIDUAL_BITS-1:0] saturated;

  assign rounded = (ACC_BITS+1)'(accumulator) + (ACC_BITS+1)'(512);
  assign shifted = (ACC_BITS-COEF_FRACTION+1)'(rounded >>> COEF_FRACTION);

  always_comb begin
    if (shifted > (ACC_BITS-COEF_FRACTION+1)'(32767))
      saturated = 16'h7fff;
    else if (shifted < -(ACC_BITS-COEF_FRACTION+1)'(32768))
      saturated = 16'h8000;
    else
      saturated = shifted[RESIDUAL_BITS-1:0];
  end

  logic finish;

  assign finish = stage_valid[STAGES-1] & stage_last[STAGES-1];

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last <= '0;
      stage_estimate <= '0;
      estimate_valid <= 1'b0;
      estimate_port <= '0;
      estimate_tag <= '0;
      estimate_value <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], group_valid};
      stage_first <= {stage_first[STAGES-2:0], group_first};
      stage_last <= {stage_last[STAGES-2:0], group_last};
      stage_estimate <= {stage_estimate[STAGES-2:0], pass_estimate};
      estimate_valid <= finish;
      if (finish) begin
        estimate_port <= port;
        estimate_tag <= tag;
        estimate_value <= stage_estimate[STAGES-1] ? saturated : '0;
      end
    end
  end

endmodule
