// ----------------------------------------------------------------------------
// acb_ce_command_queue.sv: two-entry copy command queue
// ----------------------------------------------------------------------------

module acb_ce_command_queue
  import acb_pkg::*;
#(
  parameter int COMMAND_W = 116
)
(
  input  logic                 clk,
  input  logic                 reset_n,

  // Command port
  input  logic                 cmd_valid,
  input  logic [CMD_W-1:0]     cmd_data,
  output logic                 cmd_ready,

  // Oldest command
  output logic                 head_valid,
  output logic [COMMAND_W-1:0] head_command,
  input  logic                 head_pop
);

  logic [COMMAND_W-1:0] entry_command [2];
  logic                 write_pointer;
  logic                 read_pointer;
  logic [1:0]           count;
  logic [1:0]           count_next;
  logic                 push;
  logic                 ready_q;
  logic                 unused_reserved;

  assign push       = cmd_valid & ready_q;
  assign count_next = count + {1'b0, push} - {1'b0, head_pop};

  // ==========================================================================
  // Pointers and ready
  // ==========================================================================

  // Ready is registered, so it is computed from the count after this edge.
  // It ignores CE_CONTROL.enable: the top stops taking commands at the pins,
  // and every command it has already taken must still be performed.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= 2'd0;
      ready_q       <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ head_pop;
      count         <= count_next;
      ready_q       <= count_next != 2'd2;
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (push && (write_pointer == e[0])) begin
        entry_command[e] <= cmd_data[COMMAND_W-1:0];
      end
    end
  end

  assign cmd_ready       = ready_q;
  assign head_valid      = count != 2'd0;
  assign head_command    = entry_command[read_pointer];
  assign unused_reserved = ^cmd_data[CMD_W-1:COMMAND_W];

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

  no_overflow: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) push |-> (count != 2'd2) || head_pop);
  pop_when_valid: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) head_pop |-> head_valid);
`endif

endmodule
