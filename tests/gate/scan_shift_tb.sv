`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int CHAINS = 8;
  localparam real SHIFT_HALF_NS = 20.0;
  localparam int MARGIN = 64;
  localparam int MEMORIES = 14;
  localparam int CAPTURE_EDGES = 2;
  localparam int SHIFT_AFTER_CAPTURE = 8;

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
  bit idle;
  int errors [CHAINS];
  int checked [CHAINS];
  logic [CHAINS-1:0] history [$];
  logic [31:0] state [CHAINS];

  // clk edges by phase, for the memory clocks to be counted against
  int unsigned clk_edges [scan_memories::PHASES];
  always @(posedge clk) clk_edges[scan_memories::phase]++;

  function automatic int unsigned run_count(int unsigned counts [scan_memories::PHASES]);
    int unsigned total = 0;
    for (int phase = 0; phase < scan_memories::PHASES; phase++)
      total += counts[phase];
    return total;
  endfunction

  // every memory found, each memory clock rising once a shift edge, and no access
  function automatic bit memories_idle();
    int unsigned load_total = 0;
    int unsigned run_total = 0;
    int unsigned capture_total = 0;
    int unsigned capture_clocks = 0;
    bit counted = clk_edges[scan_memories::LOAD] == longest;
    $display("scan shift: %0d memories bound in the simulation, %0d in the netlist, %0d expected",
             scan_memories::found.size(), NETLIST_MEMORIES, MEMORIES);
    if (scan_memories::found.size() != MEMORIES || NETLIST_MEMORIES != MEMORIES)
      counted = 1'b0;
    foreach (scan_memories::found[index]) begin
      scan_memories::memory memory = scan_memories::found[index];
      int unsigned a_load = memory.accesses[0][scan_memories::LOAD];
      int unsigned b_load = memory.accesses[1][scan_memories::LOAD];
      int unsigned a_run = run_count(memory.accesses[0]);
      int unsigned b_run = run_count(memory.accesses[1]);
      for (int port = 0; port < scan_memories::PORTS; port++)
        for (int phase = scan_memories::LOAD; phase <= scan_memories::SHIFT; phase++)
          if (memory.clock_edges[port][phase] != clk_edges[phase]) begin
            $display("scan shift: %s, port %s: clock rose %0d times in %0d shift edges", memory.path,
                     port == 0 ? "A" : "B", memory.clock_edges[port][phase], clk_edges[phase]);
            counted = 1'b0;
          end
      $display("scan shift: %s: %0d accesses in one chain load, %0d in the whole run (port A %0d and %0d, port B %0d and %0d)",
               memory.path, a_load + b_load, a_run + b_run, a_load, a_run, b_load, b_run);
      load_total += a_load + b_load;
      run_total += a_run + b_run;
      capture_total += memory.accesses[0][scan_memories::CAPTURE] + memory.accesses[1][scan_memories::CAPTURE];
      capture_clocks += memory.clock_edges[0][scan_memories::CAPTURE] + memory.clock_edges[1][scan_memories::CAPTURE];
    end
    $display("scan shift: memory accesses, all %0d memories: %0d in one chain load of %0d shift edges, %0d in the whole run of %0d shift and %0d capture edges (%0d of %0d memory clock edges at capture)",
             scan_memories::found.size(), load_total, clk_edges[scan_memories::LOAD], run_total,
             clk_edges[scan_memories::LOAD] + clk_edges[scan_memories::SHIFT], clk_edges[scan_memories::CAPTURE],
             capture_total, capture_clocks);
    if (!counted)
      $display("scan shift: cannot count the memory accesses");
    return counted && run_total == 0;
  endfunction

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
      if (edge_index == longest - 1)
        scan_memories::phase = scan_memories::SHIFT;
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

    // capture, then shift again
    scan_en = 1'b0;
    scan_memories::phase = scan_memories::CAPTURE;
    repeat (CAPTURE_EDGES) @(negedge clk);
    scan_en = 1'b1;
    scan_memories::phase = scan_memories::SHIFT;
    repeat (SHIFT_AFTER_CAPTURE) @(negedge clk);

    for (int chain = 0; chain < CHAINS; chain++)
      $display("scan shift: chain %0d, %0d flops: %0d of %0d bits wrong", chain, CHAIN_LENGTH[chain], errors[chain],
               checked[chain]);
    idle = memories_idle();
    if (errors.sum() == 0 && checked.sum() > 0 && idle)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
