// ----------------------------------------------------------------------------
// acb_ce_aligner.sv: sector rotation and group write registers
// ----------------------------------------------------------------------------

module acb_ce_aligner
  import acb_pkg::*;
#(
  parameter int SLOT_W       = 2,
  parameter int RECORD_W     = 22,
  parameter int DESCRIPTOR_W = 136
)
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,

  // Tag check of the response taken this cycle
  input  logic                       take,
  input  logic                       take_known,

  // Taken response and its record, one cycle later
  input  logic                       response_valid,
  input  logic [SECTOR_W-1:0]        response_data,
  input  logic [RECORD_W-1:0]        record,

  // Group writes
  output logic [GROUPS-1:0]          sector_valid,
  output logic [GROUPS*ROW_W-1:0]    sector_row,
  output logic [GROUPS*BANKS-1:0]    sector_mask,
  output logic [GROUPS*SECTOR_W-1:0] sector_data,

  // Written bytes to the barrier slots
  output logic                       write_valid,
  output logic [SLOT_W-1:0]          write_slot,
  output logic [6:0]                 write_bytes,

  // Descriptor fill data
  output logic                       fill_valid,
  output logic [DESCRIPTOR_W-1:0]    fill_descriptor,

  output logic                       sector_pulse,
  output logic                       unknown_tag_pulse
);

  logic                known_q;
  logic [ADDR_W-1:0]   dst;
  logic [2:0]          first_word;
  logic [2:0]          last_word;
  logic                fill_kind;
  logic [2:0]          word_span;
  logic [3:0]          span_end;
  logic                second_needed;
  logic [1:0]          first_group;
  logic [1:0]          second_group;
  logic [ROW_W-1:0]    first_row;
  logic [ROW_W-1:0]    second_row;
  logic [BANKS-1:0]    first_mask;
  logic [BANKS-1:0]    second_mask;
  logic [2:0]          rotate;
  logic [SECTOR_W-1:0] rotate_1;
  logic [SECTOR_W-1:0] rotate_2;
  logic [SECTOR_W-1:0] rotate_4;
  logic                write;
  logic [GROUPS-1:0]   group_write;
  logic [GROUPS-1:0]   sector_valid_q;
  logic [ROW_W-1:0]    row_q [GROUPS];
  logic [BANKS-1:0]    mask_q [GROUPS];
  logic                data_clk;
  logic [SECTOR_W-1:0] data_q;
  logic                sector_pulse_q;
  logic                unknown_pulse_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      known_q <= 1'b0;
    end else begin
      known_q <= take && take_known;
    end
  end

  // ==========================================================================
  // Record decode
  // ==========================================================================

  assign dst               = record[12:0];
  assign first_word        = record[15:13];
  assign last_word         = record[18:16];
  assign write_slot        = record[20:19];
  assign fill_kind         = record[21];

  assign write       = response_valid && known_q && !fill_kind;
  assign fill_valid  = response_valid && known_q && fill_kind;
  assign word_span   = last_word - first_word;
  assign write_valid = write;
  assign write_bytes = {{1'b0, word_span} + 4'd1, 3'b000};

  // ==========================================================================
  // Group split
  // ==========================================================================

  // Words d to d+n-1 fill banks d[2:0] upwards of the first group and spill
  // into banks 0 upwards of the next group, which is one row higher after
  // group 3.
  assign span_end      = {1'b0, dst[2:0]} + {1'b0, word_span};
  assign second_needed = span_end[3];
  assign first_group   = dst[4:3];
  assign first_row     = dst[12:5];
  assign second_group  = first_group + 2'd1;
  assign second_row    = first_row + {{(ROW_W-1){1'b0}}, first_group == 2'd3};

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      first_mask[b]  = (b[2:0] >= dst[2:0]) && ({1'b0, b[2:0]} <= span_end);
      second_mask[b] = second_needed && (b[2:0] <= span_end[2:0]);
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_write[g] = write && ((first_group == g[1:0]) || (second_needed && (second_group == g[1:0])));
    end
  end

  // ==========================================================================
  // Rotation
  // ==========================================================================

  // Bank b takes sector word (b + first - d[2:0]) mod 8 in both groups
  assign rotate   = first_word - dst[2:0];
  assign rotate_1 = rotate[0] ? {response_data[63:0], response_data[511:64]} : response_data;
  assign rotate_2 = rotate[1] ? {rotate_1[127:0], rotate_1[511:128]} : rotate_1;
  assign rotate_4 = rotate[2] ? {rotate_2[255:0], rotate_2[511:256]} : rotate_2;

  // ==========================================================================
  // Output registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sector_valid_q  <= '0;
      sector_pulse_q  <= 1'b0;
      unknown_pulse_q <= 1'b0;
    end else begin
      sector_valid_q  <= group_write;
      sector_pulse_q  <= write;
      unknown_pulse_q <= response_valid && !known_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (group_write[g]) begin
        row_q[g]  <= (first_group == g[1:0]) ? first_row : second_row;
        mask_q[g] <= (first_group == g[1:0]) ? first_mask : second_mask;
      end
    end
  end

  // One data register serves all four groups. A split write carries the same
  // rotated sector to both of its groups.
  acb_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= rotate_4;
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      sector_row[g*ROW_W +: ROW_W]  = row_q[g];
      sector_mask[g*BANKS +: BANKS] = mask_q[g];
    end
  end

  assign sector_valid      = sector_valid_q;
  assign sector_data       = {GROUPS{data_q}};
  assign fill_descriptor   = response_data[DESCRIPTOR_W-1:0];
  assign sector_pulse      = sector_pulse_q;
  assign unknown_tag_pulse = unknown_pulse_q;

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

  words_in_order: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) write |-> last_word >= first_word);
`endif

endmodule
