// ----------------------------------------------------------------------------
// netlist.v: two scan chains, the second cut at f5
// ----------------------------------------------------------------------------

// Chain 0 passes a clock gate, an inverter and all three flavours, as a
// placed chain may. Chain 1 should run f4, f5, f6, but the SI of f5 is
// tied low, so nothing of scan_in[1] reaches scan_out[1].
module scan_shift_case (clk, rst_n, scan_en, scan_in, scan_out, data);
  input        clk;
  input        rst_n;
  input        scan_en;
  input  [1:0] scan_in;
  output [1:0] scan_out;
  input  [3:0] data;

  wire gated_clk;
  wire in0, q0, q1, q2, q2_inverted, q3;
  wire q4, q5, q6, low;
  wire d0, d1;

  // Functional logic
  AND2x2_ASAP7_75t_R g_and (.A(data[0]), .B(rst_n), .Y(d0));
  XOR2x1_ASAP7_75t_L g_xor (.A(data[1]), .B(q3), .Y(d1));
  ICGx2_ASAP7_75t_R  g_gate (.CLK(clk), .ENA(data[2]), .SE(scan_en), .GCLK(gated_clk));

  // Chain 0
  BUFx2_ASAP7_75t_SL   b_in0 (.A(scan_in[0]), .Y(in0));
  SDFHx1_ASAP7_75t_L   f0 (.CLK(clk),       .D(d0),      .SE(scan_en), .SI(in0),         .QN(q0));
  SDFHx2_ASAP7_75t_R   f1 (.CLK(gated_clk), .D(d1),      .SE(scan_en), .SI(q0),          .QN(q1));
  SDFHx1_ASAP7_75t_SL  f2 (.CLK(gated_clk), .D(q1),      .SE(scan_en), .SI(q1),          .QN(q2));
  INVx1_ASAP7_75t_L    i_q2 (.A(q2), .Y(q2_inverted));
  SDFHx3_ASAP7_75t_L   f3 (.CLK(clk),       .D(data[3]), .SE(scan_en), .SI(q2_inverted), .QN(q3));
  BUFx2_ASAP7_75t_R    b_out0 (.A(q3), .Y(scan_out[0]));

  // Chain 1, cut at f5
  TIELOx1_ASAP7_75t_L  t_low (.L(low));
  SDFHx1_ASAP7_75t_L   f4 (.CLK(clk),       .D(d0),      .SE(scan_en), .SI(scan_in[1]),  .QN(q4));
  SDFHx1_ASAP7_75t_L   f5 (.CLK(gated_clk), .D(q4),      .SE(scan_en), .SI(low),         .QN(q5));
  SDFHx1_ASAP7_75t_R   f6 (.CLK(clk),       .D(q5),      .SE(scan_en), .SI(q5),          .QN(q6));
  BUFx2_ASAP7_75t_R    b_out1 (.A(q6), .Y(scan_out[1]));

endmodule
