// ----------------------------------------------------------------------------
// acb_bg_return_xbar.sv: bank returns to lane port registers
// ----------------------------------------------------------------------------

module acb_bg_return_xbar
  import acb_pkg::*;
(
  input  logic                          clk,
  input  logic                          in_reset,
  input  logic                          scan_en,

  input  logic [BANKS-1:0]              bank_valid,
  input  logic [BANKS-1:0][LANES-1:0]   bank_port,
  input  logic [BANKS-1:0][WORD_W-1:0]  bank_data,

  output logic [LANES-1:0]              ret_valid,
  output logic [LANES*WORD_W-1:0]       ret_data
);

  logic [LANES-1:0][BANKS-1:0] source;
  logic [LANES-1:0]            arriving;

  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        source[p][b] = bank_valid[b] && bank_port[b][p];
      end
      arriving[p] = |source[p];
    end
  end

  always_ff @(posedge clk) begin
    if (in_reset) begin
      ret_valid <= '0;
    end else begin
      ret_valid <= arriving;
    end
  end

  // --------------------------------------------------------------------------
  // Port data registers
  // --------------------------------------------------------------------------

  for (genvar p = 0; p < LANES; p++) begin : g_port
    logic              data_clk;
    logic [WORD_W-1:0] selected;
    logic [WORD_W-1:0] data_q;

    always_comb begin
      selected = '0;
      for (int b = 0; b < BANKS; b++) begin
        selected = selected | ({WORD_W{source[p][b]}} & bank_data[b]);
      end
    end

    acb_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (arriving[p]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= selected;
    end

    assign ret_data[p*WORD_W +: WORD_W] = data_q;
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

  // Lane order keeps a port to one return per cycle
  for (genvar p = 0; p < LANES; p++) begin : g_check
    one_return_per_port: assert property (@(posedge clk) disable iff (in_reset || !reset_seen) $onehot0(source[p]));
  end
`endif

endmodule
