// ----------------------------------------------------------------------------
// acb_bg_updater.sv: barrier and byte-merge update of one word
// ----------------------------------------------------------------------------

module acb_bg_updater
  import acb_pkg::*;
(
  input  logic [WORD_W-1:0]  old_word,
  input  logic [WORD_W-1:0]  operand,
  input  logic [MASK_W-1:0]  mask,
  input  logic               update,
  input  logic               arrive,
  output logic [WORD_W-1:0]  new_word,
  output logic               complete,
  output logic               passed
);

  localparam int TX_W    = BAR_TX_HI - BAR_TX_LO + 1;
  localparam int COUNT_W = BAR_PENDING_HI - BAR_PENDING_LO + 1;

  logic [TX_W-1:0]    tx_count;
  logic [TX_W-1:0]    addend;
  logic [COUNT_W-1:0] pending;
  logic [COUNT_W-1:0] expected;
  logic               phase;

  assign tx_count = old_word[BAR_TX_HI:BAR_TX_LO];
  assign addend   = operand[TX_W-1:0];
  assign pending  = old_word[BAR_PENDING_HI:BAR_PENDING_LO];
  assign expected = old_word[BAR_EXPECTED_HI:BAR_EXPECTED_LO];
  assign phase    = old_word[BAR_PHASE];

  // --------------------------------------------------------------------------
  // Saturating byte count
  // --------------------------------------------------------------------------

  logic [TX_W:0]   sum;
  logic            overflow;
  logic [TX_W-1:0] tx_next;
  logic            tx_zero;

  assign sum      = {tx_count[TX_W-1], tx_count} + {addend[TX_W-1], addend};
  assign overflow = sum[TX_W] != sum[TX_W-1];

  always_comb begin
    if (!overflow) begin
      tx_next = sum[TX_W-1:0];
    end else if (sum[TX_W]) begin
      tx_next = {1'b1, {(TX_W-1){1'b0}}};
    end else begin
      tx_next = {1'b0, {(TX_W-1){1'b1}}};
    end
  end

  // Zero test without the carry chain: a + b == 0 exactly when the half-sum
  // equals the carries of a | b shifted up by one.
  logic [TX_W-1:0] half_sum;
  logic [TX_W-1:0] carry_in;

  assign half_sum = tx_count ^ addend;
  assign carry_in = {tx_count[TX_W-2:0] | addend[TX_W-2:0], 1'b0};
  assign tx_zero  = half_sum == carry_in && !overflow;

  // --------------------------------------------------------------------------
  // Arrival count
  // --------------------------------------------------------------------------

  logic [COUNT_W-1:0] pending_next;
  logic               pending_zero;

  always_comb begin
    if (arrive && pending != '0) begin
      pending_next = pending - 1'b1;
    end else begin
      pending_next = pending;
    end
  end

  assign pending_zero = arrive ? pending <= COUNT_W'(1) : pending == '0;

  // --------------------------------------------------------------------------
  // New word
  // --------------------------------------------------------------------------

  logic [WORD_W-1:0] barrier_word;
  logic [WORD_W-1:0] merged_word;

  assign complete = update && pending_zero && tx_zero;

  always_comb begin
    barrier_word[BAR_EXPECTED_HI:BAR_EXPECTED_LO] = expected;
    barrier_word[BAR_RESERVED]                    = 1'b0;
    if (complete) begin
      barrier_word[BAR_TX_HI:BAR_TX_LO]           = '0;
      barrier_word[BAR_PENDING_HI:BAR_PENDING_LO] = expected;
      barrier_word[BAR_PHASE]                     = !phase;
    end else begin
      barrier_word[BAR_TX_HI:BAR_TX_LO]           = tx_next;
      barrier_word[BAR_PENDING_HI:BAR_PENDING_LO] = pending_next;
      barrier_word[BAR_PHASE]                     = phase;
    end
  end

  always_comb begin
    for (int i = 0; i < MASK_W; i++) begin
      merged_word[8*i +: 8] = mask[i] ? operand[8*i +: 8] : old_word[8*i +: 8];
    end
  end

  assign new_word = update ? barrier_word : merged_word;

  // Waits compare the word's phase with the parity waited on
  assign passed = phase != operand[0];

endmodule
