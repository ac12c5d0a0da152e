// ----------------------------------------------------------------------------
// acb_top_lane.sv: lane request queue with cancel and replay
// ----------------------------------------------------------------------------

module acb_top_lane
  import acb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    port_rst_n,
  input  logic                    scan_en,

  // Lane pins
  input  logic                    req_valid,
  input  logic [OP_W-1:0]         req_op,
  input  logic [WARP_W-1:0]       req_warp,
  input  logic [ADDR_W-1:0]       req_addr,
  input  logic [WORD_W-1:0]       req_data,
  input  logic [MASK_W-1:0]       req_mask,
  output logic                    req_ready,

  // Lane order
  input  logic                    kill,
  output logic                    take_wait,
  input  logic                    take_turn,
  input  logic                    wait_turn,
  input  logic                    wait_hold,
  input  logic                    wait_won,
  input  logic                    wait_free,
  output logic                    wait_first,
  output logic [WARP_W-1:0]       wait_warp,
  output logic [ADDR_W-1:0]       wait_addr,
  output logic                    cancel,

  // Request to the groups
  output logic [GROUPS-1:0]       send_valid,
  output logic [OP_W-1:0]         send_op,
  output logic [WARP_W-1:0]       send_warp,
  output logic [ROW_W-1:0]        send_row,
  output logic [BANK_W-1:0]       send_bank,
  output logic [WORD_W-1:0]       send_data,
  output logic [MASK_W-1:0]       send_mask
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  // Three entries: the request being sent, the one still open to a kill, and
  // the one accepted while the registered ready could not yet fall.
  localparam int DEPTH   = 3;
  localparam int ENTRY_W = OP_W + WARP_W + ADDR_W + WORD_W + MASK_W;

  logic [DEPTH-1:0][ENTRY_W-1:0] entry;
  logic [DEPTH-1:0]              entry_clk;
  logic [DEPTH-1:0]              entry_sent;
  logic                          fresh_turn;
  logic                          order_turn;
  logic                          offered;
  logic                          held;
  logic                          held_next;
  logic                          blocked;
  logic                          turn;
  logic [DEPTH-1:0]              write_slot;
  logic [DEPTH-1:0]              head_slot;
  logic [DEPTH-1:0]              send_slot;
  logic [DEPTH-1:0]              sent_slot;
  logic [1:0]                    count;
  logic                          in_flight;

  logic                          accept;
  logic                          send;
  logic                          candidate;
  logic                          commit;
  logic [1:0]                    count_next;
  logic [ENTRY_W-1:0]            send_entry;
  logic                          send_entry_sent;
  logic                          wait_unsent;
  logic [ADDR_W-1:0]             send_addr;

  // --------------------------------------------------------------------------
  // Queue storage
  // --------------------------------------------------------------------------

  assign accept    = req_valid & req_ready;
  assign take_wait = accept & (req_op == OP_BAR_WAIT);

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [ENTRY_W-1:0] word;

    acb_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (accept & write_slot[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      word <= {req_op, req_warp, req_addr, req_data, req_mask};
    end

    assign entry[i] = word;
  end

  // --------------------------------------------------------------------------
  // Send slot
  // --------------------------------------------------------------------------

  always_comb begin
    send_entry = '0;
    send_entry_sent = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      send_entry |= entry[i] & {ENTRY_W{send_slot[i]}};
      send_entry_sent |= entry_sent[i] & send_slot[i];
    end
  end

  assign {send_op, send_warp, send_addr, send_data, send_mask} = send_entry;
  assign send_row  = send_addr[ADDR_W-1:5];
  assign send_bank = send_addr[2:0];

  assign candidate = in_flight ? (count > 2'd1) : (count != 2'd0);

  // A wait keeps its place in the order once it has won it, and is replayed
  // past its own pending bit. A wait that has not won is the lane's oldest,
  // and it waits unsent until its turn, so that waits that cannot launch take
  // no bank from the one that can. The turn of a wait taken at the last edge
  // comes with it. The wait order's turn may still name a wait that the lane
  // offered in the last cycle, so it is ignored in the cycle after an offer.
  // A wait that was held is offered again only once its warp is free, in
  // the cycle after the warp's earlier event is applied, so that its launch
  // does not wait for the next of a fixed cadence of retries. The lane is
  // blocked while it holds such a wait and its warp is not free.
  assign turn        = (order_turn | fresh_turn) & ~offered & ~blocked;
  assign wait_unsent = candidate & (send_op == OP_BAR_WAIT) & ~send_entry_sent;
  assign wait_first  = wait_unsent & turn;
  assign wait_warp   = send_warp;
  assign wait_addr   = send_addr;

  // A wait in its turn is sent whether or not its warp's pending bit holds
  // it. The hold is decided in the same cycle and a held wait is cancelled
  // through the lane kill in the next, which keeps the pending lookup off the
  // path to the groups.
  assign send = candidate & ~(wait_unsent & ~turn);

  // A held wait is cancelled in the next cycle and stays held until the lane
  // offers it again
  assign held_next = (send & wait_hold & ~kill) | (held & ~wait_first);

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign send_valid[g] = send & (send_addr[4:3] == 2'(g));
  end

  // --------------------------------------------------------------------------
  // Replay
  // --------------------------------------------------------------------------

  // A request sent in cycle t is performed only if lane_kill is low in cycles
  // t and t+1. The entry sent in the previous cycle is therefore retired once
  // this cycle passes without a kill, and a kill rewinds the send slot to it.
  assign commit     = in_flight & ~kill;
  assign count_next = count + {1'b0, accept} - {1'b0, commit};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 3'b001;
      head_slot  <= 3'b001;
      send_slot  <= 3'b001;
      sent_slot  <= '0;
      count      <= 2'd0;
      in_flight  <= 1'b0;
      cancel     <= 1'b0;
      entry_sent <= '0;
      fresh_turn <= 1'b0;
      order_turn <= 1'b0;
      offered    <= 1'b0;
      held       <= 1'b0;
      blocked    <= 1'b0;
    end else begin
      fresh_turn <= take_wait & take_turn;
      order_turn <= wait_turn;
      offered    <= wait_first & ~kill;
      held       <= held_next;
      blocked    <= held_next & ~wait_free;
      if (accept) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      end
      if (commit) begin
        head_slot <= {head_slot[DEPTH-2:0], head_slot[DEPTH-1]};
      end
      if (kill) begin
        send_slot <= head_slot;
      end else if (send) begin
        send_slot <= {send_slot[DEPTH-2:0], send_slot[DEPTH-1]};
      end
      sent_slot  <= send_slot;
      count      <= count_next;
      in_flight  <= send & ~kill;
      cancel     <= send & wait_hold & ~kill;
      // A wait is marked in the cycle after it wins, from the wait order's
      // register, to keep the pending lookup off these flops. The lane
      // presents other entries in that cycle.
      for (int i = 0; i < DEPTH; i++) begin
        if (accept && write_slot[i]) begin
          entry_sent[i] <= 1'b0;
        end else if (wait_won && sent_slot[i]) begin
          entry_sent[i] <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= (count_next != 2'd3);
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

  a_no_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(accept && count == 2'd3 && !commit));

  a_flight_has_entry : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(in_flight && count == 2'd0));

  a_slots_one_hot : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    $onehot(write_slot) && $onehot(head_slot) && $onehot(send_slot));

  a_cancel_kills : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    cancel |-> kill);

  // A held wait offered once its warp is free wins its place
  a_release_wins : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    held && !blocked && wait_first |-> !wait_hold);
`endif

endmodule
