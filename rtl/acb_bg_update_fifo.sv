// ----------------------------------------------------------------------------
// acb_bg_update_fifo.sv: copy barrier update queue with full flag
// ----------------------------------------------------------------------------

module acb_bg_update_fifo
  import acb_pkg::*;
(
  input  logic                 clk,
  input  logic                 in_reset,

  // Updates at the partition pins
  input  logic                 push_valid,
  input  logic [BANK_W-1:0]    push_bank,
  input  logic [ROW_W-1:0]     push_row,
  input  logic [BYTES_W-1:0]   push_bytes,
  output logic                 full,

  // Oldest update, offered to its bank in G1
  output logic                 head_valid,
  output logic [BANK_W-1:0]    head_bank,
  output logic [ROW_W-1:0]     head_row,
  output logic [BYTES_W-1:0]   head_bytes,
  input  logic                 pop
);

  // full rises at FULL_LEVEL entries and is registered, so the copy engine
  // can still send DEPTH - FULL_LEVEL updates after the first cycle it sees
  // full high, and the queue takes them all.
  localparam int DEPTH      = 8;
  localparam int FULL_LEVEL = 4;

  logic [DEPTH-1:0]               taken;
  logic [DEPTH-1:0][BANK_W-1:0]   entry_bank;
  logic [DEPTH-1:0][ROW_W-1:0]    entry_row;
  logic [DEPTH-1:0][BYTES_W-1:0]  entry_bytes;

  logic [DEPTH-1:0] kept;
  logic [DEPTH-1:0] tail;
  logic [DEPTH-1:0] write;
  logic [DEPTH-1:0] taken_next;

  // --------------------------------------------------------------------------
  // Shift queue, entry 0 is the head
  // --------------------------------------------------------------------------

  assign kept = pop ? taken >> 1 : taken;

  // The first free entry takes the pins in every cycle, and push_valid only
  // marks it taken. An entry that is not taken is never read, and
  // push_valid arrives too late to enable the whole width.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0) begin
        tail[i] = !kept[i];
      end else begin
        tail[i] = !kept[i] && kept[i-1];
      end
    end
  end

  assign write = {DEPTH{push_valid}} & tail;

  assign taken_next = kept | write;

  always_ff @(posedge clk) begin
    if (in_reset) begin
      taken <= '0;
      full  <= 1'b0;
    end else begin
      taken <= taken_next;
      full  <= taken_next[FULL_LEVEL-1];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (tail[i]) begin
        entry_bank[i]  <= push_bank;
        entry_row[i]   <= push_row;
        entry_bytes[i] <= push_bytes;
      end else if (pop && i < DEPTH - 1) begin
        entry_bank[i]  <= entry_bank[(i+1)%DEPTH];
        entry_row[i]   <= entry_row[(i+1)%DEPTH];
        entry_bytes[i] <= entry_bytes[(i+1)%DEPTH];
      end
    end
  end

  assign head_valid = taken[0];
  assign head_bank  = entry_bank[0];
  assign head_row   = entry_row[0];
  assign head_bytes = entry_bytes[0];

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

  update_queue_overflow: assert property (@(posedge clk) disable iff (in_reset || !reset_seen) !(push_valid && kept[DEPTH-1]));

  update_pop_when_empty: assert property (@(posedge clk) disable iff (in_reset || !reset_seen) !(pop && !taken[0]));
`endif

endmodule
