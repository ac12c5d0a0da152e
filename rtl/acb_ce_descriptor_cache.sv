// ----------------------------------------------------------------------------
// acb_ce_descriptor_cache.sv: direct-mapped descriptor cache and miss fill
// ----------------------------------------------------------------------------

module acb_ce_descriptor_cache
  import acb_pkg::*;
#(
  parameter int COMMAND_W    = 116,
  parameter int DESCRIPTOR_W = 136,
  parameter int LINE_W       = 42
)
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    invalidate,

  // Command queue head
  input  logic                    head_valid,
  input  logic [COMMAND_W-1:0]    head_command,
  output logic                    head_pop,

  // Looked-up command to the set-up stage
  output logic                    lookup_valid,
  output logic [COMMAND_W-1:0]    lookup_command,
  output logic [DESCRIPTOR_W-1:0] lookup_descriptor,
  input  logic                    lookup_take,

  // Miss fill over the fabric
  output logic                    fill_request,
  output logic [LINE_W-1:0]       fill_line,
  input  logic                    fill_issued,
  input  logic                    fill_valid,
  input  logic [DESCRIPTOR_W-1:0] fill_descriptor,

  output logic                    busy
);

  localparam int ENTRIES     = 64;
  localparam int INDEX_W     = 6;
  localparam int LINE_TAG_W  = LINE_W - INDEX_W;
  localparam int SRAM_W      = 256;
  localparam int LINE_TAG_LO = DESCRIPTOR_W;
  localparam int LINE_TAG_HI = DESCRIPTOR_W + LINE_TAG_W - 1;

  typedef enum logic [2:0] {
    LOOKUP_IDLE,
    LOOKUP_READ,
    LOOKUP_MISS,
    LOOKUP_WAIT,
    LOOKUP_FILL,
    LOOKUP_DONE
  } lookup_state_t;

  lookup_state_t             state;
  logic [ENTRIES-1:0]        entry_valid;
  logic                      fill_invalidated;
  logic [COMMAND_W-1:0]      command_q;
  logic [DESCRIPTOR_W-1:0]   descriptor_q;
  logic [INDEX_W-1:0]        index;
  logic [LINE_TAG_W-1:0]     line_tag;
  logic                      hit;
  logic                      sram_enable;
  logic                      sram_write;
  logic [INDEX_W-1:0]        sram_address;
  logic [SRAM_W-1:0]         sram_write_data;
  logic [SRAM_W-1:0]         sram_read_data;
  logic                      unused_sram_bits;

  assign index    = command_q[INDEX_W-1:0];
  assign line_tag = command_q[LINE_W-1:INDEX_W];
  assign hit      = entry_valid[index] && (sram_read_data[LINE_TAG_HI:LINE_TAG_LO] == line_tag);
  assign head_pop = (state == LOOKUP_IDLE) && head_valid;

  // ==========================================================================
  // Lookup sequence
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= LOOKUP_IDLE;
    end else begin
      case (state)
        LOOKUP_IDLE: begin
          if (head_valid) begin
            state <= LOOKUP_READ;
          end
        end
        LOOKUP_READ: begin
          if (hit) begin
            state <= LOOKUP_DONE;
          end else begin
            state <= LOOKUP_MISS;
          end
        end
        LOOKUP_MISS: begin
          if (fill_issued) begin
            state <= LOOKUP_WAIT;
          end
        end
        LOOKUP_WAIT: begin
          if (fill_valid) begin
            state <= LOOKUP_FILL;
          end
        end
        LOOKUP_FILL: begin
          state <= LOOKUP_DONE;
        end
        LOOKUP_DONE: begin
          if (lookup_take) begin
            state <= LOOKUP_IDLE;
          end
        end
        default: begin
          state <= LOOKUP_IDLE;
        end
      endcase
    end
  end

  // Command and descriptor
  always_ff @(posedge clk) begin
    if (head_pop) begin
      command_q <= head_command;
    end
    if (state == LOOKUP_READ) begin
      descriptor_q <= sram_read_data[DESCRIPTOR_W-1:0];
    end else if ((state == LOOKUP_WAIT) && fill_valid) begin
      descriptor_q <= fill_descriptor;
    end
  end

  // ==========================================================================
  // Valid bits
  // ==========================================================================

  // An invalidate during a fill lets the fill data through to its command
  // but leaves the entry invalid, since the line may predate the invalidate.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_invalidated <= 1'b0;
    end else if (state == LOOKUP_READ) begin
      fill_invalidated <= 1'b0;
    end else if (invalidate) begin
      fill_invalidated <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || invalidate) begin
      entry_valid <= '0;
    end else if ((state == LOOKUP_FILL) && !fill_invalidated) begin
      entry_valid[index] <= 1'b1;
    end
  end

  // ==========================================================================
  // Descriptor SRAM
  // ==========================================================================

  assign sram_enable     = head_pop || (state == LOOKUP_FILL);
  assign sram_write      = state == LOOKUP_FILL;
  assign sram_address    = (state == LOOKUP_FILL) ? index : head_command[INDEX_W-1:0];
  assign sram_write_data = {{(SRAM_W-LINE_TAG_HI-1){1'b0}}, line_tag, descriptor_q};

  acb_descriptor_sram u_descriptor_sram (
    .clk   (clk),
    .ce    (sram_enable),
    .we    (sram_write),
    .addr  (sram_address),
    .wdata (sram_write_data),
    .rdata (sram_read_data)
  );

  assign unused_sram_bits  = ^sram_read_data[SRAM_W-1:LINE_TAG_HI+1];
  assign lookup_valid      = state == LOOKUP_DONE;
  assign lookup_command    = command_q;
  assign lookup_descriptor = descriptor_q;
  assign fill_request      = state == LOOKUP_MISS;
  assign fill_line         = command_q[LINE_W-1:0];
  assign busy              = state != LOOKUP_IDLE;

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

  fill_only_when_waiting: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) fill_valid |-> state == LOOKUP_WAIT);
  issue_only_on_miss: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) fill_issued |-> state == LOOKUP_MISS);
`endif

endmodule
