`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int CHAINS = 8;
  localparam real SHIFT_HALF_NS = 20.0;
  localparam int MARGIN = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic tck = 1'b0;
  logic trst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [15:0] eq_res_data;
  logic [2:0] eq_res_port;
  logic eq_res_valid;
  logic cfg_in_ready;
  logic [7:0] cfg_out_data;
  logic cfg_out_valid;
  logic tdr_tdo;

  harlane_ec dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .fe_rx_sample  ('0),
    .fe_rx_port    ('0),
    .fe_rx_valid   (1'b0),
    .fe_tx_symbol  ('0),
    .fe_tx_port    ('0),
    .fe_tx_valid   (1'b0),
    .eq_res_data   (eq_res_data),
    .eq_res_port   (eq_res_port),
    .eq_res_valid  (eq_res_valid),
    .eq_freeze     ('0),
    .cfg_in_data   ('0),
    .cfg_in_valid  (1'b0),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (1'b1),
    .tck           (tck),
    .trst_n        (trst_n),
    .tdr_tdi       (1'b0),
    .tdr_sel       (1'b0),
    .tdr_capture   (1'b0),
    .tdr_shift     (1'b0),
    .tdr_update    (1'b0),
    .tdr_tdo       (tdr_tdo),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(SHIFT_HALF_NS) clk = ~clk;

  // one 32-bit LFSR a chain, each from its own seed
  function automatic logic [31:0] step(input logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  int longest;
  int cycles;
  int errors [CHAINS];
  int checked [CHAINS];
  logic [CHAINS-1:0] history [$];
  logic [31:0] state [CHAINS];

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
      state[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      errors[chain] = 0;
      checked[chain] = 0;
    end
    cycles = 2 * longest + MARGIN;
    if ($test$plusargs("cut_chain")) begin
      $display("scan shift: chain 3 cut at its middle flop");
      force `SCAN_CUT_NET = 1'b0;
    end

    // the bit driven after falling edge k is at scan_out at falling edge k + L of its chain
    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int entered;
        logic expected;
        entered = edge_index - CHAIN_LENGTH[chain];
        if (entered >= 0) begin
          expected = history[entered][chain] ^ CHAIN_INVERTED[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 3)
              $display("scan shift: chain %0d, edge %0d: scan_out %b, expected %b", chain, edge_index,
                       scan_out[chain], expected);
            errors[chain]++;
          end
        end
        scan_in[chain] = state[chain][0];
        state[chain] = step(state[chain]);
      end
      history.push_back(scan_in);
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("scan shift: chain %0d, %0d flops: %0d of %0d bits wrong", chain, CHAIN_LENGTH[chain], errors[chain],
               checked[chain]);
    if (errors.sum() == 0 && checked.sum() > 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
