`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CLK_HALF_NS = 3.75;
  localparam real TCK_HALF_NS = 25.0;
  localparam int RESET_CYCLES = 20;
  localparam int CHECK_CYCLES = 2000;

  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n;
  logic trst_n;
  logic [15:0] eq_res_data;
  logic [2:0] eq_res_port;
  logic eq_res_valid;
  logic cfg_in_ready;
  logic [7:0] cfg_out_data;
  logic cfg_out_valid;
  logic tdr_tdo;
  logic [7:0] scan_out;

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
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  always #(CLK_HALF_NS) clk = ~clk;
  always #(TCK_HALF_NS) tck = ~tck;

  int unknown = 0;

  // every output but the two data buses is control; the residual data and port
  // and the configuration byte are don't-care while their valid is low
  task automatic check(input int cycle);
    string found = "";
    if ($isunknown(eq_res_valid)) found = {found, " eq_res_valid"};
    if ($isunknown(cfg_in_ready)) found = {found, " cfg_in_ready"};
    if ($isunknown(cfg_out_valid)) found = {found, " cfg_out_valid"};
    if ($isunknown(tdr_tdo)) found = {found, " tdr_tdo"};
    if ($isunknown(scan_out)) found = {found, " scan_out"};
    if (eq_res_valid === 1'b1 && $isunknown({eq_res_data, eq_res_port})) found = {found, " eq_res_data/port"};
    if (cfg_out_valid === 1'b1 && $isunknown(cfg_out_data)) found = {found, " cfg_out_data"};
    if (found != "") begin
      if (unknown < 5)
        $display("reset x: cycle %0d after release: unknown%s", cycle, found);
      unknown++;
    end
  endtask

  initial begin
    if ($test$plusargs("no_reset")) begin
      $display("reset x: resets held high from the start, so nothing is reset");
      rst_n = 1'b1;
      trst_n = 1'b1;
    end else begin
      rst_n = 1'b0;
      trst_n = 1'b0;
    end
    repeat (RESET_CYCLES) @(negedge clk);
    @(negedge tck);
    trst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      check(cycle);
    end
    $display("reset x: %0d of %0d cycles with an unknown control output", unknown, CHECK_CYCLES);
    if (unknown == 0)
      $display("RESET X PASS");
    else
      $display("RESET X FAIL");
    $finish;
  end

endmodule
