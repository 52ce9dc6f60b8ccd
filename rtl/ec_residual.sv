module ec_residual
  import ec_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // sample in the west registers, with its count
  input  logic sample_valid,
  input  logic [2:0] sample_port,
  input  logic [SAMPLE_BITS-1:0] sample_data,
  input  logic sample_counted,
  input  logic [7:0] sample_tag,
  input  logic [1:0] sample_phase,
  input  logic [4:0] sample_word,
  input  logic [3:0] sample_field,
  input  logic [PORTS-1:0] freeze,

  // first counted symbol loads two zero estimates
  input  logic first_valid,
  input  logic [2:0] first_port,

  input  logic [PORTS-1:0] counting,
  input  logic [PORTS-1:0][6:0] bulk_delay,

  // finished estimates
  input  logic estimate_valid,
  input  logic [2:0] estimate_port,
  input  logic [7:0] estimate_tag,
  input  logic [RESIDUAL_BITS-1:0] estimate_value,

  // east edge
  output logic [RESIDUAL_BITS-1:0] eq_res_data,
  output logic [2:0] eq_res_port,
  output logic eq_res_valid,

  // the residual joins the pass queue
  output logic join_valid,
  output logic [2:0] join_port,
  output logic [RESIDUAL_BITS-1:0] join_error,
  output logic join_freeze,
  output logic [7:0] join_tag,
  output logic [1:0] join_phase,
  output logic [4:0] join_word,
  output logic [3:0] join_offset,

  output logic [PORTS-1:0] overrun,
  output logic busy
);

  // east strip registers, one cycle after the west edge
  logic cross_valid;
  logic [2:0] cross_port;
  logic [SAMPLE_BITS-1:0] cross_sample;
  logic cross_freeze;
  logic cross_counted;
  logic [7:0] cross_tag;
  logic [1:0] cross_phase;
  logic [4:0] cross_word;
  logic [3:0] cross_field;

  // difference, two cycles after
  logic difference_valid;
  logic [2:0] difference_port;
  logic signed [RESIDUAL_BITS:0] difference;
  logic difference_counted;
  logic difference_freeze;
  logic [7:0] difference_tag;
  logic [1:0] difference_phase;
  logic [4:0] difference_word;
  logic [3:0] difference_offset;

  assign busy = cross_valid | difference_valid | eq_res_valid;

  logic cross_clk;
  logic difference_clk;
  logic output_clk;
  logic overrun_clk;

  ec_clock_gate u_cross_gate (
    .clk         (clk),
    .enable      (sample_valid | cross_valid),
    .test_enable (scan_en),
    .gated_clk   (cross_clk)
  );

  ec_clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (cross_valid | difference_valid),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  ec_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (difference_valid | eq_res_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  ec_clock_gate u_overrun_gate (
    .clk         (clk),
    .enable      (cross_valid | (|overrun)),
    .test_enable (scan_en),
    .gated_clk   (overrun_clk)
  );

  always_ff @(posedge cross_clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_valid <= 1'b0;
      cross_port <= '0;
      cross_sample <= '0;
      cross_freeze <= 1'b0;
      cross_counted <= 1'b0;
      cross_tag <= '0;
      cross_phase <= '0;
      cross_word <= '0;
      cross_field <= '0;
    end else begin
      cross_valid <= sample_valid;
      cross_port <= sample_port;
      cross_sample <= sample_data;
      cross_freeze <= freeze[sample_port];
      cross_counted <= sample_counted;
      cross_tag <= sample_tag;
      cross_phase <= sample_phase;
      cross_word <= sample_word;
      cross_field <= sample_field;
    end
  end

  // estimate queues, two entries a port, placed by the parity of the tag
  logic [PORTS-1:0][1:0] entry_valid;
  logic [PORTS-1:0][1:0][7:0] entry_tag;
  logic [PORTS-1:0][1:0][RESIDUAL_BITS-1:0] entry_value;
  logic [PORTS-1:0][7:0] expected;

  logic lookup;
  logic hit;
  logic [RESIDUAL_BITS-1:0] estimate;

  assign lookup = cross_valid & cross_counted;
  assign hit = lookup & entry_valid[cross_port][cross_tag[0]] & (entry_tag[cross_port][cross_tag[0]] == cross_tag);
  assign estimate = hit ? entry_value[cross_port][cross_tag[0]] : '0;

  for (genvar p = 0; p < PORTS; p++) begin : g_queue
    logic first_hit;
    logic lookup_hit;
    logic arrival;
    logic [7:0] next_tag;
    logic on_time;
    logic queue_clk;

    assign first_hit = first_valid & (first_port == 3'(p));
    assign lookup_hit = lookup & (cross_port == 3'(p));
    assign arrival = estimate_valid & (estimate_port == 3'(p));

    // an estimate whose sample has left is dropped
    assign next_tag = lookup_hit ? cross_tag + 8'd1 : expected[p];
    assign on_time = counting[p] & ((estimate_tag == next_tag) | (estimate_tag == next_tag + 8'd1));

    ec_clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (first_hit | lookup_hit | arrival),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    logic [1:0] held;
    logic [1:0][7:0] held_tag;
    logic [1:0][RESIDUAL_BITS-1:0] held_value;
    logic [7:0] expected_tag;

    assign entry_valid[p] = held;
    assign entry_tag[p] = held_tag;
    assign entry_value[p] = held_value;
    assign expected[p] = expected_tag;

    always_ff @(posedge queue_clk or negedge rst_n) begin
      if (!rst_n) begin
        held <= '0;
        held_tag <= '0;
        held_value <= '0;
        expected_tag <= '0;
      end else begin
        expected_tag <= first_hit ? '0 : next_tag;
        for (int e = 0; e < 2; e++) begin
          if (first_hit) begin
            held[e] <= 1'b1;
            held_tag[e] <= 8'(e);
            held_value[e] <= '0;
          end else if (arrival & on_time & (estimate_tag[0] == 1'(e))) begin
            held[e] <= 1'b1;
            held_tag[e] <= estimate_tag;
            held_value[e] <= estimate_value;
          end else if (lookup_hit & hit & (cross_tag[0] == 1'(e))) begin
            held[e] <= 1'b0;
          end
        end
      end
    end
  end

  // newest window symbol, bulk delay less two symbols back from the sample's symbol
  logic [6:0] back;
  logic [4:0] back_words;
  logic [3:0] back_fields;
  logic [4:0] field_difference;
  logic borrow;
  logic [3:0] newest_field;
  logic [4:0] newest_word;

  assign back = bulk_delay[cross_port] - 7'd2;
  assign back_words = 5'(back / 7'(SYMBOLS_PER_WORD));
  assign back_fields = 4'(back % 7'(SYMBOLS_PER_WORD));
  assign field_difference = 5'(cross_field) - 5'(back_fields);
  assign borrow = field_difference[4];
  assign newest_field = borrow ? 4'(field_difference + 5'(SYMBOLS_PER_WORD)) : field_difference[3:0];
  assign newest_word = cross_word - back_words - 5'(borrow);

  always_ff @(posedge difference_clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
      difference_port <= '0;
      difference <= '0;
      difference_counted <= 1'b0;
      difference_freeze <= 1'b0;
      difference_tag <= '0;
      difference_phase <= '0;
      difference_word <= '0;
      difference_offset <= '0;
    end else begin
      difference_valid <= cross_valid;
      difference_port <= cross_port;
      difference <= (RESIDUAL_BITS+1)'(signed'(cross_sample)) - (RESIDUAL_BITS+1)'(signed'(estimate));
      difference_counted <= cross_counted;
      difference_freeze <= cross_freeze;
      difference_tag <= cross_tag;
      difference_phase <= cross_phase;
      difference_word <= newest_word;
      difference_offset <= 4'(SYMBOLS_PER_WORD - 1) - newest_field;
    end
  end

  always_ff @(posedge overrun_clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++)
        overrun[p] <= lookup & ~hit & (cross_port == 3'(p));
    end
  end

  // saturated residual
  logic [RESIDUAL_BITS-1:0] residual;

  always_comb begin
    if (difference > 17'sd32767)
      residual = 16'h7fff;
    else if (difference < -17'sd32768)
      residual = 16'h8000;
    else
      residual = difference[RESIDUAL_BITS-1:0];
  end

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_res_valid <= 1'b0;
      eq_res_port <= '0;
      eq_res_data <= '0;
    end else begin
      eq_res_valid <= difference_valid;
      eq_res_port <= difference_port;
      eq_res_data <= residual;
    end
  end

  assign join_valid = difference_valid & difference_counted;
  assign join_port = difference_port;
  assign join_error = residual;
  assign join_freeze = difference_freeze;
  assign join_tag = difference_tag;
  assign join_phase = difference_phase;
  assign join_word = difference_word;
  assign join_offset = difference_offset;

endmodule
