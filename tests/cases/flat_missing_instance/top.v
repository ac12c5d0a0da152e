// ----------------------------------------------------------------------------
// top.v: top of the flat timing case, u_part_1 missing
// ----------------------------------------------------------------------------

module flat_top (clk, a, y);
 input clk;
 input a;
 output y;
 wire clk_buffered;
 wire a_q;
 wire part_y0;
 wire y_q;
 BUFx4_ASAP7_75t_R u_clock (.A(clk), .Y(clk_buffered));
 DFFHQNx1_ASAP7_75t_R r_launch (.CLK(clk_buffered), .D(a), .QN(a_q));
 flat_part u_part_0 (.clk(clk_buffered), .a(a_q), .y(part_y0));
 DFFHQNx1_ASAP7_75t_R r_capture (.CLK(clk_buffered), .D(part_y0), .QN(y_q));
 BUFx2_ASAP7_75t_R u_out (.A(y_q), .Y(y));
endmodule
