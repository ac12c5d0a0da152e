// ----------------------------------------------------------------------------
// acb_ce_wait_table.sv: warp wait table, wait order and wake
// ----------------------------------------------------------------------------

module acb_ce_wait_table
  import acb_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           port_rst_n,
  input  logic                           scan_en,

  // Events, two per group
  input  logic [GROUPS*2*EV_KIND_W-1:0]  event_kind,
  input  logic [GROUPS*2*BANK_W-1:0]     event_bank,
  input  logic [GROUPS*2*ROW_W-1:0]      event_row,
  input  logic [GROUPS*2-1:0]            event_phase,
  input  logic [GROUPS*2*WARP_W-1:0]     event_warp,

  // Waits offered by the lanes
  input  logic [LANES-1:0]               wait_first,
  input  logic [LANES*WARP_W-1:0]        wait_warp,
  input  logic [LANES*ADDR_W-1:0]        wait_addr,
  input  logic [LANES-1:0]               wait_parity,
  output logic [LANES-1:0]               wait_hold,

  // Wake
  output logic                           wake_valid,
  output logic [WARPS-1:0]               wake_mask
);

  localparam int EVENTS = GROUPS * 2;
  localparam int KEY_W  = ROW_W + BANK_W + 1;

  // --------------------------------------------------------------------------
  // Event decode
  // --------------------------------------------------------------------------

  logic [EVENTS-1:0][EV_KIND_W-1:0]  kind;
  logic [EVENTS-1:0][WARP_W-1:0]     warp;
  logic [WARPS-1:0][EVENTS-1:0]      wait_done;
  logic [WARPS-1:0][EVENTS-1:0]      registered;
  logic [GROUPS-1:0][1:0][KEY_W:0]   complete_key;

  for (genvar e = 0; e < EVENTS; e++) begin : g_event
    assign kind[e] = event_kind[e*EV_KIND_W +: EV_KIND_W];
    assign warp[e] = event_warp[e*WARP_W +: WARP_W];

    for (genvar w = 0; w < WARPS; w++) begin : g_warp
      assign wait_done[w][e]  = (kind[e] == EV_REGISTERED || kind[e] == EV_PASSED) && warp[e] == WARP_W'(w);
      assign registered[w][e] = (kind[e] == EV_REGISTERED) && warp[e] == WARP_W'(w);
    end
  end

  // A completion can only name a word of its own group, so each entry compares
  // against the two events of the group its address lies in.
  for (genvar g = 0; g < GROUPS; g++) begin : g_key
    for (genvar s = 0; s < 2; s++) begin : g_slot
      assign complete_key[g][s] = {kind[g*2+s] == EV_COMPLETE,
                                   event_row[(g*2+s)*ROW_W +: ROW_W],
                                   event_bank[(g*2+s)*BANK_W +: BANK_W],
                                   event_phase[g*2+s]};
    end
  end

  // --------------------------------------------------------------------------
  // Wait order
  // --------------------------------------------------------------------------

  // A first wait of a warp is held while an earlier wait of the warp has no
  // registration or pass applied, because two waits of one warp in different
  // groups could otherwise register out of order. Only the lowest lane that
  // offers a first wait may send it, which leaves one write bus for the stored
  // wait words. A held wait in a lower lane also holds higher lanes' first waits.
  logic [WARPS-1:0]              pending;
  logic [WARPS-1:0]              pending_set;
  logic [WARPS-1:0]              pending_clear;
  logic [LANES-1:0][WARPS-1:0]   lane_warp;
  logic [LANES-1:0]              eligible;
  logic [LANES-1:0]              winner;
  logic [WARP_W-1:0]             winner_warp;
  logic [ADDR_W:0]               winner_word;
  logic                          stored_valid;
  logic [WARP_W-1:0]             stored_warp;
  logic [ADDR_W:0]               stored_word;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar w = 0; w < WARPS; w++) begin : g_warp
      assign lane_warp[l][w] = wait_warp[l*WARP_W +: WARP_W] == WARP_W'(w);
    end

    assign eligible[l] = wait_first[l] & ~|(lane_warp[l] & pending);

    if (l == 0) begin : g_first
      assign winner[l] = eligible[l];
    end else begin : g_later
      assign winner[l] = eligible[l] & ~|wait_first[l-1:0];
    end

    assign wait_hold[l] = wait_first[l] & ~winner[l];
  end

  always_comb begin
    winner_warp = '0;
    winner_word = '0;
    pending_set = '0;
    for (int l = 0; l < LANES; l++) begin
      winner_warp |= wait_warp[l*WARP_W +: WARP_W] & {WARP_W{winner[l]}};
      winner_word |= {wait_addr[l*ADDR_W +: ADDR_W], wait_parity[l]} & {(ADDR_W+1){winner[l]}};
      pending_set |= lane_warp[l] & {WARPS{winner[l]}};
    end
  end

  // The winning wait's word is stored one cycle after its send, to keep the
  // clock gate enables off the lane path. Its event comes back five cycles
  // after the send at the earliest.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_valid <= 1'b0;
    end else begin
      stored_valid <= |winner;
    end
  end

  always_ff @(posedge clk) begin
    stored_warp <= winner_warp;
    stored_word <= winner_word;
  end

  for (genvar w = 0; w < WARPS; w++) begin : g_pending
    assign pending_clear[w] = |wait_done[w];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~pending_clear) | pending_set;
    end
  end

  // --------------------------------------------------------------------------
  // Wait entries
  // --------------------------------------------------------------------------

  // Each warp keeps the word of its wait in flight beside the word it is
  // registered on, because a registered warp can issue a new wait and the old
  // registration stays until the new one is registered.
  logic [WARPS-1:0]              entry_valid;
  logic [WARPS-1:0][ADDR_W:0]    pending_word;
  logic [WARPS-1:0]              entry_write;
  logic [WARPS-1:0]              wake;

  for (genvar w = 0; w < WARPS; w++) begin : g_entry
    logic              pending_clk;
    logic              entry_clk;
    logic [ADDR_W:0]   pending_hold;
    logic [ADDR_W:0]   entry_hold;
    logic [ADDR_W-1:0] addr;
    logic              phase;
    logic [KEY_W:0]    own_key;
    logic [1:0]        hit;

    // Word of the wait in flight
    acb_clock_gate u_pending_gate (
      .clk         (clk),
      .enable      (stored_valid && stored_warp == WARP_W'(w)),
      .test_enable (scan_en),
      .gated_clk   (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      pending_hold <= stored_word;
    end

    assign pending_word[w] = pending_hold;

    // Word registered on
    assign entry_write[w] = |registered[w];

    acb_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write[w]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_hold <= pending_hold;
    end

    // Match on completion
    assign {addr, phase} = entry_hold;
    assign own_key       = {1'b1, addr[ADDR_W-1:5], addr[2:0], phase};
    assign hit[0]        = complete_key[addr[4:3]][0] == own_key;
    assign hit[1]        = complete_key[addr[4:3]][1] == own_key;
    assign wake[w]       = entry_valid[w] & (|hit);
  end

  // A registration and a completion of the warp's older entry can meet in one
  // cycle. The older entry then wakes and the new one stays. A newer wait that
  // passed ends the older registration, because the warp no longer waits on it.
  logic [WARPS-1:0] passed;

  for (genvar w = 0; w < WARPS; w++) begin : g_passed
    assign passed[w] = |(wait_done[w] & ~registered[w]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_write | (entry_valid & ~wake & ~passed);
    end
  end

  // --------------------------------------------------------------------------
  // Wake output
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      wake_valid <= 1'b0;
      wake_mask  <= '0;
    end else begin
      wake_valid <= |wake;
      wake_mask  <= wake;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  // Checks start at the first reset, because the flops start at random
  // values in simulation
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar w = 0; w < WARPS; w++) begin : g_check
    a_one_wait_event : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      $onehot0(wait_done[w]));
  end

  for (genvar e = 0; e < EVENTS; e++) begin : g_check_event
    logic [ADDR_W:0] event_word;

    assign event_word = {event_row[e*ROW_W +: ROW_W], 2'(e / 2), event_bank[e*BANK_W +: BANK_W], event_phase[e]};

    a_warp_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      !((kind[e] == EV_REGISTERED || kind[e] == EV_PASSED) && warp[e] >= WARP_W'(WARPS)));

    a_registered_word : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      kind[e] == EV_REGISTERED && warp[e] < WARP_W'(WARPS) |-> pending_word[warp[e]] == event_word);
  end

  a_event_pending : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (pending_clear & ~pending) == '0);

  a_one_winner : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    $onehot0(winner));

  a_wake_mask : assert property (@(posedge clk) disable iff (port_rst_n !== 1'b1 || !reset_seen)
    wake_valid == |wake_mask);
`endif

endmodule
