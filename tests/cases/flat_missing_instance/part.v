// ----------------------------------------------------------------------------
// part.v: partition of the flat timing case
// ----------------------------------------------------------------------------

module flat_part (clk, a, y);
 input clk;
 input a;
 output y;
 wire a_q;
 wire mid;
 wire y_q;
 DFFHQNx1_ASAP7_75t_R r_in (.CLK(clk), .D(a), .QN(a_q));
 INVx1_ASAP7_75t_R u_mid (.A(a_q), .Y(mid));
 DFFHQNx1_ASAP7_75t_R r_out (.CLK(clk), .D(mid), .QN(y_q));
 BUFx2_ASAP7_75t_R u_out (.A(y_q), .Y(y));
endmodule
