module vt_slvt_heavy (a, y);
  input a;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;

  INVx1_ASAP7_75t_SL u_inv0 (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_SL u_buf0 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_SL u_inv1 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_R u_buf1 (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_L u_inv2 (.A(n4), .Y(y));
  TAPCELL_ASAP7_75t_R TAP_0 ();
  TAPCELL_ASAP7_75t_R TAP_1 ();
  TAPCELL_ASAP7_75t_R TAP_2 ();
  TAPCELL_ASAP7_75t_R TAP_3 ();
  FILLER_ASAP7_75t_R FILLER_0 ();
  FILLER_ASAP7_75t_R FILLER_1 ();
  FILLER_ASAP7_75t_R FILLER_2 ();
  FILLERxp5_ASAP7_75t_R FILLER_3 ();
  FILLERxp5_ASAP7_75t_R FILLER_4 ();
  DECAPx2_ASAP7_75t_R DECAP_0 ();
endmodule
