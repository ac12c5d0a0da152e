// ----------------------------------------------------------------------------
// acb_ce_wait_table.sv: warp wait entries and wake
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

  // Word of the winning wait, from the top's wait order
  input  logic                           store_valid,
  input  logic [WARP_W-1:0]              store_warp,
  input  logic [ADDR_W:0]                store_word,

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
      .enable      (store_valid && store_warp == WARP_W'(w)),
      .test_enable (scan_en),
      .gated_clk   (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      pending_hold <= store_word;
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
  // Checks start once the reset has been held for four cycles. The flops,
  // the reset synchroniser among them, start at random values in
  // simulation, so in the first cycles the reset can read low and then high
  // before the real reset arrives, while the two levels hold unrelated
  // state (gate-level simulation of the copy engine, run 020).
  bit       reset_seen   = 1'b0;
  bit [1:0] reset_cycles = 2'd0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_cycles <= reset_cycles + ((reset_cycles == 2'd3) ? 2'd0 : 2'd1);
      reset_seen   <= reset_seen | (reset_cycles == 2'd3);
    end else begin
      reset_cycles <= 2'd0;
    end
  end

  for (genvar e = 0; e < EVENTS; e++) begin : g_check_event
    logic [ADDR_W:0] event_word;

    assign event_word = {event_row[e*ROW_W +: ROW_W], 2'(e / 2), event_bank[e*BANK_W +: BANK_W], event_phase[e]};

    a_warp_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      !((kind[e] == EV_REGISTERED || kind[e] == EV_PASSED) && warp[e] >= WARP_W'(WARPS)));

    a_registered_word : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      kind[e] == EV_REGISTERED && warp[e] < WARP_W'(WARPS) |-> pending_word[warp[e]] == event_word);
  end

  a_wake_mask : assert property (@(posedge clk) disable iff (port_rst_n !== 1'b1 || !reset_seen)
    wake_valid == |wake_mask);
`endif

endmodule
