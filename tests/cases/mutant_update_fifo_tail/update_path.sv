// ----------------------------------------------------------------------------
// update_path.sv: copy engine updates into bank group 1's queue
// ----------------------------------------------------------------------------

module update_path
  import acb_pkg::*;
(
  input  logic                      clk,

  // The engine registers rst_n once and the group registers its complement
  // once, both from the top's synchronized reset, so one input stands for
  // the output of both reset stages.
  input  logic                      reset_n,

  // Byte fold pins facing the rest of the copy engine
  input  logic                      assign_request,
  input  logic [ADDR_W-1:0]         assign_barrier,
  output logic                      assign_grant,
  output logic [1:0]                assign_slot,
  input  logic                      issue_valid,
  input  logic [1:0]                issue_slot,
  input  logic                      walk_done,
  input  logic [1:0]                walk_slot,
  input  logic                      write_valid,
  input  logic [1:0]                write_slot,
  input  logic [6:0]                write_bytes,
  output logic                      copy_done_pulse,
  output logic                      hold,
  output logic                      busy,

  // Updates of every group, and the full flags of groups 0, 2 and 3
  output logic [GROUPS-1:0]         update_valid,
  output logic [GROUPS*BANK_W-1:0]  update_bank,
  output logic [GROUPS*ROW_W-1:0]   update_row,
  output logic [GROUPS*BYTES_W-1:0] update_bytes,
  input  logic                      update_full_0,
  input  logic                      update_full_2,
  input  logic                      update_full_3,

  // Group 1's queue
  output logic                      update_full_1,
  output logic                      head_valid,
  output logic [BANK_W-1:0]         head_bank,
  output logic [ROW_W-1:0]          head_row,
  output logic [BYTES_W-1:0]        head_bytes,
  input  logic                      pop
);

  logic [GROUPS-1:0] update_full;

  assign update_full = {update_full_3, update_full_2, update_full_1, update_full_0};

  // --------------------------------------------------------------------------
  // Copy engine updates
  // --------------------------------------------------------------------------

  acb_ce_byte_fold #(
    .SLOTS  (4),
    .SLOT_W (2)
  ) u_byte_fold (
    .clk             (clk),
    .reset_n         (reset_n),
    .assign_request  (assign_request),
    .assign_barrier  (assign_barrier),
    .assign_grant    (assign_grant),
    .assign_slot     (assign_slot),
    .issue_valid     (issue_valid),
    .issue_slot      (issue_slot),
    .walk_done       (walk_done),
    .walk_slot       (walk_slot),
    .write_valid     (write_valid),
    .write_slot      (write_slot),
    .write_bytes     (write_bytes),
    .update_valid    (update_valid),
    .update_bank     (update_bank),
    .update_row      (update_row),
    .update_bytes    (update_bytes),
    .update_full     (update_full),
    .copy_done_pulse (copy_done_pulse),
    .hold            (hold),
    .busy            (busy)
  );

  // --------------------------------------------------------------------------
  // Bank group 1 update queue
  // --------------------------------------------------------------------------

  acb_bg_update_fifo u_update_fifo (
    .clk        (clk),
    .in_reset   (!reset_n),
    .push_valid (update_valid[1]),
    .push_bank  (update_bank[1*BANK_W +: BANK_W]),
    .push_row   (update_row[1*ROW_W +: ROW_W]),
    .push_bytes (update_bytes[1*BYTES_W +: BYTES_W]),
    .full       (update_full_1),
    .head_valid (head_valid),
    .head_bank  (head_bank),
    .head_row   (head_row),
    .head_bytes (head_bytes),
    .pop        (pop)
  );

endmodule
