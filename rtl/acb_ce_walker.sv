// ----------------------------------------------------------------------------
// acb_ce_walker.sv: tile walker, one sector read per cycle
// ----------------------------------------------------------------------------

module acb_ce_walker
  import acb_pkg::*;
#(
  parameter int SLOT_W = 2
)
(
  input  logic                  clk,
  input  logic                  reset_n,

  // Tile from the set-up stage
  input  logic                  setup_valid,
  input  logic [FAB_ADDR_W-1:0] setup_start,
  input  logic [FAB_ADDR_W-1:0] setup_start_row,
  input  logic [FAB_ADDR_W-1:0] setup_start_plane,
  input  logic [FAB_ADDR_W-1:0] setup_start_plane_row,
  input  logic [31:0]           setup_row_pitch,
  input  logic [31:0]           setup_plane_pitch,
  input  logic [7:0]            setup_width_m1,
  input  logic [7:0]            setup_rows_m1,
  input  logic [7:0]            setup_planes_m1,
  input  logic [ADDR_W-1:0]     setup_dst,
  input  logic [SLOT_W-1:0]     setup_slot,
  output logic                  setup_take,

  // Sector read and its record
  output logic                  read_request,
  output logic [FAB_ADDR_W-7:0] read_sector,
  output logic [ADDR_W-1:0]     read_dst,
  output logic [2:0]            read_first,
  output logic [2:0]            read_last,
  output logic [SLOT_W-1:0]     read_slot,
  input  logic                  read_issued,

  // Last read of a command issued
  output logic                  command_done,
  output logic [SLOT_W-1:0]     command_slot,

  output logic                  busy
);

  localparam int AW = FAB_ADDR_W;
  localparam int SW = FAB_ADDR_W - 6;

  // Position
  logic              active;
  logic [SW-1:0]     sector_address;
  logic [5:0]        sectors_left;
  logic [2:0]        first_word;
  logic [2:0]        row_last_word;
  logic [ADDR_W-1:0] dst;
  logic [7:0]        rows_left;
  logic [7:0]        planes_left;

  // Tile shape and the next row and plane starts
  logic [7:0]        width_m1;
  logic [7:0]        rows_m1;
  logic [31:0]       row_pitch;
  logic [31:0]       plane_pitch;
  logic [AW-1:0]     row_next;
  logic [AW-1:0]     plane_next;
  logic [AW-1:0]     plane_next_row;
  logic [SLOT_W-1:0] slot;

  logic              row_end;
  logic              rows_done;
  logic              planes_done;
  logic              command_last;
  logic              load_command;
  logic [AW-1:0]     next_row_start;
  logic [AW-1:0]     row_pitch_wide;
  logic [AW-1:0]     plane_pitch_wide;
  logic [AW-1:0]     row_step_sum;
  logic [AW-1:0]     plane_step_sum;
  logic [AW-1:0]     plane_row_step_sum;
  logic [7:0]        next_width_m1;
  logic [8:0]        row_span;
  logic [3:0]        word_count;
  logic              unused_word_bits;

  assign command_last = row_end && rows_done && planes_done;
  assign load_command = setup_valid && (!active || (read_issued && command_last));

  // ==========================================================================
  // Next row
  // ==========================================================================

  // The row loaded at a row end comes from the same plane, the next plane or
  // the next command. Its sector count and last word follow from its word
  // offset in the first sector and the tile width.
  always_comb begin
    if (!rows_done) begin
      next_row_start = row_next;
      next_width_m1  = width_m1;
    end else if (!planes_done) begin
      next_row_start = plane_next;
      next_width_m1  = width_m1;
    end else begin
      next_row_start = setup_start;
      next_width_m1  = setup_width_m1;
    end
  end

  // Byte offsets within a word are zero by the descriptor's rules
  assign row_span         = {6'd0, next_row_start[5:3]} + {1'b0, next_width_m1};
  assign unused_word_bits = ^next_row_start[2:0];
  assign word_count       = {1'b0, read_last} - {1'b0, read_first} + 4'd1;

  // Row and plane starts advance by their pitch from their own registers. A
  // new plane takes its second row from plane_next_row.
  assign row_pitch_wide     = {{(AW-32){1'b0}}, row_pitch};
  assign plane_pitch_wide   = {{(AW-32){1'b0}}, plane_pitch};
  assign row_step_sum       = row_next + row_pitch_wide;
  assign plane_step_sum     = plane_next + plane_pitch_wide;
  assign plane_row_step_sum = plane_next_row + plane_pitch_wide;

  // ==========================================================================
  // Counters
  // ==========================================================================

  // Each counter keeps a registered zero flag beside it, so that the row and
  // plane selects start from flops.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active       <= 1'b0;
      sectors_left <= 6'd0;
      rows_left    <= 8'd0;
      planes_left  <= 8'd0;
      row_end      <= 1'b1;
      rows_done    <= 1'b1;
      planes_done  <= 1'b1;
    end else if (load_command) begin
      active       <= 1'b1;
      sectors_left <= row_span[8:3];
      rows_left    <= setup_rows_m1;
      planes_left  <= setup_planes_m1;
      row_end      <= row_span[8:3] == 6'd0;
      rows_done    <= setup_rows_m1 == 8'd0;
      planes_done  <= setup_planes_m1 == 8'd0;
    end else if (read_issued) begin
      if (!row_end) begin
        sectors_left <= sectors_left - 6'd1;
        row_end      <= sectors_left == 6'd1;
      end else if (!rows_done) begin
        sectors_left <= row_span[8:3];
        rows_left    <= rows_left - 8'd1;
        row_end      <= row_span[8:3] == 6'd0;
        rows_done    <= rows_left == 8'd1;
      end else if (!planes_done) begin
        sectors_left <= row_span[8:3];
        rows_left    <= rows_m1;
        planes_left  <= planes_left - 8'd1;
        row_end      <= row_span[8:3] == 6'd0;
        rows_done    <= rows_m1 == 8'd0;
        planes_done  <= planes_left == 8'd1;
      end else begin
        active <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Addresses
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (load_command) begin
      sector_address <= setup_start[AW-1:6];
      first_word     <= setup_start[5:3];
      row_last_word  <= row_span[2:0];
      dst            <= setup_dst;
      row_next       <= setup_start_row;
      plane_next     <= setup_start_plane;
      plane_next_row <= setup_start_plane_row;
      row_pitch      <= setup_row_pitch;
      plane_pitch    <= setup_plane_pitch;
      width_m1       <= setup_width_m1;
      rows_m1        <= setup_rows_m1;
      slot           <= setup_slot;
    end else if (read_issued) begin
      dst <= dst + {{(ADDR_W-4){1'b0}}, word_count};
      if (!row_end) begin
        sector_address <= sector_address + {{(SW-1){1'b0}}, 1'b1};
        first_word     <= 3'd0;
      end else begin
        sector_address <= next_row_start[AW-1:6];
        first_word     <= next_row_start[5:3];
        row_last_word  <= row_span[2:0];
        if (!rows_done) begin
          row_next <= row_step_sum;
        end else begin
          row_next       <= plane_next_row;
          plane_next     <= plane_step_sum;
          plane_next_row <= plane_row_step_sum;
        end
      end
    end
  end

  assign setup_take   = load_command;
  assign read_request = active;
  assign read_sector  = sector_address;
  assign read_dst     = dst;
  assign read_first   = first_word;
  assign read_last    = row_end ? row_last_word : 3'd7;
  assign read_slot    = slot;
  assign command_done = read_issued && command_last;
  assign command_slot = slot;
  assign busy         = active;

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

  row_flag: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) row_end == (sectors_left == 6'd0));
  rows_flag: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) rows_done == (rows_left == 8'd0));
  planes_flag: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) planes_done == (planes_left == 8'd0));
  issue_only_when_active: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) read_issued |-> active);
  words_in_order: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) active |-> read_last >= read_first);
`endif

endmodule
