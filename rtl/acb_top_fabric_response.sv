// ----------------------------------------------------------------------------
// acb_top_fabric_response.sv: fabric response pin registers and credit
// ----------------------------------------------------------------------------

module acb_top_fabric_response
  import acb_pkg::*;
(
  input  logic                   clk,
  input  logic                   port_rst_n,
  input  logic                   scan_en,

  // Pins
  input  logic                   fab_rsp_valid,
  input  logic [TAG_W-1:0]       fab_rsp_tag,
  input  logic [SECTOR_W-1:0]    fab_rsp_data,
  output logic                   fab_rsp_credit,

  // To and from the copy engine
  output logic                   response_valid,
  output logic [TAG_W-1:0]       response_tag,
  output logic [SECTOR_W-1:0]    response_data,
  input  logic                   response_credit
);

  logic data_clk;

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------

  acb_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (fab_rsp_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    response_tag  <= fab_rsp_tag;
    response_data <= fab_rsp_data;
  end

  // --------------------------------------------------------------------------
  // Valid and credit
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      response_valid <= 1'b0;
      fab_rsp_credit <= 1'b0;
    end else begin
      response_valid <= fab_rsp_valid;
      fab_rsp_credit <= response_credit;
    end
  end

endmodule
