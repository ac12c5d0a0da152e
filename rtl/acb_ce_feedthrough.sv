// ----------------------------------------------------------------------------
// acb_ce_feedthrough.sv: crossing lane requests and returns
// ----------------------------------------------------------------------------

module acb_ce_feedthrough
  import acb_pkg::*;
(
  // Lanes 0 to 3, from the west
  input  logic [7:0]                 west_req_valid,
  input  logic [4*OP_W-1:0]          west_req_op,
  input  logic [4*WARP_W-1:0]        west_req_warp,
  input  logic [4*ROW_W-1:0]         west_req_row,
  input  logic [4*BANK_W-1:0]        west_req_bank,
  input  logic [4*WORD_W-1:0]        west_req_data,
  input  logic [4*MASK_W-1:0]        west_req_mask,
  output logic [3:0]                 west_ret_valid,
  output logic [4*WORD_W-1:0]        west_ret_data,

  // Lanes 4 to 7, from the east
  input  logic [7:0]                 east_req_valid,
  input  logic [4*OP_W-1:0]          east_req_op,
  input  logic [4*WARP_W-1:0]        east_req_warp,
  input  logic [4*ROW_W-1:0]         east_req_row,
  input  logic [4*BANK_W-1:0]        east_req_bank,
  input  logic [4*WORD_W-1:0]        east_req_data,
  input  logic [4*MASK_W-1:0]        east_req_mask,
  output logic [3:0]                 east_ret_valid,
  output logic [4*WORD_W-1:0]        east_ret_data,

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

  // ==========================================================================
  // Requests
  // ==========================================================================

  // Groups 0 and 1 take lanes 4 to 7 in port order. Groups 2 and 3 are placed
  // mirrored, so their port 4+i carries lane 3-i. A lane's valid for far group
  // k is bit 4k of its side's valids.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = 0; i < 4; i++) begin
        if (g < 2) begin
          xreq_valid[g*4 + i]                     = east_req_valid[g*4 + i];
          xreq_op[(g*4 + i)*OP_W +: OP_W]         = east_req_op[i*OP_W +: OP_W];
          xreq_warp[(g*4 + i)*WARP_W +: WARP_W]   = east_req_warp[i*WARP_W +: WARP_W];
          xreq_row[(g*4 + i)*ROW_W +: ROW_W]      = east_req_row[i*ROW_W +: ROW_W];
          xreq_bank[(g*4 + i)*BANK_W +: BANK_W]   = east_req_bank[i*BANK_W +: BANK_W];
          xreq_data[(g*4 + i)*WORD_W +: WORD_W]   = east_req_data[i*WORD_W +: WORD_W];
          xreq_mask[(g*4 + i)*MASK_W +: MASK_W]   = east_req_mask[i*MASK_W +: MASK_W];
        end else begin
          xreq_valid[g*4 + i]                     = west_req_valid[(g - 2)*4 + 3 - i];
          xreq_op[(g*4 + i)*OP_W +: OP_W]         = west_req_op[(3 - i)*OP_W +: OP_W];
          xreq_warp[(g*4 + i)*WARP_W +: WARP_W]   = west_req_warp[(3 - i)*WARP_W +: WARP_W];
          xreq_row[(g*4 + i)*ROW_W +: ROW_W]      = west_req_row[(3 - i)*ROW_W +: ROW_W];
          xreq_bank[(g*4 + i)*BANK_W +: BANK_W]   = west_req_bank[(3 - i)*BANK_W +: BANK_W];
          xreq_data[(g*4 + i)*WORD_W +: WORD_W]   = west_req_data[(3 - i)*WORD_W +: WORD_W];
          xreq_mask[(g*4 + i)*MASK_W +: MASK_W]   = west_req_mask[(3 - i)*MASK_W +: MASK_W];
        end
      end
    end
  end

  // ==========================================================================
  // Returns
  // ==========================================================================

  // Valids are one-hot per lane across the two groups, so an AND-OR merges them
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      east_ret_valid[i]                 = xret_valid[0*4 + i] | xret_valid[1*4 + i];
      east_ret_data[i*WORD_W +: WORD_W] = (xret_data[(0*4 + i)*WORD_W +: WORD_W] & {WORD_W{xret_valid[0*4 + i]}})
                                        | (xret_data[(1*4 + i)*WORD_W +: WORD_W] & {WORD_W{xret_valid[1*4 + i]}});
      west_ret_valid[i]                 = xret_valid[2*4 + 3 - i] | xret_valid[3*4 + 3 - i];
      west_ret_data[i*WORD_W +: WORD_W] = (xret_data[(2*4 + 3 - i)*WORD_W +: WORD_W] & {WORD_W{xret_valid[2*4 + 3 - i]}})
                                        | (xret_data[(3*4 + 3 - i)*WORD_W +: WORD_W] & {WORD_W{xret_valid[3*4 + 3 - i]}});
    end
  end

endmodule
