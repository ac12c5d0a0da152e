// ----------------------------------------------------------------------------
// acb_copy_engine.sv: tile copies from the fabric into the bank groups
// ----------------------------------------------------------------------------

module acb_copy_engine
  import acb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [PART_CHAINS-1:0]    scan_in,
  output logic [PART_CHAINS-1:0]    scan_out,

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

  // Control and status
  input  logic                      ce_enable,
  input  logic                      ce_invalidate,
  output logic                      ce_busy,
  output logic                      ce_quiet,
  output logic                      unknown_tag_pulse,
  output logic                      copy_done_pulse,
  output logic                      sector_pulse,

  // Sector writes and barrier updates, one set facing each group
  output logic [GROUPS-1:0]         sector_valid,
  output logic [GROUPS*ROW_W-1:0]   sector_row,
  output logic [GROUPS*BANKS-1:0]   sector_mask,
  output logic [GROUPS*SECTOR_W-1:0] sector_data,
  output logic [GROUPS-1:0]         update_valid,
  output logic [GROUPS*BANK_W-1:0]  update_bank,
  output logic [GROUPS*ROW_W-1:0]   update_row,
  output logic [GROUPS*BYTES_W-1:0] update_bytes,
  input  logic [GROUPS-1:0]         update_full,

  // Crossing lanes from the far side, one set for each group's ports 4 to 7
  input  logic [GROUPS*4-1:0]        xin_req_valid,
  input  logic [GROUPS*4*OP_W-1:0]   xin_req_op,
  input  logic [GROUPS*4*WARP_W-1:0] xin_req_warp,
  input  logic [GROUPS*4*ROW_W-1:0]  xin_req_row,
  input  logic [GROUPS*4*BANK_W-1:0] xin_req_bank,
  input  logic [GROUPS*4*WORD_W-1:0] xin_req_data,
  input  logic [GROUPS*4*MASK_W-1:0] xin_req_mask,
  output logic [GROUPS*4-1:0]        xout_ret_valid,
  output logic [GROUPS*4*WORD_W-1:0] xout_ret_data,

  // The same crossing lanes at the group side
  output logic [GROUPS*4-1:0]        xreq_valid,
  output logic [GROUPS*4*OP_W-1:0]   xreq_op,
  output logic [GROUPS*4*WARP_W-1:0] xreq_warp,
  output logic [GROUPS*4*ROW_W-1:0]  xreq_row,
  output logic [GROUPS*4*BANK_W-1:0] xreq_bank,
  output logic [GROUPS*4*WORD_W-1:0] xreq_data,
  output logic [GROUPS*4*MASK_W-1:0] xreq_mask,
  input  logic [GROUPS*4-1:0]        xret_valid,
  input  logic [GROUPS*4*WORD_W-1:0] xret_data,

  // Lane order: stalls and kills of every group port, kills by lane to the top
  input  logic [GROUPS*LANES-1:0]    group_stall,
  output logic [GROUPS*LANES-1:0]    group_kill,
  input  logic [LANES-1:0]           lane_cancel,
  output logic [LANES-1:0]           lane_kill,

  // Barrier events, two per group
  input  logic [GROUPS*2*EV_KIND_W-1:0] event_kind,
  input  logic [GROUPS*2*BANK_W-1:0]    event_bank,
  input  logic [GROUPS*2*ROW_W-1:0]     event_row,
  input  logic [GROUPS*2-1:0]           event_phase,
  input  logic [GROUPS*2*WARP_W-1:0]    event_warp,

  // Events as the wait table applies them, to the top's wait order
  output logic [GROUPS*2*EV_KIND_W-1:0] applied_kind,
  output logic [GROUPS*2*WARP_W-1:0]    applied_warp,

  // Word of the winning wait, from the top's wait order
  input  logic                       store_valid,
  input  logic [WARP_W-1:0]          store_warp,
  input  logic [ADDR_W:0]            store_word,

  // Warp wake
  output logic                       wake_valid,
  output logic [WARPS-1:0]           wake_mask
);

  localparam int COMMAND_W    = 116;
  localparam int DESCRIPTOR_W = 136;
  localparam int LINE_W       = 42;
  localparam int SLOTS        = 4;
  localparam int SLOT_W       = 2;
  localparam int RECORD_W     = 22;
  localparam int QUIET_W      = $clog2(QUIET_CYCLES + 1);

  // ==========================================================================
  // Reset, control inputs and quiet window
  // ==========================================================================

  logic               reset_n;
  logic               invalidate_q;
  logic [QUIET_W-1:0] quiet_count;
  logic               quiet_q;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      invalidate_q <= 1'b0;
    end else begin
      invalidate_q <= ce_invalidate;
    end
  end

  // No fabric read for QUIET_CYCLES cycles after reset, so that responses to
  // reads from before the reset find no tag in flight and are dropped.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      quiet_count <= QUIET_W'(QUIET_CYCLES);
      quiet_q     <= 1'b1;
    end else if (quiet_q) begin
      quiet_count <= quiet_count - {{(QUIET_W-1){1'b0}}, 1'b1};
      quiet_q     <= quiet_count != {{(QUIET_W-1){1'b0}}, 1'b1};
    end
  end

  // ==========================================================================
  // Command queue and descriptor cache
  // ==========================================================================

  logic                    head_valid;
  logic [COMMAND_W-1:0]    head_command;
  logic                    head_pop;
  logic                    lookup_valid;
  logic [COMMAND_W-1:0]    lookup_command;
  logic [DESCRIPTOR_W-1:0] lookup_descriptor;
  logic                    lookup_take;
  logic                    fill_request;
  logic [LINE_W-1:0]       fill_line;
  logic                    fill_issued;
  logic                    fill_valid;
  logic [DESCRIPTOR_W-1:0] fill_descriptor;
  logic                    lookup_busy;

  acb_ce_command_queue #(
    .COMMAND_W (COMMAND_W)
  ) u_command_queue (
    .clk          (clk),
    .reset_n      (reset_n),
    .cmd_valid    (cmd_valid),
    .cmd_data     (cmd_data),
    .cmd_ready    (cmd_ready),
    .head_valid   (head_valid),
    .head_command (head_command),
    .head_pop     (head_pop)
  );

  acb_ce_descriptor_cache #(
    .COMMAND_W    (COMMAND_W),
    .DESCRIPTOR_W (DESCRIPTOR_W),
    .LINE_W       (LINE_W)
  ) u_descriptor_cache (
    .clk               (clk),
    .reset_n           (reset_n),
    .invalidate        (invalidate_q),
    .head_valid        (head_valid),
    .head_command      (head_command),
    .head_pop          (head_pop),
    .lookup_valid      (lookup_valid),
    .lookup_command    (lookup_command),
    .lookup_descriptor (lookup_descriptor),
    .lookup_take       (lookup_take),
    .fill_request      (fill_request),
    .fill_line         (fill_line),
    .fill_issued       (fill_issued),
    .fill_valid        (fill_valid),
    .fill_descriptor   (fill_descriptor),
    .busy              (lookup_busy)
  );

  // ==========================================================================
  // Set-up and tile walker
  // ==========================================================================

  logic                  assign_request;
  logic [ADDR_W-1:0]     assign_barrier;
  logic                  assign_grant;
  logic [SLOT_W-1:0]     assign_slot;
  logic                  setup_valid;
  logic [FAB_ADDR_W-1:0] setup_start;
  logic [FAB_ADDR_W-1:0] setup_start_row;
  logic [FAB_ADDR_W-1:0] setup_start_plane;
  logic [FAB_ADDR_W-1:0] setup_start_plane_row;
  logic [31:0]           setup_row_pitch;
  logic [31:0]           setup_plane_pitch;
  logic [7:0]            setup_width_m1;
  logic [7:0]            setup_rows_m1;
  logic [7:0]            setup_planes_m1;
  logic [ADDR_W-1:0]     setup_dst;
  logic [SLOT_W-1:0]     setup_slot;
  logic                  setup_take;
  logic                  setup_busy;
  logic                  walk_request;
  logic [FAB_ADDR_W-7:0] walk_sector;
  logic [ADDR_W-1:0]     walk_dst;
  logic [2:0]            walk_first;
  logic [2:0]            walk_last;
  logic [SLOT_W-1:0]     walk_slot;
  logic                  walk_issued;
  logic                  walk_done;
  logic [SLOT_W-1:0]     walk_done_slot;
  logic                  walker_busy;

  acb_ce_setup #(
    .COMMAND_W    (COMMAND_W),
    .DESCRIPTOR_W (DESCRIPTOR_W),
    .SLOT_W       (SLOT_W)
  ) u_setup (
    .clk                   (clk),
    .reset_n               (reset_n),
    .lookup_valid          (lookup_valid),
    .lookup_command        (lookup_command),
    .lookup_descriptor     (lookup_descriptor),
    .lookup_take           (lookup_take),
    .assign_request        (assign_request),
    .assign_barrier        (assign_barrier),
    .assign_grant          (assign_grant),
    .assign_slot           (assign_slot),
    .setup_valid           (setup_valid),
    .setup_start           (setup_start),
    .setup_start_row       (setup_start_row),
    .setup_start_plane     (setup_start_plane),
    .setup_start_plane_row (setup_start_plane_row),
    .setup_row_pitch       (setup_row_pitch),
    .setup_plane_pitch     (setup_plane_pitch),
    .setup_width_m1        (setup_width_m1),
    .setup_rows_m1         (setup_rows_m1),
    .setup_planes_m1       (setup_planes_m1),
    .setup_dst             (setup_dst),
    .setup_slot            (setup_slot),
    .setup_take            (setup_take),
    .busy                  (setup_busy)
  );

  acb_ce_walker #(
    .SLOT_W (SLOT_W)
  ) u_walker (
    .clk                   (clk),
    .reset_n               (reset_n),
    .setup_valid           (setup_valid),
    .setup_start           (setup_start),
    .setup_start_row       (setup_start_row),
    .setup_start_plane     (setup_start_plane),
    .setup_start_plane_row (setup_start_plane_row),
    .setup_row_pitch       (setup_row_pitch),
    .setup_plane_pitch     (setup_plane_pitch),
    .setup_width_m1        (setup_width_m1),
    .setup_rows_m1         (setup_rows_m1),
    .setup_planes_m1       (setup_planes_m1),
    .setup_dst             (setup_dst),
    .setup_slot            (setup_slot),
    .setup_take            (setup_take),
    .read_request          (walk_request),
    .read_sector           (walk_sector),
    .read_dst              (walk_dst),
    .read_first            (walk_first),
    .read_last             (walk_last),
    .read_slot             (walk_slot),
    .read_issued           (walk_issued),
    .command_done          (walk_done),
    .command_slot          (walk_done_slot),
    .busy                  (walker_busy)
  );

  // ==========================================================================
  // Tags and fabric reads
  // ==========================================================================

  logic                free_valid;
  logic [TAG_W-1:0]    free_tag;
  logic                allocate;
  logic                record_write;
  logic [TAG_W-1:0]    record_tag;
  logic [RECORD_W-1:0] record_data;
  logic                response_take;
  logic [TAG_W-1:0]    head_tag;
  logic                response_known;
  logic                tags_busy;

  acb_ce_tag_pool u_tag_pool (
    .clk            (clk),
    .reset_n        (reset_n),
    .free_valid     (free_valid),
    .free_tag       (free_tag),
    .allocate       (allocate),
    .response_valid (response_take),
    .response_tag   (head_tag),
    .response_known (response_known),
    .busy           (tags_busy)
  );

  acb_ce_read_port #(
    .LINE_W   (LINE_W),
    .SLOT_W   (SLOT_W),
    .RECORD_W (RECORD_W)
  ) u_read_port (
    .clk          (clk),
    .reset_n      (reset_n),
    .quiet        (quiet_q),
    .fill_request (fill_request),
    .fill_line    (fill_line),
    .fill_issued  (fill_issued),
    .walk_request (walk_request),
    .walk_sector  (walk_sector),
    .walk_dst     (walk_dst),
    .walk_first   (walk_first),
    .walk_last    (walk_last),
    .walk_slot    (walk_slot),
    .walk_issued  (walk_issued),
    .free_valid   (free_valid),
    .free_tag     (free_tag),
    .allocate     (allocate),
    .fab_rd_valid (fab_rd_valid),
    .fab_rd_addr  (fab_rd_addr),
    .fab_rd_tag   (fab_rd_tag),
    .fab_rd_ready (fab_rd_ready),
    .record_write (record_write),
    .record_tag   (record_tag),
    .record_data  (record_data)
  );

  // ==========================================================================
  // Responses
  // ==========================================================================

  logic                head_valid_response;
  logic                response_valid;
  logic [SECTOR_W-1:0] response_data;
  logic [RECORD_W-1:0] response_record;
  logic                response_busy;
  logic                write_valid;
  logic [SLOT_W-1:0]   write_slot;
  logic [6:0]          write_bytes;
  logic                hold;

  acb_ce_response_buffer u_response_buffer (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .fab_rsp_valid  (fab_rsp_valid),
    .fab_rsp_tag    (fab_rsp_tag),
    .fab_rsp_data   (fab_rsp_data),
    .fab_rsp_credit (fab_rsp_credit),
    .head_valid     (head_valid_response),
    .head_tag       (head_tag),
    .head_take      (response_take),
    .out_valid      (response_valid),
    .out_data       (response_data),
    .busy           (response_busy)
  );

  // The tag is checked and its record read in the cycle the response is
  // taken, which is its arrival cycle when nothing is waiting. Data, record
  // and check meet in the aligner one cycle later.
  assign response_take = head_valid_response && !hold;

  acb_ce_tag_table #(
    .RECORD_W (RECORD_W)
  ) u_tag_table (
    .clk          (clk),
    .write_valid  (record_write),
    .write_tag    (record_tag),
    .write_record (record_data),
    .read_valid   (response_take),
    .read_tag     (head_tag),
    .read_record  (response_record)
  );

  acb_ce_aligner #(
    .SLOT_W       (SLOT_W),
    .RECORD_W     (RECORD_W),
    .DESCRIPTOR_W (DESCRIPTOR_W)
  ) u_aligner (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .take              (response_take),
    .take_known        (response_known),
    .response_valid    (response_valid),
    .response_data     (response_data),
    .record            (response_record),
    .sector_valid      (sector_valid),
    .sector_row        (sector_row),
    .sector_mask       (sector_mask),
    .sector_data       (sector_data),
    .write_valid       (write_valid),
    .write_slot        (write_slot),
    .write_bytes       (write_bytes),
    .fill_valid        (fill_valid),
    .fill_descriptor   (fill_descriptor),
    .sector_pulse      (sector_pulse),
    .unknown_tag_pulse (unknown_tag_pulse)
  );

  // ==========================================================================
  // Barrier slots and updates
  // ==========================================================================

  logic fold_busy;

  acb_ce_byte_fold #(
    .SLOTS  (SLOTS),
    .SLOT_W (SLOT_W)
  ) u_byte_fold (
    .clk             (clk),
    .reset_n         (reset_n),
    .assign_request  (assign_request),
    .assign_barrier  (assign_barrier),
    .assign_grant    (assign_grant),
    .assign_slot     (assign_slot),
    .issue_valid     (walk_issued),
    .issue_slot      (walk_slot),
    .walk_done       (walk_done),
    .walk_slot       (walk_done_slot),
    .write_valid     (write_valid),
    .write_slot      (write_slot),
    .write_bytes     (write_bytes),
    .update_valid    (update_valid),
    .update_bank     (update_bank),
    .update_row      (update_row),
    .update_bytes    (update_bytes),
    .update_full     (update_full),
    .copy_done_pulse (copy_done_pulse),
    .hold            (hold),
    .busy            (fold_busy)
  );

  // ==========================================================================
  // Status
  // ==========================================================================

  logic busy_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= head_valid | lookup_busy | setup_busy | walker_busy | fab_rd_valid | tags_busy | response_busy | fold_busy;
    end
  end

  assign ce_busy  = busy_q;
  assign ce_quiet = quiet_q;

  // ==========================================================================
  // Crossing lanes
  // ==========================================================================

  acb_ce_feedthrough u_feedthrough (
    .xin_req_valid  (xin_req_valid),
    .xin_req_op     (xin_req_op),
    .xin_req_warp   (xin_req_warp),
    .xin_req_row    (xin_req_row),
    .xin_req_bank   (xin_req_bank),
    .xin_req_data   (xin_req_data),
    .xin_req_mask   (xin_req_mask),
    .xout_ret_valid (xout_ret_valid),
    .xout_ret_data  (xout_ret_data),
    .xreq_valid     (xreq_valid),
    .xreq_op        (xreq_op),
    .xreq_warp      (xreq_warp),
    .xreq_row       (xreq_row),
    .xreq_bank      (xreq_bank),
    .xreq_data      (xreq_data),
    .xreq_mask      (xreq_mask),
    .xret_valid     (xret_valid),
    .xret_data      (xret_data)
  );

  // ==========================================================================
  // Lane order
  // ==========================================================================

  acb_ce_lane_kill u_lane_kill (
    .group_stall (group_stall),
    .group_kill  (group_kill),
    .lane_cancel (lane_cancel),
    .lane_kill   (lane_kill)
  );

  // ==========================================================================
  // Event stage
  // ==========================================================================

  // One register stage a group at the group's event pins, so that the route
  // to the wait table gets a cycle of its own. A wake is one cycle later for it.
  logic [GROUPS-1:0][2*EV_KIND_W-1:0] event_kind_q;
  logic [GROUPS-1:0][2*BANK_W-1:0]    event_bank_q;
  logic [GROUPS-1:0][2*ROW_W-1:0]     event_row_q;
  logic [GROUPS-1:0][1:0]             event_phase_q;
  logic [GROUPS-1:0][2*WARP_W-1:0]    event_warp_q;

  for (genvar g = 0; g < GROUPS; g++) begin : g_event_stage
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        event_kind_q[g] <= {2{EV_NONE}};
      end else begin
        event_kind_q[g] <= event_kind[g*2*EV_KIND_W +: 2*EV_KIND_W];
      end
    end

    always_ff @(posedge clk) begin
      event_bank_q[g]  <= event_bank[g*2*BANK_W +: 2*BANK_W];
      event_row_q[g]   <= event_row[g*2*ROW_W +: 2*ROW_W];
      event_phase_q[g] <= event_phase[g*2 +: 2];
      event_warp_q[g]  <= event_warp[g*2*WARP_W +: 2*WARP_W];
    end
  end

  // ==========================================================================
  // Wait table
  // ==========================================================================

  // The top's wait order clears a warp's hold on the same events
  assign applied_kind = event_kind_q;
  assign applied_warp = event_warp_q;

  // Port registers clear one cycle early, so no port shows a transfer while
  // the logic behind it is in reset
  logic port_reset_n;

  assign port_reset_n = rst_n & reset_n;

  acb_ce_wait_table u_wait_table (
    .clk         (clk),
    .rst_n       (reset_n),
    .port_rst_n  (port_reset_n),
    .scan_en     (scan_en),
    .event_kind  (event_kind_q),
    .event_bank  (event_bank_q),
    .event_row   (event_row_q),
    .event_phase (event_phase_q),
    .event_warp  (event_warp_q),
    .store_valid (store_valid),
    .store_warp  (store_warp),
    .store_word  (store_word),
    .wake_valid  (wake_valid),
    .wake_mask   (wake_mask)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched in the layout
  logic unused_scan;

  assign scan_out    = '0;
  assign unused_scan = ^scan_in;

  // The top holds cmd_ready low at the pins while CE_CONTROL.enable is 0,
  // so the engine performs every command it is offered. The pin stays in
  // the frozen pin plan.
  logic unused_enable;

  assign unused_enable = ce_enable;

endmodule
