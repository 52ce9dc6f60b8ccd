`timescale 1ns / 1ps

// memory clock edges in scan test, by phase of the bench
package scan_memories;

  typedef enum int {LOAD, SHIFT, CAPTURE} phase_e;
  localparam int PHASES = 3;
  localparam int PORTS = 2;
  localparam int REPORTED = 3;
  localparam string PHASE_NAMES [PHASES] = '{"the chain load", "shift", "capture"};

  class memory;
    string path;
    int unsigned clock_edges [PORTS][PHASES];
    int unsigned accesses [PORTS][PHASES];
  endclass

  // the macro's path below the bench's dut, from the path of the watcher bound into it
  function automatic string macro_name(string path);
    int first = 0;
    int last = path.len() - 1;
    for (int index = 0; index + 4 <= path.len(); index++)
      if (path.substr(index, index + 3) == "dut.") begin
        first = index + 4;
        break;
      end
    while (last > first && path[last] != ".")
      last--;
    return path.substr(first, last - 1);
  endfunction

  phase_e phase = LOAD;
  memory found [$];
  int unsigned reported = 0;

endpackage

// bound into every memory macro, so the instances are found by their master
module scan_memory_watch (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_BIST_MEN,
  input logic B_CLK,
  input logic B_MEN,
  input logic B_BIST_MEN
);

  import scan_memories::*;

  memory own = new;

  initial begin
    own.path = macro_name($sformatf("%m"));
    found.push_back(own);
  end

  // an unknown enable counts as high, because the macro may then access
  function automatic void sample(int port, logic enable, logic bist_enable);
    string name = port == 0 ? "A" : "B";
    own.clock_edges[port][phase]++;
    if (enable !== 1'b0 || bist_enable !== 1'b0) begin
      own.accesses[port][phase]++;
      if (reported < REPORTED)
        $display("scan shift: memory access in test mode at %0.0f ns, %s: %s_MEN %b, %s_BIST_MEN %b, in %s",
                 $realtime, own.path, name, enable, name, bist_enable, PHASE_NAMES[phase]);
      reported++;
    end
  endfunction

  always @(posedge A_CLK) sample(0, A_MEN, A_BIST_MEN);
  always @(posedge B_CLK) sample(1, B_MEN, B_BIST_MEN);

endmodule

bind RM_IHPSG13_2P_256x32_c2_bm_bist scan_memory_watch u_scan_watch (.*);
