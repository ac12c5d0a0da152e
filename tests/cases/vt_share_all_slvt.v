// ----------------------------------------------------------------------------
// vt_share_all_slvt.v: netlist of SLVT cells only, over the SLVT limit
// ----------------------------------------------------------------------------

module vt_share_all_slvt (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_SL u_flop (.CLK(clk), .D(n2), .QN(y));
endmodule
