// ----------------------------------------------------------------------------
// acb_top_return.sv: lane return merge and output registers
// ----------------------------------------------------------------------------

module acb_top_return
  import acb_pkg::*;
(
  input  logic                      clk,
  input  logic                      port_rst_n,
  input  logic                      scan_en,

  // Returns of the two near groups and the far pair
  input  logic [LANES-1:0]          near_a_valid,
  input  logic [LANES*WORD_W-1:0]   near_a_data,
  input  logic [LANES-1:0]          near_b_valid,
  input  logic [LANES*WORD_W-1:0]   near_b_data,
  input  logic [LANES-1:0]          far_valid,
  input  logic [LANES*WORD_W-1:0]   far_data,

  // Lane pins
  output logic [LANES-1:0]          ls_ret_valid,
  output logic [LANES*WORD_W-1:0]   ls_ret_data
);

  logic [LANES-1:0] any_valid;
  logic [LANES-1:0] data_clk;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [WORD_W-1:0] merged;
    logic [WORD_W-1:0] data;

    assign any_valid[l] = near_a_valid[l] | near_b_valid[l] | far_valid[l];

    assign merged = (near_a_data[l*WORD_W +: WORD_W] & {WORD_W{near_a_valid[l]}})
                  | (near_b_data[l*WORD_W +: WORD_W] & {WORD_W{near_b_valid[l]}})
                  | (far_data[l*WORD_W +: WORD_W]    & {WORD_W{far_valid[l]}});

    acb_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (any_valid[l]),
      .test_enable (scan_en),
      .gated_clk   (data_clk[l])
    );

    always_ff @(posedge data_clk[l]) begin
      data <= merged;
    end

    assign ls_ret_data[l*WORD_W +: WORD_W] = data;
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      ls_ret_valid <= '0;
    end else begin
      ls_ret_valid <= any_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  // Checks start at the first reset, because the flops start at random
  // values in simulation
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (port_rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_check
    a_one_return : assert property (@(posedge clk) disable iff (port_rst_n !== 1'b1 || !reset_seen)
      $onehot0({near_a_valid[l], near_b_valid[l], far_valid[l]}));
  end
`endif

endmodule
