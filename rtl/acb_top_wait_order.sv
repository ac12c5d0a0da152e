// ----------------------------------------------------------------------------
// acb_top_wait_order.sv: first-wait order and hold of the lanes
// ----------------------------------------------------------------------------

module acb_top_wait_order
  import acb_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // Waits offered by the lanes
  input  logic [LANES-1:0]               wait_first,
  input  logic [LANES*WARP_W-1:0]        wait_warp,
  input  logic [LANES*ADDR_W-1:0]        wait_addr,
  input  logic [LANES-1:0]               wait_parity,
  output logic [LANES-1:0]               wait_hold,

  // Events as the wait table applies them, two per group
  input  logic [GROUPS*2*EV_KIND_W-1:0]  applied_kind,
  input  logic [GROUPS*2*WARP_W-1:0]     applied_warp,

  // Word of the winning wait, to the wait table
  output logic                           store_valid,
  output logic [WARP_W-1:0]              store_warp,
  output logic [ADDR_W:0]                store_word
);

  localparam int EVENTS = GROUPS * 2;

  // --------------------------------------------------------------------------
  // Registrations and passes
  // --------------------------------------------------------------------------

  logic [EVENTS-1:0][EV_KIND_W-1:0]  kind;
  logic [EVENTS-1:0][WARP_W-1:0]     warp;
  logic [WARPS-1:0][EVENTS-1:0]      wait_done;

  for (genvar e = 0; e < EVENTS; e++) begin : g_event
    assign kind[e] = applied_kind[e*EV_KIND_W +: EV_KIND_W];
    assign warp[e] = applied_warp[e*WARP_W +: WARP_W];

    for (genvar w = 0; w < WARPS; w++) begin : g_warp
      assign wait_done[w][e] = (kind[e] == EV_REGISTERED || kind[e] == EV_PASSED) && warp[e] == WARP_W'(w);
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
    pending_set = '0;
    for (int l = 0; l < LANES; l++) begin
      pending_set |= lane_warp[l] & {WARPS{winner[l]}};
    end
  end

  // The winning wait's word is stored two cycles after its send: first in a
  // register of its own lane, then in the store register, because the lanes
  // span the die and the choice of the winner already crosses it once. The
  // store register also keeps the clock gate enables off the lane path. The
  // wait's event comes back five cycles after the send at the earliest.
  logic [LANES-1:0]              lane_won;
  logic [LANES-1:0][WARP_W-1:0]  lane_won_warp;
  logic [LANES-1:0][ADDR_W:0]    lane_won_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_won <= '0;
    end else begin
      lane_won <= winner;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_won
    always_ff @(posedge clk) begin
      lane_won_warp[l] <= wait_warp[l*WARP_W +: WARP_W];
      lane_won_word[l] <= {wait_addr[l*ADDR_W +: ADDR_W], wait_parity[l]};
    end
  end

  always_comb begin
    winner_warp = '0;
    winner_word = '0;
    for (int l = 0; l < LANES; l++) begin
      winner_warp |= lane_won_warp[l] & {WARP_W{lane_won[l]}};
      winner_word |= lane_won_word[l] & {(ADDR_W+1){lane_won[l]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= |lane_won;
    end
  end

  always_ff @(posedge clk) begin
    store_warp <= winner_warp;
    store_word <= winner_word;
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

  for (genvar w = 0; w < WARPS; w++) begin : g_check
    a_one_wait_event : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      $onehot0(wait_done[w]));
  end

  a_event_pending : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (pending_clear & ~pending) == '0);

  a_one_winner : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    $onehot0(winner));
`endif

endmodule
