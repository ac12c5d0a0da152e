// ----------------------------------------------------------------------------
// acb.sv: asynchronous copy and barrier unit, top level
// ----------------------------------------------------------------------------

module acb
  import acb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      cfg_clk,
  input  logic                      cfg_rst_n,
  input  logic                      scan_en,
  input  logic [TOP_CHAINS-1:0]     scan_in,
  output logic [TOP_CHAINS-1:0]     scan_out,

  // Load-store requests
  input  logic [LANES-1:0]          ls_req_valid,
  input  logic [LANES*OP_W-1:0]     ls_req_op,
  input  logic [LANES*WARP_W-1:0]   ls_req_warp,
  input  logic [LANES*ADDR_W-1:0]   ls_req_addr,
  input  logic [LANES*WORD_W-1:0]   ls_req_data,
  input  logic [LANES*MASK_W-1:0]   ls_req_mask,
  output logic [LANES-1:0]          ls_req_ready,

  // Load-store returns
  output logic [LANES-1:0]          ls_ret_valid,
  output logic [LANES*WORD_W-1:0]   ls_ret_data,

  // Copy commands
  input  logic                      cmd_valid,
  input  logic [CMD_W-1:0]          cmd_data,
  output logic                      cmd_ready,

  // Fabric reads
  output logic                      fab_rd_valid,
  output logic [FAB_ADDR_W-1:0]     fab_rd_addr,
  output logic [TAG_W-1:0]          fab_rd_tag,
  input  logic                      fab_rd_ready,

  // Fabric responses
  input  logic                      fab_rsp_valid,
  input  logic [TAG_W-1:0]          fab_rsp_tag,
  input  logic [SECTOR_W-1:0]       fab_rsp_data,
  output logic                      fab_rsp_credit,

  // Warp wake
  output logic                      wake_valid,
  output logic [WARPS-1:0]          wake_mask,

  // Register port
  input  logic                      cfg_req,
  input  logic                      cfg_write,
  input  logic [CFG_ADDR_W-1:0]     cfg_addr,
  input  logic [CFG_DATA_W-1:0]     cfg_wdata,
  output logic                      cfg_ack,
  output logic [CFG_DATA_W-1:0]     cfg_rdata
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic reset_sync_n;
  logic core_rst_n;
  logic port_rst_n;
  logic cfg_reset_n;

  acb_sync u_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (reset_sync_n)
  );

  // One stage here for the one inside each partition, so all leave reset together
  always_ff @(posedge clk) begin
    core_rst_n <= reset_sync_n;
  end

  // Port registers clear one cycle early, so no port shows a transfer while
  // the logic behind it is in reset.
  assign port_rst_n = reset_sync_n & core_rst_n;

  acb_sync u_cfg_reset_sync (
    .clk (cfg_clk),
    .d   (cfg_rst_n),
    .q   (cfg_reset_n)
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  localparam int TICKET_W = 5;

  logic [LANES-1:0]                lane_kill;
  logic [LANES-1:0]                lane_cancel;
  logic [LANES-1:0]                take_wait;
  logic [LANES-1:0]                take_turn;
  logic [LANES-1:0]                wait_turn;
  logic [LANES-1:0]                wait_first;
  logic [LANES*WARP_W-1:0]         wait_warp;
  logic [LANES*ADDR_W-1:0]         wait_addr;
  logic [LANES-1:0]                wait_parity;
  logic [LANES-1:0]                wait_hold;
  logic [LANES-1:0]                wait_won;
  logic                            wait_free;
  logic [LANES-1:0][GROUPS-1:0]    lane_valid;
  logic [LANES-1:0][OP_W-1:0]      lane_op;
  logic [LANES-1:0][WARP_W-1:0]    lane_warp;
  logic [LANES-1:0][ROW_W-1:0]     lane_row;
  logic [LANES-1:0][BANK_W-1:0]    lane_bank;
  logic [LANES-1:0][WORD_W-1:0]    lane_data;
  logic [LANES-1:0][MASK_W-1:0]    lane_mask;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    acb_top_lane u_lane (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .port_rst_n  (port_rst_n),
      .scan_en     (scan_en),
      .req_valid   (ls_req_valid[l]),
      .req_op      (ls_req_op[l*OP_W +: OP_W]),
      .req_warp    (ls_req_warp[l*WARP_W +: WARP_W]),
      .req_addr    (ls_req_addr[l*ADDR_W +: ADDR_W]),
      .req_data    (ls_req_data[l*WORD_W +: WORD_W]),
      .req_mask    (ls_req_mask[l*MASK_W +: MASK_W]),
      .req_ready   (ls_req_ready[l]),
      .kill        (lane_kill[l]),
      .take_wait   (take_wait[l]),
      .take_turn   (take_turn[l]),
      .wait_turn   (wait_turn[l]),
      .wait_hold   (wait_hold[l]),
      .wait_won    (wait_won[l]),
      .wait_free   (wait_free),
      .wait_first  (wait_first[l]),
      .wait_warp   (wait_warp[l*WARP_W +: WARP_W]),
      .wait_addr   (wait_addr[l*ADDR_W +: ADDR_W]),
      .cancel      (lane_cancel[l]),
      .send_valid  (lane_valid[l]),
      .send_op     (lane_op[l]),
      .send_warp   (lane_warp[l]),
      .send_row    (lane_row[l]),
      .send_bank   (lane_bank[l]),
      .send_data   (lane_data[l]),
      .send_mask   (lane_mask[l])
    );

    assign wait_parity[l] = lane_data[l][0];
  end

  // --------------------------------------------------------------------------
  // Bank group ports
  // --------------------------------------------------------------------------

  // Port p of groups 0 and 1 is lane p. Groups 2 and 3 are placed mirrored,
  // and their port p is lane 7-p. Ports 4 to 7 of every group are fed by the
  // copy engine's feedthrough.
  logic [GROUPS-1:0][LANES-1:0]           group_req_valid;
  logic [GROUPS-1:0][LANES*OP_W-1:0]      group_req_op;
  logic [GROUPS-1:0][LANES*WARP_W-1:0]    group_req_warp;
  logic [GROUPS-1:0][LANES*ROW_W-1:0]     group_req_row;
  logic [GROUPS-1:0][LANES*BANK_W-1:0]    group_req_bank;
  logic [GROUPS-1:0][LANES*WORD_W-1:0]    group_req_data;
  logic [GROUPS-1:0][LANES*MASK_W-1:0]    group_req_mask;
  logic [GROUPS-1:0][LANES-1:0]           group_kill;
  logic [GROUPS-1:0][LANES-1:0]           group_stall;
  logic [GROUPS-1:0][LANES-1:0]           group_ret_valid;
  logic [GROUPS-1:0][LANES*WORD_W-1:0]    group_ret_data;

  logic [GROUPS*4-1:0]                    xreq_valid;
  logic [GROUPS*4*OP_W-1:0]               xreq_op;
  logic [GROUPS*4*WARP_W-1:0]             xreq_warp;
  logic [GROUPS*4*ROW_W-1:0]              xreq_row;
  logic [GROUPS*4*BANK_W-1:0]             xreq_bank;
  logic [GROUPS*4*WORD_W-1:0]             xreq_data;
  logic [GROUPS*4*MASK_W-1:0]             xreq_mask;
  logic [GROUPS*4-1:0]                    xret_valid;
  logic [GROUPS*4*WORD_W-1:0]             xret_data;
  logic [GROUPS*4-1:0]                    xin_req_valid;
  logic [GROUPS*4*OP_W-1:0]               xin_req_op;
  logic [GROUPS*4*WARP_W-1:0]             xin_req_warp;
  logic [GROUPS*4*ROW_W-1:0]              xin_req_row;
  logic [GROUPS*4*BANK_W-1:0]             xin_req_bank;
  logic [GROUPS*4*WORD_W-1:0]             xin_req_data;
  logic [GROUPS*4*MASK_W-1:0]             xin_req_mask;
  logic [GROUPS*4-1:0]                    xout_ret_valid;
  logic [GROUPS*4*WORD_W-1:0]             xout_ret_data;

  for (genvar g = 0; g < GROUPS; g++) begin : g_port
    for (genvar p = 0; p < 4; p++) begin : g_near
      localparam int LANE = (g < 2) ? p : LANES - 1 - p;

      assign group_req_valid[g][p]                 = lane_valid[LANE][g];
      assign group_req_op[g][p*OP_W +: OP_W]       = lane_op[LANE];
      assign group_req_warp[g][p*WARP_W +: WARP_W] = lane_warp[LANE];
      assign group_req_row[g][p*ROW_W +: ROW_W]    = lane_row[LANE];
      assign group_req_bank[g][p*BANK_W +: BANK_W] = lane_bank[LANE];
      assign group_req_data[g][p*WORD_W +: WORD_W] = lane_data[LANE];
      assign group_req_mask[g][p*MASK_W +: MASK_W] = lane_mask[LANE];
    end

    assign group_req_valid[g][7:4]                 = xreq_valid[g*4 +: 4];
    assign group_req_op[g][4*OP_W +: 4*OP_W]       = xreq_op[g*4*OP_W +: 4*OP_W];
    assign group_req_warp[g][4*WARP_W +: 4*WARP_W] = xreq_warp[g*4*WARP_W +: 4*WARP_W];
    assign group_req_row[g][4*ROW_W +: 4*ROW_W]    = xreq_row[g*4*ROW_W +: 4*ROW_W];
    assign group_req_bank[g][4*BANK_W +: 4*BANK_W] = xreq_bank[g*4*BANK_W +: 4*BANK_W];
    assign group_req_data[g][4*WORD_W +: 4*WORD_W] = xreq_data[g*4*WORD_W +: 4*WORD_W];
    assign group_req_mask[g][4*MASK_W +: 4*MASK_W] = xreq_mask[g*4*MASK_W +: 4*MASK_W];
    assign xret_valid[g*4 +: 4]                    = group_ret_valid[g][7:4];
    assign xret_data[g*4*WORD_W +: 4*WORD_W]       = group_ret_data[g][4*WORD_W +: 4*WORD_W];
  end

  // Far lanes: group g carries four lanes of its own side through its area
  // to the copy engine, for the group gf across it. Set j is far group gf's
  // port 4+j, which is lane 4+j for groups 0 and 1 and lane 3-j for the
  // mirrored groups 2 and 3.
  logic [GROUPS-1:0][3:0]                 far_in_valid;
  logic [GROUPS-1:0][4*OP_W-1:0]          far_in_op;
  logic [GROUPS-1:0][4*WARP_W-1:0]        far_in_warp;
  logic [GROUPS-1:0][4*ROW_W-1:0]         far_in_row;
  logic [GROUPS-1:0][4*BANK_W-1:0]        far_in_bank;
  logic [GROUPS-1:0][4*WORD_W-1:0]        far_in_data;
  logic [GROUPS-1:0][4*MASK_W-1:0]        far_in_mask;
  logic [GROUPS-1:0][3:0]                 far_out_valid;
  logic [GROUPS-1:0][4*OP_W-1:0]          far_out_op;
  logic [GROUPS-1:0][4*WARP_W-1:0]        far_out_warp;
  logic [GROUPS-1:0][4*ROW_W-1:0]         far_out_row;
  logic [GROUPS-1:0][4*BANK_W-1:0]        far_out_bank;
  logic [GROUPS-1:0][4*WORD_W-1:0]        far_out_data;
  logic [GROUPS-1:0][4*MASK_W-1:0]        far_out_mask;
  logic [GROUPS-1:0][3:0]                 far_back_valid;
  logic [GROUPS-1:0][4*WORD_W-1:0]        far_back_data;
  logic [GROUPS-1:0][3:0]                 far_home_valid;
  logic [GROUPS-1:0][4*WORD_W-1:0]        far_home_data;

  for (genvar g = 0; g < GROUPS; g++) begin : g_far
    localparam int FAR = (g + 2) % GROUPS;

    for (genvar j = 0; j < 4; j++) begin : g_set
      localparam int LANE = (FAR < 2) ? 4 + j : 3 - j;

      assign far_in_valid[g][j]                 = lane_valid[LANE][FAR];
      assign far_in_op[g][j*OP_W +: OP_W]       = lane_op[LANE];
      assign far_in_warp[g][j*WARP_W +: WARP_W] = lane_warp[LANE];
      assign far_in_row[g][j*ROW_W +: ROW_W]    = lane_row[LANE];
      assign far_in_bank[g][j*BANK_W +: BANK_W] = lane_bank[LANE];
      assign far_in_data[g][j*WORD_W +: WORD_W] = lane_data[LANE];
      assign far_in_mask[g][j*MASK_W +: MASK_W] = lane_mask[LANE];
    end

    assign xin_req_valid[FAR*4 +: 4]                 = far_out_valid[g];
    assign xin_req_op[FAR*4*OP_W +: 4*OP_W]          = far_out_op[g];
    assign xin_req_warp[FAR*4*WARP_W +: 4*WARP_W]    = far_out_warp[g];
    assign xin_req_row[FAR*4*ROW_W +: 4*ROW_W]       = far_out_row[g];
    assign xin_req_bank[FAR*4*BANK_W +: 4*BANK_W]    = far_out_bank[g];
    assign xin_req_data[FAR*4*WORD_W +: 4*WORD_W]    = far_out_data[g];
    assign xin_req_mask[FAR*4*MASK_W +: 4*MASK_W]    = far_out_mask[g];
    assign far_back_valid[g]                         = xout_ret_valid[FAR*4 +: 4];
    assign far_back_data[g]                          = xout_ret_data[FAR*4*WORD_W +: 4*WORD_W];
  end

  // --------------------------------------------------------------------------
  // Bank groups
  // --------------------------------------------------------------------------

  logic [GROUPS-1:0]                      sector_valid;
  logic [GROUPS*ROW_W-1:0]                sector_row;
  logic [GROUPS*BANKS-1:0]                sector_mask;
  logic [GROUPS*SECTOR_W-1:0]             sector_data;
  logic [GROUPS-1:0]                      update_valid;
  logic [GROUPS*BANK_W-1:0]               update_bank;
  logic [GROUPS*ROW_W-1:0]                update_row;
  logic [GROUPS*BYTES_W-1:0]              update_bytes;
  logic [GROUPS-1:0]                      update_full;
  logic [GROUPS*2*EV_KIND_W-1:0]          group_event_kind;
  logic [GROUPS*2*BANK_W-1:0]             group_event_bank;
  logic [GROUPS*2*ROW_W-1:0]              group_event_row;
  logic [GROUPS*2-1:0]                    group_event_phase;
  logic [GROUPS*2*WARP_W-1:0]             group_event_warp;

  acb_bank_group u_bank_group_0 (
    .clk            (clk),
    .rst_n          (reset_sync_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0]),
    .group_mirror   (1'b0),
    .lane_req_valid (group_req_valid[0]),
    .lane_req_op    (group_req_op[0]),
    .lane_req_warp  (group_req_warp[0]),
    .lane_req_row   (group_req_row[0]),
    .lane_req_bank  (group_req_bank[0]),
    .lane_req_data  (group_req_data[0]),
    .lane_req_mask  (group_req_mask[0]),
    .lane_kill      (group_kill[0]),
    .lane_stall     (group_stall[0]),
    .lane_ret_valid (group_ret_valid[0]),
    .lane_ret_data  (group_ret_data[0]),
    .sector_valid   (sector_valid[0]),
    .sector_row     (sector_row[0*ROW_W +: ROW_W]),
    .sector_mask    (sector_mask[0*BANKS +: BANKS]),
    .sector_data    (sector_data[0*SECTOR_W +: SECTOR_W]),
    .update_valid   (update_valid[0]),
    .update_bank    (update_bank[0*BANK_W +: BANK_W]),
    .update_row     (update_row[0*ROW_W +: ROW_W]),
    .update_bytes   (update_bytes[0*BYTES_W +: BYTES_W]),
    .update_full    (update_full[0]),
    .event_kind     (group_event_kind[0*2*EV_KIND_W +: 2*EV_KIND_W]),
    .event_bank     (group_event_bank[0*2*BANK_W +: 2*BANK_W]),
    .event_row      (group_event_row[0*2*ROW_W +: 2*ROW_W]),
    .event_phase    (group_event_phase[0*2 +: 2]),
    .event_warp     (group_event_warp[0*2*WARP_W +: 2*WARP_W]),
    .far_req_in_valid  (far_in_valid[0]),
    .far_req_in_op     (far_in_op[0]),
    .far_req_in_warp   (far_in_warp[0]),
    .far_req_in_row    (far_in_row[0]),
    .far_req_in_bank   (far_in_bank[0]),
    .far_req_in_data   (far_in_data[0]),
    .far_req_in_mask   (far_in_mask[0]),
    .far_req_out_valid (far_out_valid[0]),
    .far_req_out_op    (far_out_op[0]),
    .far_req_out_warp  (far_out_warp[0]),
    .far_req_out_row   (far_out_row[0]),
    .far_req_out_bank  (far_out_bank[0]),
    .far_req_out_data  (far_out_data[0]),
    .far_req_out_mask  (far_out_mask[0]),
    .far_ret_in_valid  (far_back_valid[0]),
    .far_ret_in_data   (far_back_data[0]),
    .far_ret_out_valid (far_home_valid[0]),
    .far_ret_out_data  (far_home_data[0])
  );

  acb_bank_group u_bank_group_1 (
    .clk            (clk),
    .rst_n          (reset_sync_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2]),
    .group_mirror   (1'b0),
    .lane_req_valid (group_req_valid[1]),
    .lane_req_op    (group_req_op[1]),
    .lane_req_warp  (group_req_warp[1]),
    .lane_req_row   (group_req_row[1]),
    .lane_req_bank  (group_req_bank[1]),
    .lane_req_data  (group_req_data[1]),
    .lane_req_mask  (group_req_mask[1]),
    .lane_kill      (group_kill[1]),
    .lane_stall     (group_stall[1]),
    .lane_ret_valid (group_ret_valid[1]),
    .lane_ret_data  (group_ret_data[1]),
    .sector_valid   (sector_valid[1]),
    .sector_row     (sector_row[1*ROW_W +: ROW_W]),
    .sector_mask    (sector_mask[1*BANKS +: BANKS]),
    .sector_data    (sector_data[1*SECTOR_W +: SECTOR_W]),
    .update_valid   (update_valid[1]),
    .update_bank    (update_bank[1*BANK_W +: BANK_W]),
    .update_row     (update_row[1*ROW_W +: ROW_W]),
    .update_bytes   (update_bytes[1*BYTES_W +: BYTES_W]),
    .update_full    (update_full[1]),
    .event_kind     (group_event_kind[1*2*EV_KIND_W +: 2*EV_KIND_W]),
    .event_bank     (group_event_bank[1*2*BANK_W +: 2*BANK_W]),
    .event_row      (group_event_row[1*2*ROW_W +: 2*ROW_W]),
    .event_phase    (group_event_phase[1*2 +: 2]),
    .event_warp     (group_event_warp[1*2*WARP_W +: 2*WARP_W]),
    .far_req_in_valid  (far_in_valid[1]),
    .far_req_in_op     (far_in_op[1]),
    .far_req_in_warp   (far_in_warp[1]),
    .far_req_in_row    (far_in_row[1]),
    .far_req_in_bank   (far_in_bank[1]),
    .far_req_in_data   (far_in_data[1]),
    .far_req_in_mask   (far_in_mask[1]),
    .far_req_out_valid (far_out_valid[1]),
    .far_req_out_op    (far_out_op[1]),
    .far_req_out_warp  (far_out_warp[1]),
    .far_req_out_row   (far_out_row[1]),
    .far_req_out_bank  (far_out_bank[1]),
    .far_req_out_data  (far_out_data[1]),
    .far_req_out_mask  (far_out_mask[1]),
    .far_ret_in_valid  (far_back_valid[1]),
    .far_ret_in_data   (far_back_data[1]),
    .far_ret_out_valid (far_home_valid[1]),
    .far_ret_out_data  (far_home_data[1])
  );

  acb_bank_group u_bank_group_2 (
    .clk            (clk),
    .rst_n          (reset_sync_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4]),
    .group_mirror   (1'b1),
    .lane_req_valid (group_req_valid[2]),
    .lane_req_op    (group_req_op[2]),
    .lane_req_warp  (group_req_warp[2]),
    .lane_req_row   (group_req_row[2]),
    .lane_req_bank  (group_req_bank[2]),
    .lane_req_data  (group_req_data[2]),
    .lane_req_mask  (group_req_mask[2]),
    .lane_kill      (group_kill[2]),
    .lane_stall     (group_stall[2]),
    .lane_ret_valid (group_ret_valid[2]),
    .lane_ret_data  (group_ret_data[2]),
    .sector_valid   (sector_valid[2]),
    .sector_row     (sector_row[2*ROW_W +: ROW_W]),
    .sector_mask    (sector_mask[2*BANKS +: BANKS]),
    .sector_data    (sector_data[2*SECTOR_W +: SECTOR_W]),
    .update_valid   (update_valid[2]),
    .update_bank    (update_bank[2*BANK_W +: BANK_W]),
    .update_row     (update_row[2*ROW_W +: ROW_W]),
    .update_bytes   (update_bytes[2*BYTES_W +: BYTES_W]),
    .update_full    (update_full[2]),
    .event_kind     (group_event_kind[2*2*EV_KIND_W +: 2*EV_KIND_W]),
    .event_bank     (group_event_bank[2*2*BANK_W +: 2*BANK_W]),
    .event_row      (group_event_row[2*2*ROW_W +: 2*ROW_W]),
    .event_phase    (group_event_phase[2*2 +: 2]),
    .event_warp     (group_event_warp[2*2*WARP_W +: 2*WARP_W]),
    .far_req_in_valid  (far_in_valid[2]),
    .far_req_in_op     (far_in_op[2]),
    .far_req_in_warp   (far_in_warp[2]),
    .far_req_in_row    (far_in_row[2]),
    .far_req_in_bank   (far_in_bank[2]),
    .far_req_in_data   (far_in_data[2]),
    .far_req_in_mask   (far_in_mask[2]),
    .far_req_out_valid (far_out_valid[2]),
    .far_req_out_op    (far_out_op[2]),
    .far_req_out_warp  (far_out_warp[2]),
    .far_req_out_row   (far_out_row[2]),
    .far_req_out_bank  (far_out_bank[2]),
    .far_req_out_data  (far_out_data[2]),
    .far_req_out_mask  (far_out_mask[2]),
    .far_ret_in_valid  (far_back_valid[2]),
    .far_ret_in_data   (far_back_data[2]),
    .far_ret_out_valid (far_home_valid[2]),
    .far_ret_out_data  (far_home_data[2])
  );

  acb_bank_group u_bank_group_3 (
    .clk            (clk),
    .rst_n          (reset_sync_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6]),
    .group_mirror   (1'b1),
    .lane_req_valid (group_req_valid[3]),
    .lane_req_op    (group_req_op[3]),
    .lane_req_warp  (group_req_warp[3]),
    .lane_req_row   (group_req_row[3]),
    .lane_req_bank  (group_req_bank[3]),
    .lane_req_data  (group_req_data[3]),
    .lane_req_mask  (group_req_mask[3]),
    .lane_kill      (group_kill[3]),
    .lane_stall     (group_stall[3]),
    .lane_ret_valid (group_ret_valid[3]),
    .lane_ret_data  (group_ret_data[3]),
    .sector_valid   (sector_valid[3]),
    .sector_row     (sector_row[3*ROW_W +: ROW_W]),
    .sector_mask    (sector_mask[3*BANKS +: BANKS]),
    .sector_data    (sector_data[3*SECTOR_W +: SECTOR_W]),
    .update_valid   (update_valid[3]),
    .update_bank    (update_bank[3*BANK_W +: BANK_W]),
    .update_row     (update_row[3*ROW_W +: ROW_W]),
    .update_bytes   (update_bytes[3*BYTES_W +: BYTES_W]),
    .update_full    (update_full[3]),
    .event_kind     (group_event_kind[3*2*EV_KIND_W +: 2*EV_KIND_W]),
    .event_bank     (group_event_bank[3*2*BANK_W +: 2*BANK_W]),
    .event_row      (group_event_row[3*2*ROW_W +: 2*ROW_W]),
    .event_phase    (group_event_phase[3*2 +: 2]),
    .event_warp     (group_event_warp[3*2*WARP_W +: 2*WARP_W]),
    .far_req_in_valid  (far_in_valid[3]),
    .far_req_in_op     (far_in_op[3]),
    .far_req_in_warp   (far_in_warp[3]),
    .far_req_in_row    (far_in_row[3]),
    .far_req_in_bank   (far_in_bank[3]),
    .far_req_in_data   (far_in_data[3]),
    .far_req_in_mask   (far_in_mask[3]),
    .far_req_out_valid (far_out_valid[3]),
    .far_req_out_op    (far_out_op[3]),
    .far_req_out_warp  (far_out_warp[3]),
    .far_req_out_row   (far_out_row[3]),
    .far_req_out_bank  (far_out_bank[3]),
    .far_req_out_data  (far_out_data[3]),
    .far_req_out_mask  (far_out_mask[3]),
    .far_ret_in_valid  (far_back_valid[3]),
    .far_ret_in_data   (far_back_data[3]),
    .far_ret_out_valid (far_home_valid[3]),
    .far_ret_out_data  (far_home_data[3])
  );

  // --------------------------------------------------------------------------
  // Wait order
  // --------------------------------------------------------------------------

  // The lanes' first waits are ordered here, in the strip beside the lanes,
  // because a held wait returns to its lane in the same cycle. The wait
  // entries and the wake are in the copy engine.
  logic [GROUPS*2*EV_KIND_W-1:0] applied_kind;
  logic [GROUPS*2*WARP_W-1:0]    applied_warp;
  logic                          store_valid;
  logic [WARP_W-1:0]             store_warp;
  logic [ADDR_W:0]               store_word;

  acb_top_wait_order #(
    .TICKET_W (TICKET_W)
  ) u_wait_order (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .take_wait    (take_wait),
    .take_turn    (take_turn),
    .kill         (lane_kill),
    .cancel       (lane_cancel),
    .wait_first   (wait_first),
    .wait_warp    (wait_warp),
    .wait_addr    (wait_addr),
    .wait_parity  (wait_parity),
    .wait_turn    (wait_turn),
    .wait_hold    (wait_hold),
    .wait_won     (wait_won),
    .wait_free    (wait_free),
    .applied_kind (applied_kind),
    .applied_warp (applied_warp),
    .store_valid  (store_valid),
    .store_warp   (store_warp),
    .store_word   (store_word)
  );

  // --------------------------------------------------------------------------
  // Copy engine
  // --------------------------------------------------------------------------

  logic                       engine_cmd_valid;
  logic [CMD_W-1:0]           engine_cmd_data;
  logic                       engine_cmd_ready;
  logic                       engine_read_valid;
  logic [FAB_ADDR_W-1:0]      engine_read_addr;
  logic [TAG_W-1:0]           engine_read_tag;
  logic                       engine_read_ready;
  logic                       response_valid;
  logic [TAG_W-1:0]           response_tag;
  logic [SECTOR_W-1:0]        response_data;
  logic                       response_credit;

  logic                       ce_enable;
  logic                       ce_invalidate;
  logic                       ce_busy;
  logic                       ce_quiet;
  logic                       unknown_tag_pulse;
  logic                       copy_done_pulse;
  logic                       sector_pulse;

  // Far returns: the two far groups of a lane, each brought home through a
  // near group, merged by AND-OR
  logic [LANES-1:0]           far_valid;
  logic [LANES*WORD_W-1:0]    far_data;

  for (genvar l = 0; l < LANES; l++) begin : g_far_return
    localparam int HOME = (l < 4) ? 0 : 2;
    localparam int SET  = (l < 4) ? 3 - l : l - 4;

    assign far_valid[l] = far_home_valid[HOME][SET] | far_home_valid[HOME+1][SET];
    assign far_data[l*WORD_W +: WORD_W] =
        (far_home_data[HOME][SET*WORD_W +: WORD_W] & {WORD_W{far_home_valid[HOME][SET]}})
      | (far_home_data[HOME+1][SET*WORD_W +: WORD_W] & {WORD_W{far_home_valid[HOME+1][SET]}});
  end

  // The copy engine also forms lane_kill, from every group's stalls and the
  // lanes' cancels, because it lies between the groups' bands.
  acb_copy_engine u_copy_engine (
    .clk               (clk),
    .rst_n             (reset_sync_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[9:8]),
    .scan_out          (scan_out[9:8]),
    .cmd_valid         (engine_cmd_valid),
    .cmd_data          (engine_cmd_data),
    .cmd_ready         (engine_cmd_ready),
    .fab_rd_valid      (engine_read_valid),
    .fab_rd_addr       (engine_read_addr),
    .fab_rd_tag        (engine_read_tag),
    .fab_rd_ready      (engine_read_ready),
    .fab_rsp_valid     (response_valid),
    .fab_rsp_tag       (response_tag),
    .fab_rsp_data      (response_data),
    .fab_rsp_credit    (response_credit),
    .ce_enable         (ce_enable),
    .ce_invalidate     (ce_invalidate),
    .ce_busy           (ce_busy),
    .ce_quiet          (ce_quiet),
    .unknown_tag_pulse (unknown_tag_pulse),
    .copy_done_pulse   (copy_done_pulse),
    .sector_pulse      (sector_pulse),
    .sector_valid      (sector_valid),
    .sector_row        (sector_row),
    .sector_mask       (sector_mask),
    .sector_data       (sector_data),
    .update_valid      (update_valid),
    .update_bank       (update_bank),
    .update_row        (update_row),
    .update_bytes      (update_bytes),
    .update_full       (update_full),
    .xin_req_valid     (xin_req_valid),
    .xin_req_op        (xin_req_op),
    .xin_req_warp      (xin_req_warp),
    .xin_req_row       (xin_req_row),
    .xin_req_bank      (xin_req_bank),
    .xin_req_data      (xin_req_data),
    .xin_req_mask      (xin_req_mask),
    .xout_ret_valid    (xout_ret_valid),
    .xout_ret_data     (xout_ret_data),
    .xreq_valid        (xreq_valid),
    .xreq_op           (xreq_op),
    .xreq_warp         (xreq_warp),
    .xreq_row          (xreq_row),
    .xreq_bank         (xreq_bank),
    .xreq_data         (xreq_data),
    .xreq_mask         (xreq_mask),
    .xret_valid        (xret_valid),
    .xret_data         (xret_data),
    .group_stall       (group_stall),
    .group_kill        (group_kill),
    .lane_cancel       (lane_cancel),
    .lane_kill         (lane_kill),
    .event_kind        (group_event_kind),
    .event_bank        (group_event_bank),
    .event_row         (group_event_row),
    .event_phase       (group_event_phase),
    .event_warp        (group_event_warp),
    .applied_kind      (applied_kind),
    .applied_warp      (applied_warp),
    .store_valid       (store_valid),
    .store_warp        (store_warp),
    .store_word        (store_word),
    .wake_valid        (wake_valid),
    .wake_mask         (wake_mask)
  );

  // --------------------------------------------------------------------------
  // Lane returns
  // --------------------------------------------------------------------------

  logic [LANES-1:0]           near_a_valid;
  logic [LANES*WORD_W-1:0]    near_a_data;
  logic [LANES-1:0]           near_b_valid;
  logic [LANES*WORD_W-1:0]    near_b_data;

  for (genvar l = 0; l < LANES; l++) begin : g_near_return
    localparam int GROUP_A = (l < 4) ? 0 : 2;
    localparam int PORT    = (l < 4) ? l : LANES - 1 - l;

    assign near_a_valid[l]                 = group_ret_valid[GROUP_A][PORT];
    assign near_a_data[l*WORD_W +: WORD_W] = group_ret_data[GROUP_A][PORT*WORD_W +: WORD_W];
    assign near_b_valid[l]                 = group_ret_valid[GROUP_A+1][PORT];
    assign near_b_data[l*WORD_W +: WORD_W] = group_ret_data[GROUP_A+1][PORT*WORD_W +: WORD_W];
  end

  acb_top_return u_return (
    .clk          (clk),
    .port_rst_n   (port_rst_n),
    .scan_en      (scan_en),
    .near_a_valid (near_a_valid),
    .near_a_data  (near_a_data),
    .near_b_valid (near_b_valid),
    .near_b_data  (near_b_data),
    .far_valid    (far_valid),
    .far_data     (far_data),
    .ls_ret_valid (ls_ret_valid),
    .ls_ret_data  (ls_ret_data)
  );

  // --------------------------------------------------------------------------
  // Copy commands and fabric
  // --------------------------------------------------------------------------

  logic command_busy;
  logic read_busy;

  acb_top_skid #(
    .WIDTH (CMD_W)
  ) u_command (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .port_rst_n (port_rst_n),
    .scan_en    (scan_en),
    .in_valid   (cmd_valid),
    .in_data    (cmd_data),
    .in_ready   (cmd_ready),
    .in_enable  (ce_enable),
    .out_valid  (engine_cmd_valid),
    .out_data   (engine_cmd_data),
    .out_ready  (engine_cmd_ready),
    .busy       (command_busy)
  );

  acb_top_fabric_read u_fabric_read (
    .clk          (clk),
    .port_rst_n   (port_rst_n),
    .read_valid   (engine_read_valid),
    .read_addr    (engine_read_addr),
    .read_tag     (engine_read_tag),
    .read_ready   (engine_read_ready),
    .fab_rd_valid (fab_rd_valid),
    .fab_rd_addr  (fab_rd_addr),
    .fab_rd_tag   (fab_rd_tag),
    .fab_rd_ready (fab_rd_ready),
    .busy         (read_busy)
  );

  acb_top_fabric_response u_fabric_response (
    .clk             (clk),
    .port_rst_n      (port_rst_n),
    .scan_en         (scan_en),
    .fab_rsp_valid   (fab_rsp_valid),
    .fab_rsp_tag     (fab_rsp_tag),
    .fab_rsp_data    (fab_rsp_data),
    .fab_rsp_credit  (fab_rsp_credit),
    .response_valid  (response_valid),
    .response_tag    (response_tag),
    .response_data   (response_data),
    .response_credit (response_credit)
  );

  // --------------------------------------------------------------------------
  // Registers and register port
  // --------------------------------------------------------------------------

  logic                       access;
  logic                       access_write;
  logic [CFG_ADDR_W-1:0]      access_addr;
  logic [CFG_DATA_W-1:0]      access_wdata;
  logic [CFG_DATA_W-1:0]      access_rdata;

  acb_top_config_port u_config_port (
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_reset_n),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .access       (access),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata)
  );

  acb_top_registers u_registers (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .access            (access),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_rdata      (access_rdata),
    .ce_enable         (ce_enable),
    .ce_invalidate     (ce_invalidate),
    .ce_busy           (ce_busy | command_busy | read_busy),
    .ce_quiet          (ce_quiet),
    .unknown_tag_pulse (unknown_tag_pulse),
    .copy_done_pulse   (copy_done_pulse),
    .sector_pulse      (sector_pulse),
    .wake_valid        (wake_valid)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // The top's own chains are stitched in the layout
  logic unused_scan;

  assign scan_out[11:10] = 2'b00;
  assign unused_scan     = ^scan_in[11:10];

endmodule
