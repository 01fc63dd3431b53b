module over_limit (input a, output y);
  wire n1;
  BUFx2_ASAP7_75t_SL u_buf0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_L u_inv0 (.A(n1), .Y(y));
  DECAPx10_ASAP7_75t_R u_decap0 ();
endmodule
