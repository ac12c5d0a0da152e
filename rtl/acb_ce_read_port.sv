// ----------------------------------------------------------------------------
// acb_ce_read_port.sv: fabric read issue and tag record staging
// ----------------------------------------------------------------------------

module acb_ce_read_port
  import acb_pkg::*;
#(
  parameter int LINE_W   = 42,
  parameter int SLOT_W   = 2,
  parameter int RECORD_W = 22
)
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  quiet,

  // Descriptor fill
  input  logic                  fill_request,
  input  logic [LINE_W-1:0]     fill_line,
  output logic                  fill_issued,

  // Walker sector
  input  logic                  walk_request,
  input  logic [FAB_ADDR_W-7:0] walk_sector,
  input  logic [ADDR_W-1:0]     walk_dst,
  input  logic [2:0]            walk_first,
  input  logic [2:0]            walk_last,
  input  logic [SLOT_W-1:0]     walk_slot,
  output logic                  walk_issued,

  // Tag
  input  logic                  free_valid,
  input  logic [TAG_W-1:0]      free_tag,
  output logic                  allocate,

  // Fabric read port
  output logic                  fab_rd_valid,
  output logic [FAB_ADDR_W-1:0] fab_rd_addr,
  output logic [TAG_W-1:0]      fab_rd_tag,
  input  logic                  fab_rd_ready,

  // Tag record write, one cycle after the read is loaded
  output logic                  record_write,
  output logic [TAG_W-1:0]      record_tag,
  output logic [RECORD_W-1:0]   record_data
);

  logic                  read_valid_q;
  logic [FAB_ADDR_W-1:0] read_address_q;
  logic [TAG_W-1:0]      read_tag_q;
  logic                  port_free;
  logic                  can_issue;
  logic [RECORD_W-1:0]   walk_record;
  logic [RECORD_W-1:0]   fill_record;

  // Record: [12:0] dst, [15:13] first word, [18:16] last word, [20:19] slot,
  // [21] descriptor fill
  assign walk_record = {1'b0, walk_slot, walk_last, walk_first, walk_dst};
  assign fill_record = {1'b1, {(RECORD_W-1){1'b0}}};

  // ==========================================================================
  // Issue
  // ==========================================================================

  // A descriptor fill goes ahead of the walker, because its command and every
  // command behind it wait for the fill.
  assign port_free   = !read_valid_q || fab_rd_ready;
  assign can_issue   = port_free && free_valid && !quiet;
  assign fill_issued = can_issue && fill_request;
  assign walk_issued = can_issue && !fill_request && walk_request;
  assign allocate    = fill_issued || walk_issued;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid_q <= 1'b0;
    end else if (allocate) begin
      read_valid_q <= 1'b1;
    end else if (fab_rd_ready) begin
      read_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      read_tag_q <= free_tag;
      if (fill_request) begin
        read_address_q <= {fill_line, 6'd0};
      end else begin
        read_address_q <= {walk_sector, 6'd0};
      end
    end
  end

  // ==========================================================================
  // Record staging
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record_write <= 1'b0;
    end else begin
      record_write <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      record_tag <= free_tag;
      if (fill_request) begin
        record_data <= fill_record;
      end else begin
        record_data <= walk_record;
      end
    end
  end

  assign fab_rd_valid = read_valid_q;
  assign fab_rd_addr  = read_address_q;
  assign fab_rd_tag   = read_tag_q;

endmodule
