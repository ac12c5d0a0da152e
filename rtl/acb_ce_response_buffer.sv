// ----------------------------------------------------------------------------
// acb_ce_response_buffer.sv: credited fabric response buffer
// ----------------------------------------------------------------------------

module acb_ce_response_buffer
  import acb_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,

  // Fabric responses
  input  logic                fab_rsp_valid,
  input  logic [TAG_W-1:0]    fab_rsp_tag,
  input  logic [SECTOR_W-1:0] fab_rsp_data,
  output logic                fab_rsp_credit,

  // Next response to serve, its tag checked this cycle
  output logic                head_valid,
  output logic [TAG_W-1:0]    head_tag,
  input  logic                head_take,

  // Taken response, its data used and its entry freed in the next cycle
  output logic                out_valid,
  output logic [SECTOR_W-1:0] out_data,

  output logic                busy
);

  localparam int ENTRIES   = FAB_CREDITS;
  localparam int POINTER_W = $clog2(ENTRIES) + 1;
  localparam int INDEX_W   = POINTER_W - 1;

  logic [SECTOR_W-1:0]  entry_data [ENTRIES];
  logic [TAG_W-1:0]     entry_tag [ENTRIES];
  logic [ENTRIES-1:0]   entry_write;
  logic [ENTRIES-1:0]   entry_clk;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] free_pointer;
  logic [POINTER_W-1:0] stored;
  logic [POINTER_W-1:0] write_pointer_next;
  logic [POINTER_W-1:0] read_pointer_next;
  logic [TAG_W-1:0]     head_tag_q;
  logic                 backlog_q;
  logic                 out_valid_q;
  logic [INDEX_W-1:0]   out_index_q;
  logic                 credit_q;

  // ==========================================================================
  // Entries
  // ==========================================================================

  // Each entry is written on its own gated clock, without reset, straight
  // from the pins.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    assign entry_write[e] = fab_rsp_valid && (write_pointer[INDEX_W-1:0] == e[INDEX_W-1:0]);

    acb_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [SECTOR_W-1:0] data_q;
    logic [TAG_W-1:0]    tag_q;

    always_ff @(posedge entry_clk[e]) begin
      data_q <= fab_rsp_data;
      tag_q  <= fab_rsp_tag;
    end

    assign entry_data[e] = data_q;
    assign entry_tag[e]  = tag_q;
  end

  // ==========================================================================
  // Pointers and credit
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      free_pointer  <= '0;
      backlog_q     <= 1'b0;
      out_valid_q   <= 1'b0;
      credit_q      <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      read_pointer  <= read_pointer_next;
      free_pointer  <= free_pointer + {{(POINTER_W-1){1'b0}}, out_valid_q};
      backlog_q     <= write_pointer_next != read_pointer_next;
      out_valid_q   <= head_take;
      credit_q      <= out_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      out_index_q <= read_pointer[INDEX_W-1:0];
    end
  end

  // A stored head tag is kept in its own register, so that a backlog's tag
  // check starts from a flop. The new head is an arrival when it lands at the
  // head. Without a backlog the arrival is served straight from the pins, and
  // its entry is written and read out as usual. The backlog flag is a register
  // of its own, because it selects the tag ahead of the in-flight lookup.
  assign write_pointer_next = write_pointer + {{(POINTER_W-1){1'b0}}, fab_rsp_valid};
  assign read_pointer_next  = read_pointer + {{(POINTER_W-1){1'b0}}, head_take};

  always_ff @(posedge clk) begin
    if (read_pointer_next == write_pointer) begin
      head_tag_q <= fab_rsp_tag;
    end else begin
      head_tag_q <= entry_tag[read_pointer_next[INDEX_W-1:0]];
    end
  end

  assign stored         = write_pointer - free_pointer;
  assign head_valid     = backlog_q || fab_rsp_valid;
  assign head_tag       = backlog_q ? head_tag_q : fab_rsp_tag;
  assign out_valid      = out_valid_q;
  assign out_data       = entry_data[out_index_q];
  assign fab_rsp_credit = credit_q;
  assign busy           = stored != '0;

  // ==========================================================================
  // Invariants
  // ==========================================================================

`ifndef SYNTHESIS
  // Checks start at the first reset, because the flops start at random
  // values in simulation
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  no_credit_overflow: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) fab_rsp_valid |-> stored < POINTER_W'(ENTRIES));
  backlog_matches: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) backlog_q == (write_pointer != read_pointer));
  head_tag_matches: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) backlog_q |-> head_tag_q == entry_tag[read_pointer[INDEX_W-1:0]]);
  take_only_when_valid: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) head_take |-> head_valid);
`endif

endmodule
