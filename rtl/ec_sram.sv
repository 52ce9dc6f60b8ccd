module ec_sram
  import ec_pkg::*;
(
  input  logic clk,
  input  logic check_clk,
  input  logic rst_n,
  input  logic scan_en,

  // functional port a: write-back, symbol writes and one history read a pass
  input  logic a_enable,
  input  logic a_write,
  input  logic [MEM_ADDR_BITS-1:0] a_address,
  input  logic [MEM_DATA_BITS-1:0] a_write_data,
  input  logic [MEM_DATA_BITS-1:0] a_write_mask,
  output logic [MEM_DATA_BITS-1:0] a_read_data,

  // functional port b: reads only
  input  logic b_enable,
  input  logic [MEM_ADDR_BITS-1:0] b_address,
  output logic [MEM_DATA_BITS-1:0] b_read_data,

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
  output logic bist_fail
);

  logic [MEM_DATA_BITS-1:0] pattern;

  ec_bist_collar u_collar (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .bist_enable     (bist_enable),
    .bist_a_access   (bist_a_access),
    .bist_a_write    (bist_a_write),
    .bist_b_access   (bist_b_access),
    .bist_b_write    (bist_b_write),
    .bist_address    (bist_address),
    .bist_data       (bist_data),
    .bist_background (bist_background),
    .bist_clear      (bist_clear),
    .pattern         (pattern),
    .a_read_data     (a_read_data),
    .b_read_data     (b_read_data),
    .fail            (bist_fail)
  );

  // one gate a port, open only in cycles with an access
  logic a_clk;
  logic b_clk;
  logic a_bist_access;
  logic b_bist_access;

  assign a_bist_access = bist_enable & bist_a_access;
  assign b_bist_access = bist_enable & bist_b_access;

  ec_clock_gate u_gate_a (
    .clk         (clk),
    .enable      (a_enable | a_bist_access),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  ec_clock_gate u_gate_b (
    .clk         (clk),
    .enable      (b_enable | b_bist_access),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (a_clk),
    .A_MEN       (a_enable),
    .A_WEN       (a_enable & a_write),
    .A_REN       (a_enable & ~a_write),
    .A_ADDR      (a_address),
    .A_DIN       (a_write_data),
    .A_BM        (a_write_mask),
    .A_DOUT      (a_read_data),
    .A_DLY       (1'b1),
    .A_BIST_CLK  (a_clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (a_bist_access),
    .A_BIST_WEN  (a_bist_access & bist_a_write),
    .A_BIST_REN  (a_bist_access & ~bist_a_write),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (pattern),
    .A_BIST_BM   ({MEM_DATA_BITS{1'b1}}),
    .B_CLK       (b_clk),
    .B_MEN       (b_enable),
    .B_WEN       (1'b0),
    .B_REN       (b_enable),
    .B_ADDR      (b_address),
    .B_DIN       ({MEM_DATA_BITS{1'b0}}),
    .B_BM        ({MEM_DATA_BITS{1'b0}}),
    .B_DOUT      (b_read_data),
    .B_DLY       (1'b1),
    .B_BIST_CLK  (b_clk),
    .B_BIST_EN   (bist_enable),
    .B_BIST_MEN  (b_bist_access),
    .B_BIST_WEN  (b_bist_access & bist_b_write),
    .B_BIST_REN  (b_bist_access & ~bist_b_write),
    .B_BIST_ADDR (bist_address),
    .B_BIST_DIN  (pattern),
    .B_BIST_BM   ({MEM_DATA_BITS{1'b1}})
  );

  // both ports on one word with a write is undefined in the macro
  logic a_access;
  logic b_access;
  logic a_writes;
  logic b_writes;
  logic [MEM_ADDR_BITS-1:0] a_target;
  logic [MEM_ADDR_BITS-1:0] b_target;

  assign a_access = bist_enable ? a_bist_access : a_enable;
  assign b_access = bist_enable ? b_bist_access : b_enable;
  assign a_writes = bist_enable ? bist_a_write : a_write;
  assign b_writes = bist_enable & bist_b_write;
  assign a_target = bist_enable ? bist_address : a_address;
  assign b_target = bist_enable ? bist_address : b_address;

  collision_free: assert property (@(posedge clk) disable iff (!rst_n)
    !(a_access && b_access && (a_target == b_target) && (a_writes || b_writes)));

  // datasheet: no access in the cycle before and after a change of BIST_EN. Checked on
  // the free-running clock, because clk stops across a reset and $past would then
  // compare with the cycle before it
  bist_enable_quiet: assert property (@(posedge check_clk) disable iff (!rst_n)
    (bist_enable != $past(bist_enable)) |->
      !(a_enable || b_enable || a_bist_access || b_bist_access) &&
      !$past(a_enable || b_enable || a_bist_access || b_bist_access));

endmodule
