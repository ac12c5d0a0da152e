// ----------------------------------------------------------------------------
// xprop_tb.sv: control outputs of the top netlist known through reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module xprop_tb;

  // Outputs are checked from 5 edges after their reset falls, the bound given
  // for rst_n (Lorient-ACB Specification, section 3.2). No bound is given for
  // cfg_rst_n, so cfg_ack is held to the same 5 edges of cfg_clk.
  localparam real CLK_PERIOD      = 0.888;
  localparam real CFG_PERIOD      = 10.0;
  localparam int  KNOWN_EDGE      = 5;
  localparam int  RESET_EDGES     = 32;
  localparam int  END_EDGES       = 200;
  localparam int  CFG_KNOWN_EDGE  = 5;
  localparam int  CFG_RESET_EDGES = 8;
  localparam int  REPORTS         = 4;

  // --------------------------------------------------------------------------
  // Pins at idle
  // --------------------------------------------------------------------------

  logic clk       = 1'b0;
  logic cfg_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic [7:0]   ls_req_valid  = '0;
  logic [23:0]  ls_req_op     = '0;
  logic [47:0]  ls_req_warp   = '0;
  logic [103:0] ls_req_addr   = '0;
  logic [511:0] ls_req_data   = '0;
  logic [63:0]  ls_req_mask   = '0;
  logic         cmd_valid     = 1'b0;
  logic [127:0] cmd_data      = '0;
  logic         fab_rd_ready  = 1'b0;
  logic         fab_rsp_valid = 1'b0;
  logic [8:0]   fab_rsp_tag   = '0;
  logic [511:0] fab_rsp_data  = '0;
  logic         cfg_req       = 1'b0;
  logic         cfg_write     = 1'b0;
  logic [7:0]   cfg_addr      = '0;
  logic [31:0]  cfg_wdata     = '0;
  logic         scan_en       = 1'b0;
  logic [11:0]  scan_in       = '0;

  wire  [7:0]   ls_req_ready;
  wire  [7:0]   ls_ret_valid;
  wire  [511:0] ls_ret_data;
  wire          cmd_ready;
  wire          fab_rd_valid;
  wire  [47:0]  fab_rd_addr;
  wire  [8:0]   fab_rd_tag;
  wire          fab_rsp_credit;
  wire          wake_valid;
  wire  [47:0]  wake_mask;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;
  wire  [11:0]  scan_out;

  acb u_dut (.*);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  int clk_edges = 0;
  int cfg_edges = 0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;

  always @(posedge clk) clk_edges++;
  always @(posedge cfg_clk) cfg_edges++;

  // Each reset rises a quarter period after an edge, away from both the
  // edges and the samples taken at the falling edges
  initial begin
    wait (clk_edges == RESET_EDGES);
    #(CLK_PERIOD / 4) rst_n = 1'b1;
  end

  initial begin
    wait (cfg_edges == CFG_RESET_EDGES);
    #(CFG_PERIOD / 4) cfg_rst_n = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  localparam int OUTPUTS = 7;

  string names    [OUTPUTS] = '{"ls_req_ready", "ls_ret_valid", "cmd_ready", "fab_rd_valid",
                                "fab_rsp_credit", "wake_valid", "cfg_ack"};
  string clocks   [OUTPUTS] = '{default: "clk", 6: "cfg_clk"};
  int    samples  [OUTPUTS];
  int    unknown  [OUTPUTS];
  int    set      [OUTPUTS];
  int    last     [OUTPUTS];
  int    known_at [OUTPUTS] = '{default: -1};

  function automatic logic [7:0] control(int index);
    case (index)
      0: return ls_req_ready;
      1: return ls_ret_valid;
      2: return {7'b0, cmd_ready};
      3: return {7'b0, fab_rd_valid};
      4: return {7'b0, fab_rsp_credit};
      5: return {7'b0, wake_valid};
      default: return {7'b0, cfg_ack};
    endcase
  endfunction

  // An output may be unknown before its known edge. From there it must be 0
  // until its reset is released and known to the end.
  task automatic sample(int index, int edges, int known_edge, int reset_edges);
    logic [7:0] value;

    value = control(index);
    if (!$isunknown(value) && known_at[index] < 0) begin
      known_at[index] = edges;
    end
    if (edges < known_edge) begin
      return;
    end
    samples[index]++;
    last[index] = edges;
    if ($isunknown(value)) begin
      unknown[index]++;
      if (unknown[index] <= REPORTS) begin
        $error("xprop: %s is %b after %s edge %0d", names[index], value, clocks[index], edges);
      end
    end else if (edges <= reset_edges && value != '0) begin
      set[index]++;
      if (set[index] <= REPORTS) begin
        $error("xprop: %s is %b in reset after %s edge %0d", names[index], value, clocks[index],
               edges);
      end
    end
  endtask

  always @(negedge clk) begin
    for (int index = 0; index < OUTPUTS - 1; index++) begin
      sample(index, clk_edges, KNOWN_EDGE, RESET_EDGES);
    end
  end

  always @(negedge cfg_clk) begin
    sample(OUTPUTS - 1, cfg_edges, CFG_KNOWN_EDGE, CFG_RESET_EDGES);
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  function automatic int unknown_bits(logic [1023:0] value);
    int count = 0;
    foreach (value[bit_index]) begin
      count += $isunknown(value[bit_index]);
    end
    return count;
  endfunction

  initial begin
    automatic int failed = 0;

    $display("xprop: clk %0.3f ns, cfg_clk %0.1f ns, all inputs idle, scan_en 0", CLK_PERIOD, CFG_PERIOD);
    $display("xprop: rst_n low to clk edge %0d, cfg_rst_n low to cfg_clk edge %0d",
             RESET_EDGES, CFG_RESET_EDGES);
    wait (clk_edges == END_EDGES);
    @(negedge clk);
    #(CLK_PERIOD / 4);

    for (int index = 0; index < OUTPUTS; index++) begin
      $display("xprop: %s, %0d samples after %s edges %0d to %0d, %0d unknown, %0d set in reset, %s",
               names[index], samples[index], clocks[index], last[index] - samples[index] + 1,
               last[index], unknown[index], set[index],
               known_at[index] < 0 ? "never known" : $sformatf("known from edge %0d", known_at[index]));
      if (samples[index] == 0 || unknown[index] != 0 || set[index] != 0) begin
        failed++;
      end
    end

    // Ready must be back, so the window reached the end of reset
    if (ls_req_ready !== 8'hFF || cmd_ready !== 1'b1) begin
      $error("xprop: ls_req_ready %b and cmd_ready %b at the end, expected all 1",
             ls_req_ready, cmd_ready);
      failed++;
    end

    // Data outputs are only counted
    $display("xprop: unknown data bits at the end (not checked): ls_ret_data %0d, wake_mask %0d, fab_rd_addr %0d, fab_rd_tag %0d, cfg_rdata %0d, scan_out %0d",
             unknown_bits(ls_ret_data), unknown_bits(wake_mask), unknown_bits(fab_rd_addr),
             unknown_bits(fab_rd_tag), unknown_bits(cfg_rdata), unknown_bits(scan_out));

    if (failed != 0) begin
      $fatal(1, "xprop: FAIL, %0d checks failed", failed);
    end
    $display("xprop: PASS, %0d control outputs known and 0 in reset", OUTPUTS);
    $finish;
  end

endmodule
