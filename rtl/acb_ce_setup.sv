// ----------------------------------------------------------------------------
// acb_ce_setup.sv: tile start address and barrier slot per command
// ----------------------------------------------------------------------------

module acb_ce_setup
  import acb_pkg::*;
#(
  parameter int COMMAND_W    = 116,
  parameter int DESCRIPTOR_W = 136,
  parameter int SLOT_W       = 2
)
(
  input  logic                    clk,
  input  logic                    reset_n,

  // Looked-up command
  input  logic                    lookup_valid,
  input  logic [COMMAND_W-1:0]    lookup_command,
  input  logic [DESCRIPTOR_W-1:0] lookup_descriptor,
  output logic                    lookup_take,

  // Barrier slot
  output logic                    assign_request,
  output logic [ADDR_W-1:0]       assign_barrier,
  input  logic                    assign_grant,
  input  logic [SLOT_W-1:0]       assign_slot,

  // Tile to the walker
  output logic                    setup_valid,
  output logic [FAB_ADDR_W-1:0]   setup_start,
  output logic [FAB_ADDR_W-1:0]   setup_start_row,
  output logic [FAB_ADDR_W-1:0]   setup_start_plane,
  output logic [FAB_ADDR_W-1:0]   setup_start_plane_row,
  output logic [31:0]             setup_row_pitch,
  output logic [31:0]             setup_plane_pitch,
  output logic [7:0]              setup_width_m1,
  output logic [7:0]              setup_rows_m1,
  output logic [7:0]              setup_planes_m1,
  output logic [ADDR_W-1:0]       setup_dst,
  output logic [SLOT_W-1:0]       setup_slot,
  input  logic                    setup_take,

  output logic                    busy
);

  localparam int AW = FAB_ADDR_W;

  typedef enum logic [2:0] {
    SETUP_IDLE,
    SETUP_PLANE,
    SETUP_ROW,
    SETUP_SUM,
    SETUP_SUM_ROW,
    SETUP_SUM_PLANE,
    SETUP_SUM_PLANE_ROW,
    SETUP_READY
  } setup_state_t;

  // Command and descriptor fields
  logic [15:0]       command_x;
  logic [15:0]       command_y;
  logic [15:0]       command_z;
  logic [ADDR_W-1:0] command_dst;
  logic [AW-1:0]     descriptor_base;
  logic [31:0]       descriptor_row_pitch;
  logic [31:0]       descriptor_plane_pitch;
  logic              unused_fields;

  assign command_x              = lookup_command[57:42];
  assign command_y              = lookup_command[73:58];
  assign command_z              = lookup_command[89:74];
  assign command_dst            = lookup_command[102:90];
  assign assign_barrier         = lookup_command[115:103];
  assign descriptor_base        = lookup_descriptor[47:0];
  assign descriptor_row_pitch   = lookup_descriptor[79:48];
  assign descriptor_plane_pitch = lookup_descriptor[111:80];
  assign unused_fields          = ^lookup_command[41:0];

  setup_state_t  state;
  logic [AW-1:0] sum_q;
  logic [AW-1:0] carry_q;
  logic [AW-1:0] row_pitch_wide;
  logic [AW-1:0] plane_pitch_wide;
  logic [AW-1:0] final_sum;
  logic [AW-1:0] term;
  logic [15:0]   digits;
  logic [15:0]   row_digits;
  logic [AW-1:0] part_0;
  logic [AW-1:0] part_1;
  logic [AW-1:0] part_2;
  logic [AW-1:0] part_3;
  logic [AW-1:0] first_sum;
  logic [AW-1:0] first_majority;
  logic [AW-1:0] first_carry;
  logic [AW-1:0] second_sum;
  logic [AW-1:0] second_majority;
  logic [AW-1:0] second_carry;
  logic [AW-1:0] third_sum;
  logic [AW-1:0] third_majority;
  logic [AW-1:0] third_carry;
  logic [AW-1:0] next_sum;
  logic [AW-1:0] next_majority;
  logic [AW-1:0] next_carry;
  logic          digits_last;
  logic          multiplying;
  logic          unused_majority;
  logic          take;

  assign assign_request = (state == SETUP_IDLE) && lookup_valid;
  assign take           = assign_request && assign_grant;
  assign lookup_take    = take;

  // ==========================================================================
  // Multiply, one nibble per cycle
  // ==========================================================================

  // start = base + x * 8 + z * plane pitch + y * row pitch, modulo 2^48. The
  // plane product goes first, then the row product, each least significant
  // nibble first, and a product stops once its remaining digits are zero.
  // The sum stays in carry-save form until a last carry-propagate cycle.
  assign part_0 = digits[0] ? term : '0;
  assign part_1 = digits[1] ? {term[AW-2:0], 1'b0} : '0;
  assign part_2 = digits[2] ? {term[AW-3:0], 2'b0} : '0;
  assign part_3 = digits[3] ? {term[AW-4:0], 3'b0} : '0;

  // Six rows to two in three full-adder levels
  assign first_sum       = sum_q ^ carry_q ^ part_0;
  assign first_majority  = (sum_q & carry_q) | (sum_q & part_0) | (carry_q & part_0);
  assign first_carry     = {first_majority[AW-2:0], 1'b0};
  assign second_sum      = part_1 ^ part_2 ^ part_3;
  assign second_majority = (part_1 & part_2) | (part_1 & part_3) | (part_2 & part_3);
  assign second_carry    = {second_majority[AW-2:0], 1'b0};
  assign third_sum       = first_sum ^ first_carry ^ second_sum;
  assign third_majority  = (first_sum & first_carry) | (first_sum & second_sum) | (first_carry & second_sum);
  assign third_carry     = {third_majority[AW-2:0], 1'b0};
  assign next_sum        = third_sum ^ third_carry ^ second_carry;
  assign next_majority   = (third_sum & third_carry) | (third_sum & second_carry) | (third_carry & second_carry);
  assign next_carry      = {next_majority[AW-2:0], 1'b0};

  assign row_pitch_wide   = {{(AW-32){1'b0}}, setup_row_pitch};
  assign plane_pitch_wide = {{(AW-32){1'b0}}, setup_plane_pitch};
  assign unused_majority  = first_majority[AW-1] ^ second_majority[AW-1] ^ third_majority[AW-1] ^ next_majority[AW-1];
  assign digits_last      = digits[15:4] == 12'd0;
  assign multiplying      = (state == SETUP_PLANE) || (state == SETUP_ROW);

  // ==========================================================================
  // State
  // ==========================================================================

  // The start address is followed by the starts of the second row, the
  // second plane and the second row of the second plane, one per cycle, so
  // that the walker adds only from its own registers.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= SETUP_IDLE;
    end else begin
      case (state)
        SETUP_IDLE: begin
          if (take) begin
            state <= SETUP_PLANE;
          end
        end
        SETUP_PLANE: begin
          if (digits_last) begin
            state <= SETUP_ROW;
          end
        end
        SETUP_ROW: begin
          if (digits_last) begin
            state <= SETUP_SUM;
          end
        end
        SETUP_SUM: begin
          state <= SETUP_SUM_ROW;
        end
        SETUP_SUM_ROW: begin
          state <= SETUP_SUM_PLANE;
        end
        SETUP_SUM_PLANE: begin
          state <= SETUP_SUM_PLANE_ROW;
        end
        SETUP_SUM_PLANE_ROW: begin
          state <= SETUP_READY;
        end
        SETUP_READY: begin
          if (setup_take) begin
            state <= SETUP_IDLE;
          end
        end
        default: begin
          state <= SETUP_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Datapath
  // ==========================================================================

  // The four sums share one adder, whose operands are loaded into sum_q and
  // carry_q a cycle ahead: start, start + row pitch, start + plane pitch and
  // start + plane pitch + row pitch.
  assign final_sum = sum_q + carry_q;

  always_ff @(posedge clk) begin
    if (take) begin
      sum_q             <= descriptor_base;
      carry_q           <= {{(AW-19){1'b0}}, command_x, 3'b000};
      term              <= {{(AW-32){1'b0}}, descriptor_plane_pitch};
      digits            <= command_z;
      row_digits        <= command_y;
      setup_row_pitch   <= descriptor_row_pitch;
      setup_plane_pitch <= descriptor_plane_pitch;
      setup_width_m1    <= lookup_descriptor[119:112];
      setup_rows_m1     <= lookup_descriptor[127:120];
      setup_planes_m1   <= lookup_descriptor[135:128];
      setup_dst         <= command_dst;
      setup_slot        <= assign_slot;
    end else if (multiplying) begin
      sum_q   <= next_sum;
      carry_q <= next_carry;
      if ((state == SETUP_PLANE) && digits_last) begin
        term   <= {{(AW-32){1'b0}}, setup_row_pitch};
        digits <= row_digits;
      end else begin
        term   <= {term[AW-5:0], 4'b0000};
        digits <= {4'b0000, digits[15:4]};
      end
    end else if (state == SETUP_SUM) begin
      setup_start <= final_sum;
      sum_q       <= final_sum;
      carry_q     <= row_pitch_wide;
    end else if (state == SETUP_SUM_ROW) begin
      setup_start_row <= final_sum;
      carry_q         <= plane_pitch_wide;
    end else if (state == SETUP_SUM_PLANE) begin
      setup_start_plane <= final_sum;
      sum_q             <= final_sum;
      carry_q           <= row_pitch_wide;
    end else if (state == SETUP_SUM_PLANE_ROW) begin
      setup_start_plane_row <= final_sum;
    end
  end

  assign setup_valid = state == SETUP_READY;
  assign busy        = state != SETUP_IDLE;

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

  take_only_when_ready: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) setup_take |-> setup_valid);
`endif

endmodule
