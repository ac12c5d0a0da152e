// ----------------------------------------------------------------------------
// acb_ce_byte_fold.sv: barrier slots, byte folding and updates
// ----------------------------------------------------------------------------

module acb_ce_byte_fold
  import acb_pkg::*;
#(
  parameter int SLOTS  = 4,
  parameter int SLOT_W = 2
)
(
  input  logic                      clk,
  input  logic                      reset_n,

  // Slot for a new command
  input  logic                      assign_request,
  input  logic [ADDR_W-1:0]         assign_barrier,
  output logic                      assign_grant,
  output logic [SLOT_W-1:0]         assign_slot,

  // Reads issued and commands walked
  input  logic                      issue_valid,
  input  logic [SLOT_W-1:0]         issue_slot,
  input  logic                      walk_done,
  input  logic [SLOT_W-1:0]         walk_slot,

  // Sectors written this cycle
  input  logic                      write_valid,
  input  logic [SLOT_W-1:0]         write_slot,
  input  logic [6:0]                write_bytes,

  // Barrier updates, one set facing each group
  output logic [GROUPS-1:0]         update_valid,
  output logic [GROUPS*BANK_W-1:0]  update_bank,
  output logic [GROUPS*ROW_W-1:0]   update_row,
  output logic [GROUPS*BYTES_W-1:0] update_bytes,
  input  logic [GROUPS-1:0]         update_full,

  output logic                      copy_done_pulse,
  output logic                      hold,
  output logic                      busy
);

  localparam int COUNT_W = TAG_W + 1;

  // Slot state
  logic [ADDR_W-1:0]  slot_barrier [SLOTS];
  logic [1:0]         slot_commands [SLOTS];
  logic [COUNT_W-1:0] slot_issued [SLOTS];
  logic [COUNT_W-1:0] slot_written [SLOTS];
  logic [BYTES_W-1:0] slot_bytes [SLOTS];
  logic [2:0]         slot_sectors [SLOTS];
  logic [COUNT_W-1:0] slot_walked [SLOTS];
  logic [COUNT_W-1:0] slot_retired [SLOTS];

  logic [SLOTS-1:0]   slot_idle;
  logic [SLOTS-1:0]   slot_unretired;
  logic [SLOTS-1:0]   slot_free;
  logic [SLOTS-1:0]   slot_match;
  logic [SLOTS-1:0]   slot_drained;
  logic [SLOTS-1:0]   slot_due;
  logic [SLOTS-1:0]   slot_sent;
  logic [SLOTS-1:0]   slot_retire_ready;
  logic [SLOTS-1:0]   retire_ready_q;
  logic [SLOTS-1:0]   slot_retire;
  logic [1:0]         slot_group [SLOTS];
  logic               assign_take;
  logic               issue_q;
  logic [SLOT_W-1:0]  issue_slot_q;
  logic               walk_done_q;
  logic [SLOT_W-1:0]  walk_slot_q;
  logic [GROUPS-1:0]  full_q;
  logic [GROUPS-1:0]  group_load;
  logic [BANK_W-1:0]  group_bank [GROUPS];
  logic [ROW_W-1:0]   group_row [GROUPS];
  logic [BYTES_W-1:0] group_bytes [GROUPS];
  logic [GROUPS-1:0]  update_valid_q;
  logic [BANK_W-1:0]  update_bank_q [GROUPS];
  logic [ROW_W-1:0]   update_row_q [GROUPS];
  logic [BYTES_W-1:0] update_bytes_q [GROUPS];
  logic               copy_done_q;
  logic [SLOTS-1:0]   slot_high;
  logic               hold_q;
  logic [SLOTS-1:0]   write_here;
  logic [SLOTS-1:0]   issue_here;
  logic [SLOTS-1:0]   slot_last_read;
  logic [BYTES_W-1:0] slot_bytes_out [SLOTS];

  // ==========================================================================
  // Slot status
  // ==========================================================================

  // Reads and commands are counted by pairs of wrapping counters, issued
  // against written and walked against retired, so that no counter both
  // rises and falls. A slot is drained when none of its commands is still in
  // set-up or being walked and none of its reads is outstanding. Its bytes
  // are then flushed without waiting for four sectors.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_group[s]        = slot_barrier[s][4:3];
      slot_idle[s]         = slot_issued[s] == slot_written[s];
      slot_last_read[s]    = slot_issued[s] == slot_written[s] + 1'b1;
      slot_unretired[s]    = slot_walked[s] != slot_retired[s];
      slot_drained[s]      = (slot_commands[s] == 2'd0) && slot_idle[s];
      slot_free[s]         = slot_drained[s] && (slot_bytes[s] == '0) && !slot_unretired[s];
      slot_match[s]        = !slot_free[s] && (slot_barrier[s] == assign_barrier);
      slot_retire_ready[s] = slot_drained[s] && (slot_bytes[s] == '0) && slot_unretired[s];
      slot_high[s]         = slot_bytes[s][BYTES_W-1];
    end
  end

  // Bytes written this cycle
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      write_here[s] = write_valid && (write_slot == s[SLOT_W-1:0]);
      issue_here[s] = issue_q && (issue_slot_q == s[SLOT_W-1:0]);
    end
  end

  // An update counts the sector written in its own cycle as well. It leaves
  // in that cycle, from a register beside the sector write's, so it reaches
  // the banks together with the data and never ahead of it.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic sectors_full;
      logic drained_after;
      sectors_full      = slot_sectors[s][2] || (write_here[s] && slot_sectors[s] == 3'd3);
      drained_after     = (slot_commands[s] == 2'd0) && !issue_here[s]
                       && (write_here[s] ? slot_last_read[s] : slot_idle[s]);
      slot_due[s]       = ((slot_bytes[s] != '0) || write_here[s]) && (sectors_full || drained_after);
      slot_bytes_out[s] = slot_bytes[s] + (write_here[s] ? {{(BYTES_W-7){1'b0}}, write_bytes} : '0);
    end
  end

  // ==========================================================================
  // Slot assignment
  // ==========================================================================

  // A command joins the busy slot of its barrier, or else takes the lowest
  // free slot.
  always_comb begin
    assign_grant = 1'b0;
    assign_slot  = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_free[s]) begin
        assign_grant = 1'b1;
        assign_slot  = s[SLOT_W-1:0];
      end
    end
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_match[s]) begin
        assign_grant = 1'b1;
        assign_slot  = s[SLOT_W-1:0];
      end
    end
  end

  assign assign_take = assign_request && assign_grant;

  // ==========================================================================
  // Update selection
  // ==========================================================================

  // Each group takes the lowest due slot of its own barriers, unless the
  // group has raised update_full. The flag is registered here, which the
  // group's FIFO covers with room for two more updates.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_sent[s] = slot_due[s] && !full_q[slot_group[s]];
      for (int other = 0; other < s; other++) begin
        if (slot_due[other] && (slot_group[other] == slot_group[s])) begin
          slot_sent[s] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_load[g]  = 1'b0;
      group_bank[g]  = '0;
      group_row[g]   = '0;
      group_bytes[g] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_sent[s] && (slot_group[s] == g[1:0])) begin
          group_load[g]  = 1'b1;
          group_bank[g]  = slot_barrier[s][BANK_W-1:0];
          group_row[g]   = slot_barrier[s][ADDR_W-1:ADDR_W-ROW_W];
          group_bytes[g] = slot_bytes_out[s];
        end
      end
    end
  end

  // ==========================================================================
  // Copy completion
  // ==========================================================================

  // One command of a drained and flushed slot retires per cycle. The choice
  // is made from the slot state one cycle old, which is safe because a slot
  // that was drained and flushed stays so for the commands it counted, and a
  // slot just retired from is not chosen again in the next cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      retire_ready_q <= '0;
    end else begin
      retire_ready_q <= slot_retire_ready & ~slot_retire;
    end
  end

  always_comb begin
    slot_retire = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (retire_ready_q[s]) begin
        slot_retire    = '0;
        slot_retire[s] = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Slot registers
  // ==========================================================================

  // Issues and walk ends count one cycle late, both alike, which keeps the
  // fabric ready input off the counters. A response cannot come back sooner.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_q     <= 1'b0;
      walk_done_q <= 1'b0;
    end else begin
      issue_q     <= issue_valid;
      walk_done_q <= walk_done;
    end
  end

  always_ff @(posedge clk) begin
    issue_slot_q <= issue_slot;
    walk_slot_q  <= walk_slot;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_commands[s]    <= 2'd0;
        slot_issued[s]      <= '0;
        slot_written[s]     <= '0;
        slot_retired[s]     <= '0;
        slot_bytes[s]       <= '0;
        slot_sectors[s]     <= 3'd0;
        slot_walked[s]      <= '0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        logic here_assign;
        logic here_issue;
        logic here_walk;
        logic here_write;
        here_assign = assign_take && (assign_slot == s[SLOT_W-1:0]);
        here_issue  = issue_here[s];
        here_walk   = walk_done_q && (walk_slot_q == s[SLOT_W-1:0]);
        here_write  = write_here[s];

        if (here_assign && !here_walk) begin
          slot_commands[s] <= slot_commands[s] + 2'd1;
        end else if (here_walk && !here_assign) begin
          slot_commands[s] <= slot_commands[s] - 2'd1;
        end

        if (here_issue) begin
          slot_issued[s] <= slot_issued[s] + 1'b1;
        end
        if (here_write) begin
          slot_written[s] <= slot_written[s] + 1'b1;
        end
        if (here_walk) begin
          slot_walked[s] <= slot_walked[s] + 1'b1;
        end
        if (slot_retire[s]) begin
          slot_retired[s] <= slot_retired[s] + 1'b1;
        end

        if (slot_sent[s]) begin
          slot_bytes[s]   <= '0;
          slot_sectors[s] <= 3'd0;
        end else if (here_write) begin
          slot_bytes[s] <= slot_bytes[s] + {{(BYTES_W-7){1'b0}}, write_bytes};
          if (!slot_sectors[s][2]) begin
            slot_sectors[s] <= slot_sectors[s] + 3'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (assign_take && (assign_slot == s[SLOT_W-1:0])) begin
        slot_barrier[s] <= assign_barrier;
      end
    end
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================

  // Responses are held while a slot is past half its byte range, which only
  // a long update_full can cause. No count can then overflow.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      full_q         <= '0;
      update_valid_q <= '0;
      copy_done_q    <= 1'b0;
      hold_q         <= 1'b0;
    end else begin
      full_q         <= update_full;
      update_valid_q <= group_load;
      copy_done_q    <= |slot_retire;
      hold_q         <= |slot_high;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (group_load[g]) begin
        update_bank_q[g]  <= group_bank[g];
        update_row_q[g]   <= group_row[g];
        update_bytes_q[g] <= group_bytes[g];
      end
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      update_bank[g*BANK_W +: BANK_W]    = update_bank_q[g];
      update_row[g*ROW_W +: ROW_W]       = update_row_q[g];
      update_bytes[g*BYTES_W +: BYTES_W] = update_bytes_q[g];
    end
  end

  assign update_valid    = update_valid_q;
  assign copy_done_pulse = copy_done_q;
  assign hold            = hold_q;
  assign busy            = !(&slot_free);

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

  for (genvar s = 0; s < SLOTS; s++) begin : g_check
    // An update leaves only with bytes of sectors already written
    update_has_bytes: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) slot_sent[s] |-> slot_bytes_out[s] != '0);
    retire_has_command: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) slot_retire[s] |-> slot_unretired[s]);
    write_was_issued: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) (write_valid && (write_slot == s)) |-> !slot_idle[s]);
    walk_was_assigned: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) (walk_done_q && (walk_slot_q == s)) |-> slot_commands[s] != 2'd0);
  end
`endif

endmodule
