`timescale 1ns / 1ps

// Bound into the macro rather than into ec_sram, so that it also serves a flattened netlist,
// in which only the macro keeps its module.

module macro_port_check (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_BIST_CLK,
  input logic A_BIST_EN,
  input logic A_BIST_MEN,
  input logic B_CLK,
  input logic B_MEN,
  input logic B_BIST_CLK,
  input logic B_BIST_EN,
  input logic B_BIST_MEN
);

  // bist ports only in a march
  always @(posedge A_BIST_CLK)
    if (A_BIST_MEN === 1'b1 && A_BIST_EN !== 1'b1)
      $error("%m: port A BIST access with A_BIST_EN %b", A_BIST_EN);

  always @(posedge B_BIST_CLK)
    if (B_BIST_MEN === 1'b1 && B_BIST_EN !== 1'b1)
      $error("%m: port B BIST access with B_BIST_EN %b", B_BIST_EN);

  // functional ports never in a march
  always @(posedge A_CLK)
    if (A_MEN === 1'b1 && A_BIST_EN === 1'b1)
      $error("%m: port A functional access with A_BIST_EN high");

  always @(posedge B_CLK)
    if (B_MEN === 1'b1 && B_BIST_EN === 1'b1)
      $error("%m: port B functional access with B_BIST_EN high");

endmodule

bind RM_IHPSG13_2P_256x32_c2_bm_bist macro_port_check u_port_check (.*);
