// ----------------------------------------------------------------------------
// acb_top_fabric_read.sv: fabric read output registers with retry
// ----------------------------------------------------------------------------

module acb_top_fabric_read
  import acb_pkg::*;
(
  input  logic                   clk,
  input  logic                   port_rst_n,

  // From the copy engine
  input  logic                   read_valid,
  input  logic [FAB_ADDR_W-1:0]  read_addr,
  input  logic [TAG_W-1:0]       read_tag,
  output logic                   read_ready,

  // Pins
  output logic                   fab_rd_valid,
  output logic [FAB_ADDR_W-1:0]  fab_rd_addr,
  output logic [TAG_W-1:0]       fab_rd_tag,
  input  logic                   fab_rd_ready,
  output logic                   busy
);

  logic                   out_free;
  logic                   accept;
  logic                   skid_valid;
  logic [FAB_ADDR_W-1:0]  skid_addr;
  logic [TAG_W-1:0]       skid_tag;

  // --------------------------------------------------------------------------
  // Output register and skid
  // --------------------------------------------------------------------------

  // The output register holds a read until the fabric takes it, so fab_rd_ready
  // goes straight from its pin to the register enables. read_ready is a
  // register, and the skid entry takes the one read that can arrive after the
  // output stalls.
  assign out_free = ~fab_rd_valid | fab_rd_ready;
  assign accept   = read_valid & read_ready;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      fab_rd_valid <= 1'b0;
      skid_valid   <= 1'b0;
      read_ready   <= 1'b0;
    end else begin
      if (out_free) begin
        fab_rd_valid <= skid_valid | accept;
        skid_valid   <= skid_valid & accept;
        read_ready   <= ~(skid_valid & accept);
      end else begin
        skid_valid   <= skid_valid | accept;
        read_ready   <= ~(skid_valid | accept);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      fab_rd_addr <= skid_valid ? skid_addr : read_addr;
      fab_rd_tag  <= skid_valid ? skid_tag : read_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && (skid_valid || !out_free)) begin
      skid_addr <= read_addr;
      skid_tag  <= read_tag;
    end
  end

  assign busy = fab_rd_valid | skid_valid;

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

  a_held_until_taken : assert property (@(posedge clk) disable iff (port_rst_n !== 1'b1 || !reset_seen)
    fab_rd_valid && !fab_rd_ready |=> fab_rd_valid && $stable(fab_rd_addr) && $stable(fab_rd_tag));

  a_no_skid_overflow : assert property (@(posedge clk) disable iff (port_rst_n !== 1'b1 || !reset_seen)
    skid_valid && accept |-> out_free);
`endif

endmodule
