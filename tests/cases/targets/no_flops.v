module harlane_ec(clk, rst_n, cfg_in_ready);
  input clk;
  input rst_n;
  output cfg_in_ready;
  wire clk_buffered;
  sg13g2_buf_2 clk_root (
    .A(clk),
    .X(clk_buffered)
  );
  sg13g2_and2_1 ready (
    .A(clk_buffered),
    .B(rst_n),
    .X(cfg_in_ready)
  );
endmodule
