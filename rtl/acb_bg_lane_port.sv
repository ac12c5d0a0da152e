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
  // Validity at the pins
  // --------------------------------------------------------------------------

  // An unknown op is dropped at the pins. A store with no byte selected is
  // dropped behind the register through empty_q, because the mask decode
  // made the valid flop's path from the pins too long.
  logic pin_known;
  logic pin_empty;

  assign pin_known = pin_op == OP_LOAD || pin_op == OP_BAR_WAIT || pin_op == OP_BAR_INIT
                  || pin_op == OP_STORE || pin_op == OP_BAR_ARRIVE || pin_op == OP_BAR_EXPECT_TX;
  assign pin_empty = pin_op == OP_STORE && pin_mask == '0;

  // --------------------------------------------------------------------------
  // Hold, kill and stall
  // --------------------------------------------------------------------------

  // A request its bank did not grant stays in the register. The request at
  // the pins in that cycle is not taken, because the stall raised here makes
  // lane_kill 1 in the next cycle and the sender counts it as dropped.
  logic taken_q;
  logic empty_q;
  logic hold;
  logic killed;
  logic stall_next;
  logic capture;

  assign req_valid  = taken_q && !empty_q;
  assign hold       = req_valid && !req_granted;
  assign killed     = kill && !stall;
  assign stall_next = hold && !killed;
  assign capture    = pin_valid && !hold;

  always_ff @(posedge clk) begin
    if (in_reset) begin
      taken_q <= 1'b0;
      stall   <= 1'b0;
    end else begin
      taken_q <= stall_next || (capture && pin_known && !kill);
      stall   <= stall_next;
    end
  end

  // --------------------------------------------------------------------------
  // Request register
  // --------------------------------------------------------------------------

  // The register takes the pins whenever it is not holding, so its enable
  // comes from the grant and not from pin_valid, which arrives late. Every
  // use of its contents is qualified by req_valid.
  logic [OP_W-1:0]   op_q;
  logic [WORD_W-1:0] data_q;
  logic [MASK_W-1:0] mask_q;

  always_ff @(posedge clk) begin
    if (!hold) begin
      req_bank <= BANKS'(1) << pin_bank;
      req_row  <= pin_row;
      req_warp <= pin_warp;
      op_q     <= pin_op;
      data_q   <= pin_data;
      mask_q   <= pin_mask;
      empty_q  <= pin_empty;
    end
  end

  // --------------------------------------------------------------------------
  // Op decode
  // --------------------------------------------------------------------------

  logic op_init;
  logic op_store;
  logic mask_full;

  assign op_init    = op_q == OP_BAR_INIT;
  assign op_store   = op_q == OP_STORE;
  assign mask_full  = mask_q == '1;
  assign req_load   = op_q == OP_LOAD;
  assign req_wait   = op_q == OP_BAR_WAIT;
  assign req_write  = op_init || (op_store && mask_full);
  assign req_merge  = op_store && mask_q != '0 && !mask_full;
  assign req_update = op_q == OP_BAR_ARRIVE || op_q == OP_BAR_EXPECT_TX;
  assign req_arrive = op_q == OP_BAR_ARRIVE;

  // BAR_INIT is turned into a full write of the initial barrier word
  logic [WORD_W-1:0] init_word;

  assign init_word[BAR_TX_HI:BAR_TX_LO]             = '0;
  assign init_word[BAR_PENDING_HI:BAR_PENDING_LO]   = data_q[14:0];
  assign init_word[BAR_EXPECTED_HI:BAR_EXPECTED_LO] = data_q[14:0];
  assign init_word[BAR_RESERVED]                    = 1'b0;
  assign init_word[BAR_PHASE]                       = 1'b0;

  assign req_data = op_init ? init_word : data_q;
  assign req_mask = op_init ? '1 : mask_q;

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
