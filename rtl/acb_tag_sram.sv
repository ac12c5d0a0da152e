// ----------------------------------------------------------------------------
// acb_tag_sram.sv: 256-entry tag record table on two register files
// ----------------------------------------------------------------------------

module acb_tag_sram (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [63:0] rd_data
);

  logic [63:0] rd_data_low;
  logic [63:0] rd_data_high;
  logic        rd_high_q;

  // Entries 0 to 127 in the low file, 128 to 255 in the high file
  fakeregfile_128x64 u_macro_low (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (rd_en & ~rd_addr[7]),
    .raddr_in  (rd_addr[6:0]),
    .wen_in    (wr_en & ~wr_addr[7]),
    .waddr_in  (wr_addr[6:0]),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rd_data_low)
  );

  fakeregfile_128x64 u_macro_high (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (rd_en & rd_addr[7]),
    .raddr_in  (rd_addr[6:0]),
    .wen_in    (wr_en & wr_addr[7]),
    .waddr_in  (wr_addr[6:0]),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rd_data_high)
  );

  always_ff @(posedge clk) begin
    if (rd_en) begin
      rd_high_q <= rd_addr[7];
    end
  end

  assign rd_data = rd_high_q ? rd_data_high : rd_data_low;

endmodule
