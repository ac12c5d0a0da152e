// ----------------------------------------------------------------------------
// acb_ce_tag_table.sv: tag records in register files and flops
// ----------------------------------------------------------------------------

module acb_ce_tag_table
  import acb_pkg::*;
#(
  parameter int RECORD_W = 22
)
(
  input  logic                clk,

  // Write at allocation
  input  logic                write_valid,
  input  logic [TAG_W-1:0]    write_tag,
  input  logic [RECORD_W-1:0] write_record,

  // Read, record valid in the next cycle
  input  logic                read_valid,
  input  logic [TAG_W-1:0]    read_tag,
  output logic [RECORD_W-1:0] read_record
);

  localparam int EXTRA  = TAGS + 8 - 256;
  localparam int SRAM_W = 64;

  logic [SRAM_W-1:0]   sram_write_data;
  logic [SRAM_W-1:0]   sram_read_data;
  logic                unused_sram_bits;

  // ==========================================================================
  // Tags 0 to 255
  // ==========================================================================

  assign sram_write_data = {{(SRAM_W-RECORD_W){1'b0}}, write_record};

  acb_tag_sram u_tag_sram (
    .clk     (clk),
    .wr_en   (write_valid && !write_tag[8]),
    .wr_addr (write_tag[7:0]),
    .wr_data (sram_write_data),
    .rd_en   (read_valid && !read_tag[8]),
    .rd_addr (read_tag[7:0]),
    .rd_data (sram_read_data)
  );

  assign unused_sram_bits = ^sram_read_data[SRAM_W-1:RECORD_W];

  // ==========================================================================
  // Tags above 255
  // ==========================================================================

  // Only a pool of more than 256 tags has records outside the register files
  if (EXTRA > 0) begin : g_extra
    logic [RECORD_W-1:0] extra_record [EXTRA];
    logic [RECORD_W-1:0] extra_read_q;
    logic                extra_selected_q;

    always_ff @(posedge clk) begin
      for (int e = 0; e < EXTRA; e++) begin
        if (write_valid && write_tag[8] && (write_tag[2:0] == e[2:0])) begin
          extra_record[e] <= write_record;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (read_valid) begin
        extra_selected_q <= read_tag[8];
        extra_read_q     <= extra_record[read_tag[2:0]];
      end
    end

    assign read_record = extra_selected_q ? extra_read_q : sram_read_data[RECORD_W-1:0];
  end else begin : g_no_extra
    assign read_record = sram_read_data[RECORD_W-1:0];
  end

endmodule
