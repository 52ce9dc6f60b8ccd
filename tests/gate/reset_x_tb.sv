`timescale 1ns / 1ps

// memory enables of the block that leaves test mode, edge by edge
package reset_x_memories;

  typedef enum int {BEFORE_RESET, TEST_MODE_RESET, HELD_RESET, AFTER_RELEASE} part_e;
  localparam int PARTS = 4;
  localparam string PART_NAMES [PARTS] = '{"in test mode before the reset", "in test mode under reset",
                                           "under reset after test_mode fell", "after the release"};
  localparam int CLOCK = 0;
  localparam int MEMORY_CLOCK = 1;
  localparam string BLOCK = "reset_x_tb.exit_dut.";
  localparam int MEMORIES = 14;
  localparam int REPORTED = 5;

  int unsigned memories = 0;
  int unsigned edges [PARTS][2];
  int unsigned faults [PARTS];
  int unsigned reported = 0;
  int unsigned unknown_bist_enables = 0;

  // the macro's path below the second block, or "" for a macro of the first
  function automatic string macro_name(string path);
    int last = path.len() - 1;
    if (path.len() <= BLOCK.len() || path.substr(0, BLOCK.len() - 1) != BLOCK)
      return "";
    while (last > BLOCK.len() && path[last] != ".")
      last--;
    return path.substr(BLOCK.len(), last - 1);
  endfunction

  function automatic bit passed();
    bit result = memories == MEMORIES && unknown_bist_enables > 0;
    $display("reset x: test-mode exit, %0d memories found by their master, %0d expected", memories, MEMORIES);
    $display("reset x: test-mode exit, %0d of %0d BIST_EN pins unknown at the last edge before the reset",
             unknown_bist_enables, 2 * memories);
    for (int part = 0; part < PARTS; part++) begin
      $display("reset x: test-mode exit, %s: %0d clk edges and %0d memory clock edges, %0d with an enable not at 0",
               PART_NAMES[part], edges[part][CLOCK], edges[part][MEMORY_CLOCK], faults[part]);
      if (edges[part][CLOCK] == 0 || faults[part] != 0)
        result = 0;
    end
    return result;
  endfunction

endpackage

// bound into every memory macro, and checking in the second block only
module reset_x_memory_watch (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_BIST_MEN,
  input logic A_BIST_EN,
  input logic B_CLK,
  input logic B_MEN,
  input logic B_BIST_MEN,
  input logic B_BIST_EN
);

  import reset_x_memories::*;

  localparam int PINS = 6;
  localparam int GATED_PINS = 4;
  localparam string PIN_NAMES [PINS] = '{"A_MEN", "B_MEN", "A_BIST_MEN", "B_BIST_MEN", "A_BIST_EN", "B_BIST_EN"};

  string macro;
  logic [1:0] bist_enables = 2'b00;
  bit reset_seen = 0;

  initial begin
    macro = macro_name($sformatf("%m"));
    if (macro != "")
      memories++;
  end

  // the pins are taken as they stood before the edge, because the netlist has no delays
  // and its registers change them in the same time step
  function automatic void sample(string edge_name, int source);
    logic pins [PINS] = '{$sampled(A_MEN), $sampled(B_MEN), $sampled(A_BIST_MEN), $sampled(B_BIST_MEN),
                          $sampled(A_BIST_EN), $sampled(B_BIST_EN)};
    logic [1:0] part_bits = $sampled(reset_x_tb.exit_part);
    part_e part;
    int checked;
    string found = "";
    if ($isunknown(part_bits))
      return;
    part = part_e'(part_bits);
    edges[part][source]++;

    // BIST_EN is not gated by test_mode, so it is held to 0 only once the reset has acted
    checked = part == BEFORE_RESET ? GATED_PINS : PINS;
    if (part == BEFORE_RESET) begin
      bist_enables = {pins[4], pins[5]};
    end else if (!reset_seen) begin
      reset_seen = 1;
      unknown_bist_enables += $isunknown(bist_enables[1]) + $isunknown(bist_enables[0]);
    end

    for (int pin = 0; pin < checked; pin++)
      if (pins[pin] !== 1'b0)
        found = {found, $sformatf(" %s %b", PIN_NAMES[pin], pins[pin])};
    if (found != "") begin
      if (reported < REPORTED)
        $display("reset x: memory enable not 0 %s at %0.3f ns (%s), %s:%s",
                 PART_NAMES[part], $realtime, edge_name, macro, found);
      faults[part]++;
      reported++;
    end
  endfunction

  always @(posedge A_CLK) if (macro != "") sample("A_CLK rise", MEMORY_CLOCK);
  always @(posedge B_CLK) if (macro != "") sample("B_CLK rise", MEMORY_CLOCK);
  always @(posedge reset_x_tb.clk) if (macro != "") sample("clk rise", CLOCK);
  always @(negedge reset_x_tb.clk) if (macro != "") sample("clk fall", CLOCK);

endmodule

bind RM_IHPSG13_2P_256x32_c2_bm_bist reset_x_memory_watch u_reset_x_watch (.*);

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

  // second block: from X in test mode, then out of it under both resets
  localparam int TEST_MODE_CYCLES = 4;
  localparam int HELD_CYCLES = 4;
  localparam int EXIT_CYCLES = 48;

  logic exit_rst_n = 1'b1;
  logic exit_trst_n = 1'b1;
  logic exit_test_mode = 1'b1;
  logic [1:0] exit_part;
  bit exit_done = 0;

  always_comb
    if (exit_rst_n && exit_trst_n)
      exit_part = exit_test_mode ? 2'(reset_x_memories::BEFORE_RESET) : 2'(reset_x_memories::AFTER_RELEASE);
    else
      exit_part = exit_test_mode ? 2'(reset_x_memories::TEST_MODE_RESET) : 2'(reset_x_memories::HELD_RESET);

  harlane_ec exit_dut (
    .clk           (clk),
    .rst_n         (exit_rst_n),
    .fe_rx_sample  ('0),
    .fe_rx_port    ('0),
    .fe_rx_valid   (1'b0),
    .fe_tx_symbol  ('0),
    .fe_tx_port    ('0),
    .fe_tx_valid   (1'b0),
    .eq_res_data   (),
    .eq_res_port   (),
    .eq_res_valid  (),
    .eq_freeze     ('0),
    .cfg_in_data   ('0),
    .cfg_in_valid  (1'b0),
    .cfg_in_ready  (),
    .cfg_out_data  (),
    .cfg_out_valid (),
    .cfg_out_ready (1'b1),
    .tck           (tck),
    .trst_n        (exit_trst_n),
    .tdr_tdi       (1'b0),
    .tdr_sel       (1'b0),
    .tdr_capture   (1'b0),
    .tdr_shift     (1'b0),
    .tdr_update    (1'b0),
    .tdr_tdo       (),
    .scan_en       (1'b0),
    .test_mode     (exit_test_mode),
    .scan_in       ('0),
    .scan_out      ()
  );

  initial begin
    repeat (TEST_MODE_CYCLES) @(negedge clk);
    exit_rst_n = 1'b0;
    exit_trst_n = 1'b0;
    repeat (HELD_CYCLES) @(negedge clk);
    exit_test_mode = 1'b0;
    repeat (HELD_CYCLES) @(negedge clk);
    @(negedge tck);
    exit_trst_n = 1'b1;
    @(negedge clk);
    exit_rst_n = 1'b1;
    repeat (EXIT_CYCLES) @(negedge clk);
    exit_done = 1;
  end

  int unknown = 0;
  bit exit_passed;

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
    wait (exit_done);
    $display("reset x: %0d of %0d cycles with an unknown control output", unknown, CHECK_CYCLES);
    exit_passed = reset_x_memories::passed();
    if (unknown == 0 && exit_passed)
      $display("RESET X PASS");
    else
      $display("RESET X FAIL");
    $finish;
  end

endmodule
