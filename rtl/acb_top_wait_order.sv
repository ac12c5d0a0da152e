// ----------------------------------------------------------------------------
// acb_top_wait_order.sv: first-wait order and hold of the lanes
// ----------------------------------------------------------------------------

module acb_top_wait_order
  import acb_pkg::*;
#(
  parameter int TICKET_W = 5
)
(
  input  logic                           clk,
  input  logic                           rst_n,

  // Waits taken at the pins
  input  logic [LANES-1:0]               take_wait,
  output logic [LANES-1:0]               take_turn,

  // Waits offered by the lanes
  input  logic [LANES-1:0]               kill,
  input  logic [LANES-1:0]               cancel,
  input  logic [LANES-1:0]               wait_first,
  input  logic [LANES*WARP_W-1:0]        wait_warp,
  input  logic [LANES*ADDR_W-1:0]        wait_addr,
  input  logic [LANES-1:0]               wait_parity,
  output logic [LANES-1:0]               wait_turn,
  output logic [LANES-1:0]               wait_hold,
  output logic [LANES-1:0]               wait_won,
  output logic                           wait_free,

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
  // Take order
  // --------------------------------------------------------------------------

  // Every wait gets a ticket, in the order of the edges at which the waits
  // are taken and, within an edge, of the lanes. A lane can present a wait
  // cycles after a later wait of another lane, behind its own replays, so
  // the launch order is taken from the tickets, and a lane offers a wait
  // only in its turn. At most 24 waits are queued, so five bits never wrap
  // onto a queued ticket.
  localparam int QUEUED = 3;

  logic [LANES-1:0]              take_last;
  logic [TICKET_W-1:0]           take_count;
  logic [TICKET_W-1:0]           won_count;
  logic [TICKET_W-1:0]           next_ticket;
  logic                          idle;
  logic [LANES-1:0]              lane_won;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_last  <= '0;
      take_count <= '0;
    end else begin
      take_last  <= take_wait;
      take_count <= take_count + TICKET_W'($countones(take_last));
    end
  end

  // A wait taken while none is queued is in its turn in the next cycle,
  // unless a lower lane takes one at the same edge
  assign idle = (take_count == next_ticket) & ~|take_last;

  for (genvar l = 0; l < LANES; l++) begin : g_take
    if (l == 0) begin : g_first
      assign take_turn[l] = idle;
    end else begin : g_later
      assign take_turn[l] = idle & ~|take_wait[l-1:0];
    end
  end

  // Each lane's tickets wait here in its order, written in the cycle after
  // the take, when the lower lanes' takes are registered, and read out when
  // the lane's wait wins. The lane registers its turn from the ticket at the
  // head. The turn lags a launch by a cycle, which only delays a wait,
  // because the launch count never passes a ticket that has not won, and the
  // lane ignores it in the cycle after it has offered a wait.
  logic [LANES-1:0][QUEUED-1:0][TICKET_W-1:0] ticket;
  logic [LANES-1:0][QUEUED-1:0]               ticket_valid;
  logic [LANES-1:0][QUEUED-1:0]               ticket_write;
  logic [LANES-1:0][QUEUED-1:0]               ticket_read;
  logic [LANES-1:0][TICKET_W-1:0]             ticket_new;
  logic [LANES-1:0][QUEUED-1:0]               read_next;
  logic [LANES-1:0][QUEUED-1:0]               valid_next;
  logic [LANES-1:0][TICKET_W-1:0]             ticket_head;
  logic [LANES-1:0]                           head_valid;

  for (genvar l = 0; l < LANES; l++) begin : g_ticket
    always_comb begin
      ticket_new[l] = take_count;
      for (int k = 0; k < l; k++) begin
        ticket_new[l] += TICKET_W'(take_last[k]);
      end
    end

    // The head after this edge
    assign read_next[l]  = lane_won[l] ? {ticket_read[l][QUEUED-2:0], ticket_read[l][QUEUED-1]} : ticket_read[l];
    assign valid_next[l] = (ticket_write[l] & {QUEUED{take_last[l]}})
                         | (ticket_valid[l] & ~(ticket_read[l] & {QUEUED{lane_won[l]}}));
    assign head_valid[l] = |(valid_next[l] & read_next[l]);

    always_comb begin
      ticket_head[l] = '0;
      for (int q = 0; q < QUEUED; q++) begin
        ticket_head[l] |= ticket[l][q] & {TICKET_W{read_next[l][q]}};
      end
      if (|(read_next[l] & ticket_write[l]) && take_last[l]) begin
        ticket_head[l] = ticket_new[l];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ticket_valid[l] <= '0;
        ticket_write[l] <= QUEUED'(1);
        ticket_read[l]  <= QUEUED'(1);
      end else begin
        ticket_valid[l] <= valid_next[l];
        ticket_read[l]  <= read_next[l];
        if (take_last[l]) begin
          ticket_write[l] <= {ticket_write[l][QUEUED-2:0], ticket_write[l][QUEUED-1]};
        end
      end
    end

    assign wait_turn[l] = head_valid[l] & (ticket_head[l] == next_ticket);

    always_ff @(posedge clk) begin
      for (int q = 0; q < QUEUED; q++) begin
        if (take_last[l] && ticket_write[l][q]) begin
          ticket[l][q] <= ticket_new[l];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Wait order
  // --------------------------------------------------------------------------

  // The wait with the next ticket launches while its warp has no earlier
  // wait without a registration or pass applied, because two waits of one
  // warp in different groups could otherwise register out of order. One
  // launch a cycle leaves one write bus for the stored wait words. A wait
  // wins its place only in a cycle in which its lane is not killed, because
  // a killed wait is not performed. The kill is applied behind the winner's
  // registers: a killed winner's pending bit is set and cleared again in the
  // next cycle, which keeps the copy engine's kill off the pending path.
  logic [WARPS-1:0]              pending;
  logic [WARPS-1:0]              pending_set;
  logic [WARPS-1:0]              pending_clear;
  logic [LANES-1:0][WARPS-1:0]   lane_warp;
  logic [LANES-1:0]              winner;
  logic [WARP_W-1:0]             winner_warp;
  logic [ADDR_W:0]               winner_word;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar w = 0; w < WARPS; w++) begin : g_warp
      assign lane_warp[l][w] = wait_warp[l*WARP_W +: WARP_W] == WARP_W'(w);
    end

    assign winner[l]    = wait_first[l] & ~|(lane_warp[l] & pending);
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
  logic [LANES-1:0]              lane_lost;
  logic [WARP_W-1:0]             lost_warp;
  logic [WARPS-1:0]              pending_undo;
  logic [LANES-1:0][WARP_W-1:0]  lane_won_warp;
  logic [LANES-1:0][ADDR_W:0]    lane_won_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_won  <= '0;
      lane_lost <= '0;
    end else begin
      lane_won  <= winner & ~kill;
      lane_lost <= winner & kill;
    end
  end

  assign wait_won = lane_won;

  // The count of launched waits lags one cycle to keep it off the winner's
  // path, and the last cycle's winner is added back here
  assign next_ticket = won_count + TICKET_W'(|lane_won);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      won_count <= '0;
    end else begin
      won_count <= next_ticket;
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
    lost_warp   = '0;
    for (int l = 0; l < LANES; l++) begin
      winner_warp |= lane_won_warp[l] & {WARP_W{lane_won[l]}};
      winner_word |= lane_won_word[l] & {(ADDR_W+1){lane_won[l]}};
      lost_warp   |= lane_won_warp[l] & {WARP_W{lane_lost[l]}};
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

  for (genvar w = 0; w < WARPS; w++) begin : g_undo
    assign pending_undo[w] = |lane_lost && lost_warp == WARP_W'(w);
  end

  for (genvar w = 0; w < WARPS; w++) begin : g_pending
    assign pending_clear[w] = |wait_done[w];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~pending_clear & ~pending_undo) | pending_set;
    end
  end

  // --------------------------------------------------------------------------
  // Release of held waits
  // --------------------------------------------------------------------------

  // A lane whose wait was held keeps it unsent until the warp of that wait
  // is free: its pending bit as it stands after this cycle's events is
  // clear. The lane registers this, so the wait is offered again in the
  // first cycle in which it can win, whenever the warp's earlier event is
  // applied. Only the lane whose wait is next in the order offers a wait,
  // and it offers no other until the held one, so one held warp serves every
  // lane. It is taken from the lanes' cancels, which are registered from the
  // holds, and from the warps registered beside them, to keep the winner's
  // path free of it. No other wait of the held warp can win meanwhile, and a
  // killed winner's bit is cleared before its lane can be blocked, so only
  // the events are applied to the bit here.
  logic [WARP_W-1:0]             hold_warp;
  logic [WARP_W-1:0]             held_now;
  logic [WARP_W-1:0]             held_warp;
  logic [WARPS-1:0]              held_kept;

  always_comb begin
    hold_warp = '0;
    for (int l = 0; l < LANES; l++) begin
      hold_warp |= lane_won_warp[l] & {WARP_W{cancel[l]}};
    end
  end

  assign held_now = |cancel ? hold_warp : held_warp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_warp <= '0;
    end else begin
      held_warp <= held_now;
    end
  end

  for (genvar w = 0; w < WARPS; w++) begin : g_held
    assign held_kept[w] = pending[w] && !pending_clear[w] && held_now == WARP_W'(w);
  end

  assign wait_free = ~|held_kept;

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

  a_one_hold : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    $onehot0(cancel));

  a_tickets_fit : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    TICKET_W'(take_count + TICKET_W'($countones(take_last)) - next_ticket) <= TICKET_W'(LANES * QUEUED));

  for (genvar l = 0; l < LANES; l++) begin : g_ticket_check
    a_ticket_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      take_last[l] |-> (ticket_write[l] & ticket_valid[l] & ~(ticket_read[l] & {QUEUED{lane_won[l]}})) == '0);

    logic [TICKET_W-1:0] won_ticket;

    always_comb begin
      won_ticket = '0;
      for (int q = 0; q < QUEUED; q++) begin
        won_ticket |= ticket[l][q] & {TICKET_W{ticket_read[l][q]}};
      end
    end

    a_won_in_turn : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      lane_won[l] |-> |(ticket_valid[l] & ticket_read[l]) && won_ticket == TICKET_W'(next_ticket - 1'b1));
  end
`endif

endmodule
