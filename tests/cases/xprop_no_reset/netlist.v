// ----------------------------------------------------------------------------
// netlist.v: top stand-in whose wake_valid register has no reset
// ----------------------------------------------------------------------------

// Every control output comes from a register cleared by its synchronised
// reset, except wake_valid. Its register only holds or sets, so it starts
// unknown and stays unknown with fab_rsp_valid at 0.
module acb (cfg_ack, cfg_clk, cfg_req, cfg_rst_n, cfg_write, clk, cmd_ready, cmd_valid,
    fab_rd_ready, fab_rd_valid, fab_rsp_credit, fab_rsp_valid, rst_n, scan_en, wake_valid,
    cfg_addr, cfg_rdata, cfg_wdata, cmd_data, fab_rd_addr, fab_rd_tag, fab_rsp_data,
    fab_rsp_tag, ls_req_addr, ls_req_data, ls_req_mask, ls_req_op, ls_req_ready,
    ls_req_valid, ls_req_warp, ls_ret_data, ls_ret_valid, scan_in, scan_out, wake_mask);
  output         cfg_ack;
  input          cfg_clk;
  input          cfg_req;
  input          cfg_rst_n;
  input          cfg_write;
  input          clk;
  output         cmd_ready;
  input          cmd_valid;
  input          fab_rd_ready;
  output         fab_rd_valid;
  output         fab_rsp_credit;
  input          fab_rsp_valid;
  input          rst_n;
  input          scan_en;
  output         wake_valid;
  input  [7:0]   cfg_addr;
  output [31:0]  cfg_rdata;
  input  [31:0]  cfg_wdata;
  input  [127:0] cmd_data;
  output [47:0]  fab_rd_addr;
  output [8:0]   fab_rd_tag;
  input  [511:0] fab_rsp_data;
  input  [8:0]   fab_rsp_tag;
  input  [103:0] ls_req_addr;
  input  [511:0] ls_req_data;
  input  [63:0]  ls_req_mask;
  input  [23:0]  ls_req_op;
  output [7:0]   ls_req_ready;
  input  [7:0]   ls_req_valid;
  input  [47:0]  ls_req_warp;
  output [511:0] ls_ret_data;
  output [7:0]   ls_ret_valid;
  input  [11:0]  scan_in;
  output [11:0]  scan_out;
  output [47:0]  wake_mask;

  wire rst_meta, rst_sync_n, in_reset;
  wire cfg_rst_meta, cfg_rst_sync_n;
  wire ready_q, ret_d, ret_q, read_d, read_q, credit_d, credit_q;
  wire wake_d, wake_q, ack_d, low;

  // Reset synchronisers
  DFFHQNx1_ASAP7_75t_R s_rst_0 (.CLK(clk), .D(rst_n), .QN(rst_meta));
  DFFHQNx1_ASAP7_75t_R s_rst_1 (.CLK(clk), .D(rst_meta), .QN(rst_sync_n));
  INVx1_ASAP7_75t_R    i_rst   (.A(rst_sync_n), .Y(in_reset));
  DFFHQNx1_ASAP7_75t_R s_cfg_0 (.CLK(cfg_clk), .D(cfg_rst_n), .QN(cfg_rst_meta));
  DFFHQNx1_ASAP7_75t_R s_cfg_1 (.CLK(cfg_clk), .D(cfg_rst_meta), .QN(cfg_rst_sync_n));

  // Readies
  DFFHQNx1_ASAP7_75t_R f_ready (.CLK(clk), .D(in_reset), .QN(ready_q));

  // Valids and credit, cleared in reset
  NAND2xp5_ASAP7_75t_R g_ret    (.A(rst_sync_n), .B(ls_req_valid[0]), .Y(ret_d));
  DFFHQNx1_ASAP7_75t_R f_ret    (.CLK(clk), .D(ret_d), .QN(ret_q));
  NAND2xp5_ASAP7_75t_R g_read   (.A(rst_sync_n), .B(cmd_valid), .Y(read_d));
  DFFHQNx1_ASAP7_75t_R f_read   (.CLK(clk), .D(read_d), .QN(read_q));
  NAND2xp5_ASAP7_75t_R g_credit (.A(rst_sync_n), .B(fab_rsp_valid), .Y(credit_d));
  DFFHQNx1_ASAP7_75t_R f_credit (.CLK(clk), .D(credit_d), .QN(credit_q));

  // Wake with no reset term
  NOR2xp33_ASAP7_75t_R g_wake (.A(wake_q), .B(fab_rsp_valid), .Y(wake_d));
  DFFHQNx1_ASAP7_75t_R f_wake (.CLK(clk), .D(wake_d), .QN(wake_q));

  // Register acknowledge
  NAND2xp5_ASAP7_75t_R g_ack (.A(cfg_rst_sync_n), .B(cfg_req), .Y(ack_d));
  DFFHQNx1_ASAP7_75t_R f_ack (.CLK(cfg_clk), .D(ack_d), .QN(cfg_ack));

  // Outputs
  TIELOx1_ASAP7_75t_R t_low (.L(low));

  assign ls_req_ready   = {8{ready_q}};
  assign cmd_ready      = ready_q;
  assign ls_ret_valid   = {8{ret_q}};
  assign fab_rd_valid   = read_q;
  assign fab_rsp_credit = credit_q;
  assign wake_valid     = wake_q;
  assign ls_ret_data    = {512{low}};
  assign wake_mask      = {48{low}};
  assign fab_rd_addr    = {48{low}};
  assign fab_rd_tag     = {9{low}};
  assign cfg_rdata      = {32{low}};
  assign scan_out       = {12{low}};

endmodule
