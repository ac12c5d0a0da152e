// ----------------------------------------------------------------------------
// acb_bg_event_merge.sv: two events per cycle from eight banks
// ----------------------------------------------------------------------------

module acb_bg_event_merge
  import acb_pkg::*;
(
  input  logic                             clk,
  input  logic                             in_reset,

  // Bank queue heads
  input  logic [BANKS-1:0]                 head_valid,
  input  logic [BANKS-1:0][EV_KIND_W-1:0]  head_kind,
  input  logic [BANKS-1:0][ROW_W-1:0]      head_row,
  input  logic [BANKS-1:0]                 head_phase,
  input  logic [BANKS-1:0][WARP_W-1:0]     head_warp,
  output logic [BANKS-1:0]                 pop,

  // Event slots 0 and 1
  output logic [2*EV_KIND_W-1:0]           event_kind,
  output logic [2*BANK_W-1:0]              event_bank,
  output logic [2*ROW_W-1:0]               event_row,
  output logic [1:0]                       event_phase,
  output logic [2*WARP_W-1:0]              event_warp
);

  localparam int ORDER_W = 2 * BANKS;

  // First and second set bit of a priority order, lowest bit first. The
  // prefix counts (at least one, at least two) are built in log depth.
  function automatic void first_two(input  logic [ORDER_W-1:0] order,
                                    output logic [BANKS-1:0]   first,
                                    output logic [BANKS-1:0]   second,
                                    output logic               some);
    logic [ORDER_W-1:0] one;
    logic [ORDER_W-1:0] two;
    logic [ORDER_W-1:0] one_before;
    logic [ORDER_W-1:0] two_before;
    logic [ORDER_W-1:0] first_order;
    logic [ORDER_W-1:0] second_order;
    one = order;
    two = '0;
    for (int distance = 1; distance < ORDER_W; distance = distance * 2) begin
      for (int i = ORDER_W - 1; i >= distance; i--) begin
        two[i] = two[i] | two[i-distance] | (one[i] & one[i-distance]);
        one[i] = one[i] | one[i-distance];
      end
    end
    one_before   = {one[ORDER_W-2:0], 1'b0};
    two_before   = {two[ORDER_W-2:0], 1'b0};
    first_order  = order & ~one_before;
    second_order = order & one_before & ~two_before;
    first        = first_order[BANKS-1:0] | first_order[ORDER_W-1:BANKS];
    second       = second_order[BANKS-1:0] | second_order[ORDER_W-1:BANKS];
    some         = one[ORDER_W-1];
  endfunction

  function automatic logic [BANK_W-1:0] index_of(input logic [BANKS-1:0] one_hot);
    logic [BANK_W-1:0] index;
    index = '0;
    for (int i = 0; i < BANKS; i++) begin
      if (one_hot[i]) begin
        index = index | BANK_W'(i);
      end
    end
    return index;
  endfunction

  // --------------------------------------------------------------------------
  // Selection
  // --------------------------------------------------------------------------

  // Completions go first. If other events were left waiting in the last
  // cycle, slot 1 takes one of them, so that a steady stream of completions
  // cannot starve registrations and passes. Within a kind the order starts
  // at a bank that moves on every cycle (start_mask holds the banks at or
  // after it).
  logic [BANKS-1:0]   start_mask;
  logic               starving;
  logic [BANKS-1:0]   completion;
  logic [BANKS-1:0]   other;
  logic [BANKS-1:0]   completion_first;
  logic [BANKS-1:0]   completion_second;
  logic [BANKS-1:0]   other_first;
  logic [BANKS-1:0]   other_second;
  logic               completion_some;
  logic               completion_several;
  logic               other_some;
  logic [BANKS-1:0]   slot0;
  logic [BANKS-1:0]   slot1;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      completion[b] = head_valid[b] && head_kind[b] == EV_COMPLETE;
      other[b]      = head_valid[b] && head_kind[b] != EV_COMPLETE;
    end
  end

  always_comb begin
    first_two({completion & ~start_mask, completion & start_mask},
              completion_first, completion_second, completion_some);
    first_two({other & ~start_mask, other & start_mask},
              other_first, other_second, other_some);
  end

  assign completion_several = |completion_second;

  always_comb begin
    if (!completion_some) begin
      slot0 = other_first;
      slot1 = other_second;
    end else if (completion_several && !(starving && other_some)) begin
      slot0 = completion_first;
      slot1 = completion_second;
    end else begin
      slot0 = completion_first;
      slot1 = other_first;
    end
  end

  assign pop = slot0 | slot1;

  always_ff @(posedge clk) begin
    if (in_reset) begin
      start_mask <= '1;
      starving   <= 1'b0;
    end else begin
      start_mask <= start_mask[BANKS-1] && !start_mask[BANKS-2] ? '1 : start_mask << 1;
      starving   <= completion_several && other_some && !starving;
    end
  end

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------

  logic [1:0][BANKS-1:0]     slot;
  logic [1:0][EV_KIND_W-1:0] slot_kind;
  logic [1:0][ROW_W-1:0]     slot_row;
  logic [1:0]                slot_phase;
  logic [1:0][WARP_W-1:0]    slot_warp;

  assign slot[0] = slot0;
  assign slot[1] = slot1;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_kind[s]  = '0;
      slot_row[s]   = '0;
      slot_phase[s] = 1'b0;
      slot_warp[s]  = '0;
      for (int b = 0; b < BANKS; b++) begin
        slot_kind[s]  = slot_kind[s] | ({EV_KIND_W{slot[s][b]}} & head_kind[b]);
        slot_row[s]   = slot_row[s] | ({ROW_W{slot[s][b]}} & head_row[b]);
        slot_phase[s] = slot_phase[s] | (slot[s][b] & head_phase[b]);
        slot_warp[s]  = slot_warp[s] | ({WARP_W{slot[s][b]}} & head_warp[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_reset) begin
      event_kind <= {EV_NONE, EV_NONE};
    end else begin
      event_kind <= {slot_kind[1], slot_kind[0]};
    end
  end

  always_ff @(posedge clk) begin
    event_bank  <= {index_of(slot1), index_of(slot0)};
    event_row   <= {slot_row[1], slot_row[0]};
    event_phase <= slot_phase;
    event_warp  <= {slot_warp[1], slot_warp[0]};
  end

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

  slots_apart: assert property (@(posedge clk) disable iff (in_reset || !reset_seen) !(|(slot0 & slot1)));

  slot1_after_slot0: assert property (@(posedge clk) disable iff (in_reset || !reset_seen) |slot1 |-> |slot0);
`endif

endmodule
