module harlane_ec (clk, tck, eq_freeze, eq_res_valid, tdr_tdo);
  input clk;
  input tck;
  input eq_freeze;
  output eq_res_valid;
  output tdr_tdo;

  sg13g2_buf_1 u_freeze (.A(eq_freeze), .X(eq_res_valid));
  sg13g2_buf_1 u_tdo (.A(tck), .X(tdr_tdo));
endmodule
