// ----------------------------------------------------------------------------
// acb_top_registers.sv: control, status and counter registers
// ----------------------------------------------------------------------------

module acb_top_registers
  import acb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Access from the register port
  input  logic                   access,
  input  logic                   access_write,
  input  logic [CFG_ADDR_W-1:0]  access_addr,
  input  logic [CFG_DATA_W-1:0]  access_wdata,
  output logic [CFG_DATA_W-1:0]  access_rdata,

  // Copy engine control and status
  output logic                   ce_enable,
  output logic                   ce_invalidate,
  input  logic                   ce_busy,
  input  logic                   ce_quiet,
  input  logic                   unknown_tag_pulse,
  input  logic                   copy_done_pulse,
  input  logic                   sector_pulse,
  input  logic                   wake_valid
);

  logic                   write;
  logic                   unknown_tag_seen;
  logic                   copy_done_seen;
  logic                   sector_seen;
  logic                   unknown_tag;
  logic [CFG_DATA_W-1:0]  unknown_tags;
  logic [CFG_DATA_W-1:0]  copy_count;
  logic [CFG_DATA_W-1:0]  sector_count;
  logic [CFG_DATA_W-1:0]  wake_count;
  logic [CFG_DATA_W-1:0]  scratch;

  assign write = access & access_write;

  // --------------------------------------------------------------------------
  // Event pulses
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unknown_tag_seen <= 1'b0;
      copy_done_seen   <= 1'b0;
      sector_seen      <= 1'b0;
    end else begin
      unknown_tag_seen <= unknown_tag_pulse;
      copy_done_seen   <= copy_done_pulse;
      sector_seen      <= sector_pulse;
    end
  end

  // --------------------------------------------------------------------------
  // Control and scratch
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_enable     <= 1'b1;
      ce_invalidate <= 1'b0;
      scratch       <= '0;
    end else begin
      if (write && access_addr == REG_CE_CONTROL) begin
        ce_enable <= access_wdata[0];
      end
      ce_invalidate <= write && access_addr == REG_CE_CONTROL && access_wdata[1];
      if (write && access_addr == REG_SCRATCH) begin
        scratch <= access_wdata;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Error status and counters
  // --------------------------------------------------------------------------

  // A write that clears a counter still counts an event of the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unknown_tag  <= 1'b0;
      unknown_tags <= '0;
      copy_count   <= '0;
      sector_count <= '0;
      wake_count   <= '0;
    end else begin
      if (write && access_addr == REG_ERROR_STATUS && access_wdata[0]) begin
        unknown_tag <= unknown_tag_seen;
      end else if (unknown_tag_seen) begin
        unknown_tag <= 1'b1;
      end

      if (write && access_addr == REG_UNKNOWN_TAGS) begin
        unknown_tags <= CFG_DATA_W'(unknown_tag_seen);
      end else if (unknown_tag_seen && unknown_tags != '1) begin
        unknown_tags <= unknown_tags + 1'b1;
      end

      if (write && access_addr == REG_COPY_COUNT) begin
        copy_count <= CFG_DATA_W'(copy_done_seen);
      end else if (copy_done_seen) begin
        copy_count <= copy_count + 1'b1;
      end

      if (write && access_addr == REG_SECTOR_COUNT) begin
        sector_count <= CFG_DATA_W'(sector_seen);
      end else if (sector_seen) begin
        sector_count <= sector_count + 1'b1;
      end

      if (write && access_addr == REG_WAKE_COUNT) begin
        wake_count <= CFG_DATA_W'(wake_valid);
      end else if (wake_valid) begin
        wake_count <= wake_count + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read
  // --------------------------------------------------------------------------

  always_comb begin
    case (access_addr)
      REG_ID:           access_rdata = ID_VALUE;
      REG_CE_CONTROL:   access_rdata = CFG_DATA_W'(ce_enable);
      REG_CE_STATUS:    access_rdata = CFG_DATA_W'({ce_quiet, ce_busy});
      REG_ERROR_STATUS: access_rdata = CFG_DATA_W'(unknown_tag);
      REG_UNKNOWN_TAGS: access_rdata = unknown_tags;
      REG_COPY_COUNT:   access_rdata = copy_count;
      REG_SECTOR_COUNT: access_rdata = sector_count;
      REG_WAKE_COUNT:   access_rdata = wake_count;
      REG_SCRATCH:      access_rdata = scratch;
      default:          access_rdata = '0;
    endcase
  end

endmodule
