// ----------------------------------------------------------------------------
// acb_bg_lane_port.sv: lane port input register and stall
// ----------------------------------------------------------------------------

module acb_bg_lane_port
  import acb_pkg::*;
(
  input  logic                 clk,
  input  logic                 in_reset,

  // Request at the partition pins
  input  logic                 pin_valid,
  input  logic [OP_W-1:0]      pin_op,
  input  logic [WARP_W-1:0]    pin_warp,
  input  logic [ROW_W-1:0]     pin_row,
  input  logic [BANK_W-1:0]    pin_bank,
  input  logic [WORD_W-1:0]    pin_data,
  input  logic [MASK_W-1:0]    pin_mask,
  input  logic                 kill,

  // Request in G1
  output logic                 req_valid,
  output logic [BANKS-1:0]     req_bank,
  output logic [ROW_W-1:0]     req_row,
  output logic [WARP_W-1:0]    req_warp,
  output logic [WORD_W-1:0]    req_data,
  output logic [MASK_W-1:0]    req_mask,
  output logic                 req_load,
  output logic                 req_wait,
  output logic                 req_write,
  output logic                 req_merge,
  output logic                 req_update,
  output logic                 req_arrive,
  input  logic                 req_granted,
  output logic                 stall
);

  // --------------------------------------------------------------------------
  // Op decode at the pins
  // --------------------------------------------------------------------------

  logic pin_load;
  logic pin_wait;
  logic pin_init;
  logic pin_full;
  logic pin_partial;
  logic pin_arrive;
  logic pin_expect;
  logic pin_active;

  assign pin_load    = pin_op == OP_LOAD;
  assign pin_wait    = pin_op == OP_BAR_WAIT;
  assign pin_init    = pin_op == OP_BAR_INIT;
  assign pin_full    = pin_op == OP_STORE && pin_mask == '1;
  assign pin_partial = pin_op == OP_STORE && pin_mask != '0 && pin_mask != '1;
  assign pin_arrive  = pin_op == OP_BAR_ARRIVE;
  assign pin_expect  = pin_op == OP_BAR_EXPECT_TX;
  assign pin_active  = pin_load | pin_wait | pin_init | pin_full | pin_partial | pin_arrive | pin_expect;

  // BAR_INIT is turned into a full write of the initial barrier word
  logic [WORD_W-1:0] init_word;

  assign init_word[BAR_TX_HI:BAR_TX_LO]             = '0;
  assign init_word[BAR_PENDING_HI:BAR_PENDING_LO]   = pin_data[14:0];
  assign init_word[BAR_EXPECTED_HI:BAR_EXPECTED_LO] = pin_data[14:0];
  assign init_word[BAR_RESERVED]                    = 1'b0;
  assign init_word[BAR_PHASE]                       = 1'b0;

  // --------------------------------------------------------------------------
  // Hold, kill and stall
  // --------------------------------------------------------------------------

  // A request its bank did not grant stays in the register. The request at
  // the pins in that cycle is not taken, because the stall raised here makes
  // lane_kill 1 in the next cycle and the sender counts it as dropped.
  logic hold;
  logic killed;
  logic stall_next;
  logic capture;

  assign hold       = req_valid && !req_granted;
  assign killed     = kill && !stall;
  assign stall_next = hold && !killed;
  assign capture    = pin_valid && !hold;

  always_ff @(posedge clk) begin
    if (in_reset) begin
      req_valid <= 1'b0;
      stall     <= 1'b0;
    end else begin
      req_valid <= stall_next || (capture && pin_active && !kill);
      stall     <= stall_next;
    end
  end

  // --------------------------------------------------------------------------
  // Request register
  // --------------------------------------------------------------------------

  // The enable comes from the pins late in the cycle, so the register holds
  // through a mux. A clock gate would need it some 150 ps before the flops.
  always_ff @(posedge clk) begin
    if (capture) begin
      req_bank   <= BANKS'(1) << pin_bank;
      req_row    <= pin_row;
      req_warp   <= pin_warp;
      req_data   <= pin_init ? init_word : pin_data;
      req_mask   <= (pin_init || pin_full) ? '1 : pin_mask;
      req_load   <= pin_load;
      req_wait   <= pin_wait;
      req_write  <= pin_init || pin_full;
      req_merge  <= pin_partial;
      req_update <= pin_arrive || pin_expect;
      req_arrive <= pin_arrive;
    end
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

  // The sender must answer a stall with lane_kill in the next cycle
  stall_answered_by_kill: assert property (@(posedge clk) disable iff (in_reset || !reset_seen) stall |-> kill);
`endif

endmodule
