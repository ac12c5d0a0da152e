// ----------------------------------------------------------------------------
// netlist.v: flow netlist over the SLVT limit once taps are left out
// ----------------------------------------------------------------------------

module measure_vt_share_taps (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;
  wire n8;
  wire n9;

  NAND2xp5_ASAP7_75t_SL u_slvt_0 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_slvt_1 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_SL u_slvt_2 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_R u_rvt_0 (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_R u_rvt_1 (.A(n4), .Y(n5));
  INVx1_ASAP7_75t_R u_rvt_2 (.A(n5), .Y(n6));
  INVx1_ASAP7_75t_R u_rvt_3 (.A(n6), .Y(n7));
  INVx1_ASAP7_75t_R u_rvt_4 (.A(n7), .Y(n8));
  INVx1_ASAP7_75t_R u_rvt_5 (.A(n8), .Y(n9));
  BUFx2_ASAP7_75t_R u_rvt_6 (.A(n9), .Y(y));
  TAPCELL_ASAP7_75t_L u_tap_0 ();
  TAPCELL_ASAP7_75t_L u_tap_1 ();
  TAPCELL_ASAP7_75t_L u_tap_2 ();
  TAPCELL_ASAP7_75t_L u_tap_3 ();
endmodule
