// ----------------------------------------------------------------------------
// acb_bank_group.sv: eight banks with crossbars, arbiters and updaters
// ----------------------------------------------------------------------------

module acb_bank_group
  import acb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [PART_CHAINS-1:0]    scan_in,
  output logic [PART_CHAINS-1:0]    scan_out,
  input  logic                      group_mirror,

  // Lane ports 0 to 7
  input  logic [LANES-1:0]          lane_req_valid,
  input  logic [LANES*OP_W-1:0]     lane_req_op,
  input  logic [LANES*WARP_W-1:0]   lane_req_warp,
  input  logic [LANES*ROW_W-1:0]    lane_req_row,
  input  logic [LANES*BANK_W-1:0]   lane_req_bank,
  input  logic [LANES*WORD_W-1:0]   lane_req_data,
  input  logic [LANES*MASK_W-1:0]   lane_req_mask,
  input  logic [LANES-1:0]          lane_kill,
  output logic [LANES-1:0]          lane_stall,
  output logic [LANES-1:0]          lane_ret_valid,
  output logic [LANES*WORD_W-1:0]   lane_ret_data,

  // Sector writes from the copy engine
  input  logic                      sector_valid,
  input  logic [ROW_W-1:0]          sector_row,
  input  logic [BANKS-1:0]          sector_mask,
  input  logic [SECTOR_W-1:0]       sector_data,

  // Barrier updates from the copy engine
  input  logic                      update_valid,
  input  logic [BANK_W-1:0]         update_bank,
  input  logic [ROW_W-1:0]          update_row,
  input  logic [BYTES_W-1:0]        update_bytes,
  output logic                      update_full,

  // Events to the wait table, two per cycle
  output logic [2*EV_KIND_W-1:0]    event_kind,
  output logic [2*BANK_W-1:0]       event_bank,
  output logic [2*ROW_W-1:0]        event_row,
  output logic [1:0]                event_phase,
  output logic [2*WARP_W-1:0]       event_warp,

  // Feedthrough of four lanes to and from the group across the copy
  // engine: requests enter at the south edge and leave at the inner edge,
  // returns the other way
  input  logic [3:0]                far_req_in_valid,
  input  logic [4*OP_W-1:0]         far_req_in_op,
  input  logic [4*WARP_W-1:0]       far_req_in_warp,
  input  logic [4*ROW_W-1:0]        far_req_in_row,
  input  logic [4*BANK_W-1:0]       far_req_in_bank,
  input  logic [4*WORD_W-1:0]       far_req_in_data,
  input  logic [4*MASK_W-1:0]       far_req_in_mask,
  output logic [3:0]                far_req_out_valid,
  output logic [4*OP_W-1:0]         far_req_out_op,
  output logic [4*WARP_W-1:0]       far_req_out_warp,
  output logic [4*ROW_W-1:0]        far_req_out_row,
  output logic [4*BANK_W-1:0]       far_req_out_bank,
  output logic [4*WORD_W-1:0]       far_req_out_data,
  output logic [4*MASK_W-1:0]       far_req_out_mask,
  input  logic [3:0]                far_ret_in_valid,
  input  logic [4*WORD_W-1:0]       far_ret_in_data,
  output logic [3:0]                far_ret_out_valid,
  output logic [4*WORD_W-1:0]       far_ret_out_data
);

  // --------------------------------------------------------------------------
  // Reset and scan
  // --------------------------------------------------------------------------

  logic in_reset;

  always_ff @(posedge clk) begin
    in_reset <= !rst_n;
  end

  // The layout stitches the scan chains
  logic unused_scan;

  assign scan_out    = '0;
  assign unused_scan = ^scan_in;

  // --------------------------------------------------------------------------
  // Feedthrough
  // --------------------------------------------------------------------------

  // The far lanes cross this group's area instead of the top's vertical
  // channels, which cannot carry them up to the copy engine's bands.
  assign far_req_out_valid = far_req_in_valid;
  assign far_req_out_op    = far_req_in_op;
  assign far_req_out_warp  = far_req_in_warp;
  assign far_req_out_row   = far_req_in_row;
  assign far_req_out_bank  = far_req_in_bank;
  assign far_req_out_data  = far_req_in_data;
  assign far_req_out_mask  = far_req_in_mask;
  assign far_ret_out_valid = far_ret_in_valid;
  assign far_ret_out_data  = far_ret_in_data;

  // --------------------------------------------------------------------------
  // Lane ports (G0)
  // --------------------------------------------------------------------------

  logic [LANES-1:0]              req_valid;
  logic [LANES-1:0][BANKS-1:0]   req_bank;
  logic [LANES-1:0][ROW_W-1:0]   req_row;
  logic [LANES-1:0][WARP_W-1:0]  req_warp;
  logic [LANES-1:0][WORD_W-1:0]  req_data;
  logic [LANES-1:0][MASK_W-1:0]  req_mask;
  logic [LANES-1:0]              req_load;
  logic [LANES-1:0]              req_wait;
  logic [LANES-1:0]              req_write;
  logic [LANES-1:0]              req_merge;
  logic [LANES-1:0]              req_update;
  logic [LANES-1:0]              req_arrive;
  logic [LANES-1:0]              req_granted;

  for (genvar p = 0; p < LANES; p++) begin : g_lane
    acb_bg_lane_port u_port (
      .clk         (clk),
      .in_reset    (in_reset),
      .pin_valid   (lane_req_valid[p]),
      .pin_op      (lane_req_op[p*OP_W +: OP_W]),
      .pin_warp    (lane_req_warp[p*WARP_W +: WARP_W]),
      .pin_row     (lane_req_row[p*ROW_W +: ROW_W]),
      .pin_bank    (lane_req_bank[p*BANK_W +: BANK_W]),
      .pin_data    (lane_req_data[p*WORD_W +: WORD_W]),
      .pin_mask    (lane_req_mask[p*MASK_W +: MASK_W]),
      .kill        (lane_kill[p]),
      .req_valid   (req_valid[p]),
      .req_bank    (req_bank[p]),
      .req_row     (req_row[p]),
      .req_warp    (req_warp[p]),
      .req_data    (req_data[p]),
      .req_mask    (req_mask[p]),
      .req_load    (req_load[p]),
      .req_wait    (req_wait[p]),
      .req_write   (req_write[p]),
      .req_merge   (req_merge[p]),
      .req_update  (req_update[p]),
      .req_arrive  (req_arrive[p]),
      .req_granted (req_granted[p]),
      .stall       (lane_stall[p])
    );
  end

  // --------------------------------------------------------------------------
  // Sector write input (G0)
  // --------------------------------------------------------------------------

  logic                          sector_valid_q;
  logic [ROW_W-1:0]              sector_row_q;
  logic [BANKS-1:0]              sector_mask_q;
  logic [BANKS-1:0][WORD_W-1:0]  sector_word_q;
  logic [BANKS-1:0]              sector_here;

  always_ff @(posedge clk) begin
    if (in_reset) begin
      sector_valid_q <= 1'b0;
    end else begin
      sector_valid_q <= sector_valid;
    end
  end

  always_ff @(posedge clk) begin
    sector_row_q  <= sector_row;
    sector_mask_q <= sector_mask;
  end

  // The words load in every cycle. A bank reads its word only in the cycle
  // after a write for it (sector_here), so an enable from sector_valid and
  // sector_mask, which arrive late, is not needed.
  for (genvar b = 0; b < BANKS; b++) begin : g_sector
    always_ff @(posedge clk) begin
      sector_word_q[b] <= sector_data[b*WORD_W +: WORD_W];
    end
  end

  assign sector_here = {BANKS{sector_valid_q}} & sector_mask_q;

  // --------------------------------------------------------------------------
  // Copy update queue (G0)
  // --------------------------------------------------------------------------

  logic                  head_valid;
  logic [BANK_W-1:0]     head_bank;
  logic [ROW_W-1:0]      head_row;
  logic [BYTES_W-1:0]    head_bytes;
  logic [BANKS-1:0]      update_granted;

  acb_bg_update_fifo u_update_fifo (
    .clk        (clk),
    .in_reset   (in_reset),
    .push_valid (update_valid),
    .push_bank  (update_bank),
    .push_row   (update_row),
    .push_bytes (update_bytes),
    .full       (update_full),
    .head_valid (head_valid),
    .head_bank  (head_bank),
    .head_row   (head_row),
    .head_bytes (head_bytes),
    .pop        (|update_granted)
  );

  // --------------------------------------------------------------------------
  // Banks (G1 to G3)
  // --------------------------------------------------------------------------

  logic [BANKS-1:0][LANES-1:0]      lane_here;
  logic [BANKS-1:0][LANES-1:0]      lane_granted;
  logic [BANKS-1:0]                 return_valid;
  logic [BANKS-1:0][LANES-1:0]      return_port;
  logic [BANKS-1:0][WORD_W-1:0]     return_data;
  logic [BANKS-1:0]                 queue_valid;
  logic [BANKS-1:0][EV_KIND_W-1:0]  queue_kind;
  logic [BANKS-1:0][ROW_W-1:0]      queue_row;
  logic [BANKS-1:0]                 queue_phase;
  logic [BANKS-1:0][WARP_W-1:0]     queue_warp;
  logic [BANKS-1:0]                 queue_pop;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < LANES; p++) begin
        lane_here[b][p] = req_valid[p] && req_bank[p][b];
      end
    end
  end

  always_comb begin
    req_granted = '0;
    for (int b = 0; b < BANKS; b++) begin
      req_granted = req_granted | lane_granted[b];
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    acb_bg_bank u_bank (
      .clk            (clk),
      .in_reset       (in_reset),
      .scan_en        (scan_en),
      .group_mirror   (group_mirror),
      .lane_here      (lane_here[b]),
      .lane_row       (req_row),
      .lane_warp      (req_warp),
      .lane_data      (req_data),
      .lane_mask      (req_mask),
      .lane_load      (req_load),
      .lane_wait      (req_wait),
      .lane_write     (req_write),
      .lane_merge     (req_merge),
      .lane_update    (req_update),
      .lane_arrive    (req_arrive),
      .lane_kill      (lane_kill),
      .lane_stall     (lane_stall),
      .lane_granted   (lane_granted[b]),
      .sector_here    (sector_here[b]),
      .sector_row     (sector_row_q),
      .sector_word    (sector_word_q[b]),
      .update_here    (head_valid && head_bank == BANK_W'(b)),
      .update_row     (head_row),
      .update_bytes   (head_bytes),
      .update_granted (update_granted[b]),
      .return_valid   (return_valid[b]),
      .return_port    (return_port[b]),
      .return_data    (return_data[b]),
      .event_valid    (queue_valid[b]),
      .event_kind     (queue_kind[b]),
      .event_row      (queue_row[b]),
      .event_phase    (queue_phase[b]),
      .event_warp     (queue_warp[b]),
      .event_pop      (queue_pop[b])
    );
  end

  // --------------------------------------------------------------------------
  // Return crossbar (G3)
  // --------------------------------------------------------------------------

  acb_bg_return_xbar u_return_xbar (
    .clk        (clk),
    .in_reset   (in_reset),
    .scan_en    (scan_en),
    .bank_valid (return_valid),
    .bank_port  (return_port),
    .bank_data  (return_data),
    .ret_valid  (lane_ret_valid),
    .ret_data   (lane_ret_data)
  );

  // --------------------------------------------------------------------------
  // Event merge
  // --------------------------------------------------------------------------

  acb_bg_event_merge u_event_merge (
    .clk         (clk),
    .in_reset    (in_reset),
    .head_valid  (queue_valid),
    .head_kind   (queue_kind),
    .head_row    (queue_row),
    .head_phase  (queue_phase),
    .head_warp   (queue_warp),
    .pop         (queue_pop),
    .event_kind  (event_kind),
    .event_bank  (event_bank),
    .event_row   (event_row),
    .event_phase (event_phase),
    .event_warp  (event_warp)
  );

endmodule
