// ----------------------------------------------------------------------------
// acb_top_config_port.sv: register port handshake across clock domains
// ----------------------------------------------------------------------------

module acb_top_config_port
  import acb_pkg::*;
(
  // Register port clock
  input  logic                   cfg_clk,
  input  logic                   cfg_rst_n,
  input  logic                   cfg_req,
  input  logic                   cfg_write,
  input  logic [CFG_ADDR_W-1:0]  cfg_addr,
  input  logic [CFG_DATA_W-1:0]  cfg_wdata,
  output logic                   cfg_ack,
  output logic [CFG_DATA_W-1:0]  cfg_rdata,

  // Core clock
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  output logic                   access,
  output logic                   access_write,
  output logic [CFG_ADDR_W-1:0]  access_addr,
  output logic [CFG_DATA_W-1:0]  access_wdata,
  input  logic [CFG_DATA_W-1:0]  access_rdata
);

  // --------------------------------------------------------------------------
  // Request side (cfg_clk)
  // --------------------------------------------------------------------------

  logic request;
  logic ack_seen;
  logic ack_quiet;
  logic hold_clk;

  // A new request is registered only after the synchronised acknowledge has
  // been low for two cycles. A reset of cfg_clk alone can cut off an access
  // whose acknowledge is still on its way, and a request held over that reset
  // would otherwise take the stale acknowledge.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      request   <= 1'b0;
      ack_quiet <= 1'b0;
    end else begin
      ack_quiet <= ~ack_seen;
      if (request) begin
        request <= cfg_req;
      end else begin
        request <= cfg_req & ~ack_seen & ack_quiet;
      end
    end
  end

  // Address and data are held while the request is up, so they cross as
  // qualified data.
  acb_clock_gate u_hold_gate (
    .clk         (cfg_clk),
    .enable      (~request),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    access_write <= cfg_write;
    access_addr  <= cfg_addr;
    access_wdata <= cfg_wdata;
  end

  // --------------------------------------------------------------------------
  // Core side (clk)
  // --------------------------------------------------------------------------

  logic request_sync;
  logic ack_core;
  logic rdata_clk;
  logic [CFG_DATA_W-1:0] rdata_core;

  acb_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // The acknowledge is not cleared by rst_n, so an access finished before a
  // reset of clk still completes its handshake. No access starts in reset.
  assign access = request_sync & ~ack_core & rst_n;

  always_ff @(posedge clk) begin
    ack_core <= request_sync & (ack_core | rst_n);
  end

  acb_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_core <= access_rdata;
  end

  // --------------------------------------------------------------------------
  // Acknowledge side (cfg_clk)
  // --------------------------------------------------------------------------

  acb_sync u_ack_sync (
    .clk (cfg_clk),
    .d   (ack_core),
    .q   (ack_seen)
  );

  // The acknowledge rises only under a request, because the synchroniser can
  // still show a cut-off acknowledge in the first cycles after a reset.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= ack_seen & (request | cfg_ack);
      if (ack_seen && !cfg_ack && request) begin
        cfg_rdata <= rdata_core;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  // Checks start at the first reset, because the flops start at random
  // values in simulation
  bit core_reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      core_reset_seen <= 1'b1;
    end
  end

  bit port_reset_seen = 1'b0;

  always @(posedge cfg_clk) begin
    if (cfg_rst_n === 1'b0) begin
      port_reset_seen <= 1'b1;
    end
  end

  a_ack_follows_request : assert property (@(posedge clk) disable iff (!core_reset_seen)
    !request_sync |=> !ack_core);

  a_ack_rises_on_request : assert property (@(posedge cfg_clk) disable iff (cfg_rst_n !== 1'b1 || !port_reset_seen)
    !cfg_ack && !request |=> !cfg_ack);
`endif

endmodule
