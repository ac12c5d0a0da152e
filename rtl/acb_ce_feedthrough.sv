// ----------------------------------------------------------------------------
// acb_ce_feedthrough.sv: crossing lane requests and returns
// ----------------------------------------------------------------------------

module acb_ce_feedthrough
  import acb_pkg::*;
(
  // From the far side, one set for each group
  input  logic [GROUPS*4-1:0]        xin_req_valid,
  input  logic [GROUPS*4*OP_W-1:0]   xin_req_op,
  input  logic [GROUPS*4*WARP_W-1:0] xin_req_warp,
  input  logic [GROUPS*4*ROW_W-1:0]  xin_req_row,
  input  logic [GROUPS*4*BANK_W-1:0] xin_req_bank,
  input  logic [GROUPS*4*WORD_W-1:0] xin_req_data,
  input  logic [GROUPS*4*MASK_W-1:0] xin_req_mask,
  output logic [GROUPS*4-1:0]        xout_ret_valid,
  output logic [GROUPS*4*WORD_W-1:0] xout_ret_data,

  // Ports 4 to 7 of every group
  output logic [GROUPS*4-1:0]        xreq_valid,
  output logic [GROUPS*4*OP_W-1:0]   xreq_op,
  output logic [GROUPS*4*WARP_W-1:0] xreq_warp,
  output logic [GROUPS*4*ROW_W-1:0]  xreq_row,
  output logic [GROUPS*4*BANK_W-1:0] xreq_bank,
  output logic [GROUPS*4*WORD_W-1:0] xreq_data,
  output logic [GROUPS*4*MASK_W-1:0] xreq_mask,
  input  logic [GROUPS*4-1:0]        xret_valid,
  input  logic [GROUPS*4*WORD_W-1:0] xret_data
);

  // Each set crosses the engine straight, from the pins that face the far
  // side's channel to the pins that face its group at the same height, so no
  // crossing net runs along the engine.

  // Requests
  assign xreq_valid = xin_req_valid;
  assign xreq_op    = xin_req_op;
  assign xreq_warp  = xin_req_warp;
  assign xreq_row   = xin_req_row;
  assign xreq_bank  = xin_req_bank;
  assign xreq_data  = xin_req_data;
  assign xreq_mask  = xin_req_mask;

  // Returns
  assign xout_ret_valid = xret_valid;
  assign xout_ret_data  = xret_data;

endmodule
