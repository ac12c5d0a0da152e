// ----------------------------------------------------------------------------
// acb_bg_event_queue.sv: per-bank queue of barrier events
// ----------------------------------------------------------------------------

module acb_bg_event_queue
  import acb_pkg::*;
#(
  parameter int DEPTH = 4
)(
  input  logic                   clk,
  input  logic                   in_reset,

  input  logic                   push_load,
  input  logic                   push_valid,
  input  logic [EV_KIND_W-1:0]   push_kind,
  input  logic [ROW_W-1:0]       push_row,
  input  logic                   push_phase,
  input  logic [WARP_W-1:0]      push_warp,

  output logic                   head_valid,
  output logic [EV_KIND_W-1:0]   head_kind,
  output logic [ROW_W-1:0]       head_row,
  output logic                   head_phase,
  output logic [WARP_W-1:0]      head_warp,
  input  logic                   pop
);

  logic [DEPTH-1:0]                 taken;
  logic [DEPTH-1:0][EV_KIND_W-1:0]  entry_kind;
  logic [DEPTH-1:0][ROW_W-1:0]      entry_row;
  logic [DEPTH-1:0]                 entry_phase;
  logic [DEPTH-1:0][WARP_W-1:0]     entry_warp;

  logic [DEPTH-1:0] kept;
  logic [DEPTH-1:0] free;
  logic [DEPTH-1:0] load;
  logic [DEPTH-1:0] write;

  // --------------------------------------------------------------------------
  // Shift queue, entry 0 is the head
  // --------------------------------------------------------------------------

  assign kept = pop ? taken >> 1 : taken;

  // The next free entry loads on push_load, which is early. Only the late
  // push_valid decides whether it counts.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0) begin
        free[i] = !kept[i];
      end else begin
        free[i] = !kept[i] && kept[i-1];
      end
    end
  end

  assign load  = {DEPTH{push_load}} & free;
  assign write = {DEPTH{push_valid}} & free;

  always_ff @(posedge clk) begin
    if (in_reset) begin
      taken <= '0;
    end else begin
      taken <= kept | write;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (load[i]) begin
        entry_kind[i]  <= push_kind;
        entry_row[i]   <= push_row;
        entry_phase[i] <= push_phase;
        entry_warp[i]  <= push_warp;
      end else if (pop && i < DEPTH - 1) begin
        entry_kind[i]  <= entry_kind[(i+1)%DEPTH];
        entry_row[i]   <= entry_row[(i+1)%DEPTH];
        entry_phase[i] <= entry_phase[(i+1)%DEPTH];
        entry_warp[i]  <= entry_warp[(i+1)%DEPTH];
      end
    end
  end

  assign head_valid = taken[0];
  assign head_kind  = entry_kind[0];
  assign head_row   = entry_row[0];
  assign head_phase = entry_phase[0];
  assign head_warp  = entry_warp[0];

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  // Checks start at the first reset, because the flops start at random
  // values in simulation
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (in_reset === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  event_queue_overflow: assert property (@(posedge clk) disable iff (in_reset || !reset_seen) !(push_valid && kept[DEPTH-1]));

  event_push_loads: assert property (@(posedge clk) disable iff (in_reset || !reset_seen) push_valid |-> push_load);

  event_pop_when_empty: assert property (@(posedge clk) disable iff (in_reset || !reset_seen) !(pop && !taken[0]));
`endif

endmodule
