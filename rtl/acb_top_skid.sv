// ----------------------------------------------------------------------------
// acb_top_skid.sv: pin register and skid for a valid/ready input
// ----------------------------------------------------------------------------

module acb_top_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             scan_en,

  // Pins
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  input  logic             in_enable,

  // Consumer
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  output logic             busy
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             main_free;
  logic             main_load;
  logic             skid_load;
  logic             skid_valid_next;
  logic             main_clk;
  logic             skid_clk;

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  assign accept    = in_valid & in_ready;
  assign main_free = ~out_valid | out_ready;
  assign main_load = main_free & (skid_valid | accept);
  assign skid_load = accept & ~main_free;

  assign skid_valid_next = main_free ? 1'b0 : (skid_valid | accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (main_free) begin
        out_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ~skid_valid_next & in_enable;
    end
  end

  assign busy = out_valid | skid_valid;

  // --------------------------------------------------------------------------
  // Data
  // --------------------------------------------------------------------------

  acb_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  acb_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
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

  a_no_overrun : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(skid_valid && accept));
`endif

endmodule
