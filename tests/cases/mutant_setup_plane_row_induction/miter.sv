// ----------------------------------------------------------------------------
// miter.sv: the tile setup and walker against their mutant, by induction
// ----------------------------------------------------------------------------

// Two copies of the setup and the walker, joined as in the copy engine, share
// every input. The first copy holds acb_ce_setup, the second the mutated
// module, renamed acb_ce_setup_mutant by the proof's script. Both take a reset
// in the first cycle and power up alike, registers that no reset sets
// included; after that every input is free, reset_n and read_issued too.
//
// Asserted from the second cycle:
//   outputs_equal   every output of both copies is equal, the setup's
//                   outputs to the walker included, setup_start_plane_row
//                   aside
//   state_equal     every register of the two copies is equal, the plane row
//                   register of the setup aside
//   ready_sum_*     in the ready state, the plane row register of each copy
//                   equals the adder's sum, sum_q + carry_q
//
// The last three are the lemmas that make the first inductive: the walker
// loads the plane row only with setup_valid, in the ready state, where both
// copies hold the sum. A proof by k-induction of all four proves the mutant
// equal to the RTL at every output after the reset.

module miter
  import acb_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         lookup_valid,
  input  logic [115:0] lookup_command,
  input  logic [135:0] lookup_descriptor,
  input  logic         assign_grant,
  input  logic [1:0]   assign_slot,
  input  logic         read_issued
);

  localparam int AW    = FAB_ADDR_W;
  localparam int READY = 7;   // SETUP_READY, the last of the setup's states

  // Outputs of the original (o_) and the mutant (m_)
  logic            o_lookup_take,       m_lookup_take;
  logic            o_assign_request,    m_assign_request;
  logic [ADDR_W-1:0] o_assign_barrier,  m_assign_barrier;
  logic            o_setup_valid,       m_setup_valid;
  logic [AW-1:0]   o_start,             m_start;
  logic [AW-1:0]   o_start_row,         m_start_row;
  logic [AW-1:0]   o_start_plane,       m_start_plane;
  logic [AW-1:0]   o_start_plane_row,   m_start_plane_row;
  logic [31:0]     o_row_pitch,         m_row_pitch;
  logic [31:0]     o_plane_pitch,       m_plane_pitch;
  logic [7:0]      o_width_m1,          m_width_m1;
  logic [7:0]      o_rows_m1,           m_rows_m1;
  logic [7:0]      o_planes_m1,         m_planes_m1;
  logic [ADDR_W-1:0] o_setup_dst,       m_setup_dst;
  logic [1:0]      o_setup_slot,        m_setup_slot;
  logic            o_setup_take,        m_setup_take;
  logic            o_setup_busy,        m_setup_busy;
  logic            o_read_request,      m_read_request;
  logic [AW-7:0]   o_read_sector,       m_read_sector;
  logic [ADDR_W-1:0] o_read_dst,        m_read_dst;
  logic [2:0]      o_read_first,        m_read_first;
  logic [2:0]      o_read_last,         m_read_last;
  logic [1:0]      o_read_slot,         m_read_slot;
  logic            o_command_done,      m_command_done;
  logic [1:0]      o_command_slot,      m_command_slot;
  logic            o_walker_busy,       m_walker_busy;

  // ==========================================================================
  // Original
  // ==========================================================================

  acb_ce_setup u_setup_o (
    .clk (clk), .reset_n (reset_n),
    .lookup_valid (lookup_valid), .lookup_command (lookup_command),
    .lookup_descriptor (lookup_descriptor), .lookup_take (o_lookup_take),
    .assign_request (o_assign_request), .assign_barrier (o_assign_barrier),
    .assign_grant (assign_grant), .assign_slot (assign_slot),
    .setup_valid (o_setup_valid), .setup_start (o_start),
    .setup_start_row (o_start_row), .setup_start_plane (o_start_plane),
    .setup_start_plane_row (o_start_plane_row),
    .setup_row_pitch (o_row_pitch), .setup_plane_pitch (o_plane_pitch),
    .setup_width_m1 (o_width_m1), .setup_rows_m1 (o_rows_m1),
    .setup_planes_m1 (o_planes_m1), .setup_dst (o_setup_dst),
    .setup_slot (o_setup_slot), .setup_take (o_setup_take),
    .busy (o_setup_busy)
  );

  acb_ce_walker u_walker_o (
    .clk (clk), .reset_n (reset_n),
    .setup_valid (o_setup_valid), .setup_start (o_start),
    .setup_start_row (o_start_row), .setup_start_plane (o_start_plane),
    .setup_start_plane_row (o_start_plane_row),
    .setup_row_pitch (o_row_pitch), .setup_plane_pitch (o_plane_pitch),
    .setup_width_m1 (o_width_m1), .setup_rows_m1 (o_rows_m1),
    .setup_planes_m1 (o_planes_m1), .setup_dst (o_setup_dst),
    .setup_slot (o_setup_slot), .setup_take (o_setup_take),
    .read_request (o_read_request), .read_sector (o_read_sector),
    .read_dst (o_read_dst), .read_first (o_read_first),
    .read_last (o_read_last), .read_slot (o_read_slot),
    .read_issued (read_issued), .command_done (o_command_done),
    .command_slot (o_command_slot), .busy (o_walker_busy)
  );

  // ==========================================================================
  // Mutant
  // ==========================================================================

  acb_ce_setup_mutant u_setup_m (
    .clk (clk), .reset_n (reset_n),
    .lookup_valid (lookup_valid), .lookup_command (lookup_command),
    .lookup_descriptor (lookup_descriptor), .lookup_take (m_lookup_take),
    .assign_request (m_assign_request), .assign_barrier (m_assign_barrier),
    .assign_grant (assign_grant), .assign_slot (assign_slot),
    .setup_valid (m_setup_valid), .setup_start (m_start),
    .setup_start_row (m_start_row), .setup_start_plane (m_start_plane),
    .setup_start_plane_row (m_start_plane_row),
    .setup_row_pitch (m_row_pitch), .setup_plane_pitch (m_plane_pitch),
    .setup_width_m1 (m_width_m1), .setup_rows_m1 (m_rows_m1),
    .setup_planes_m1 (m_planes_m1), .setup_dst (m_setup_dst),
    .setup_slot (m_setup_slot), .setup_take (m_setup_take),
    .busy (m_setup_busy)
  );

  acb_ce_walker u_walker_m (
    .clk (clk), .reset_n (reset_n),
    .setup_valid (m_setup_valid), .setup_start (m_start),
    .setup_start_row (m_start_row), .setup_start_plane (m_start_plane),
    .setup_start_plane_row (m_start_plane_row),
    .setup_row_pitch (m_row_pitch), .setup_plane_pitch (m_plane_pitch),
    .setup_width_m1 (m_width_m1), .setup_rows_m1 (m_rows_m1),
    .setup_planes_m1 (m_planes_m1), .setup_dst (m_setup_dst),
    .setup_slot (m_setup_slot), .setup_take (m_setup_take),
    .read_request (m_read_request), .read_sector (m_read_sector),
    .read_dst (m_read_dst), .read_first (m_read_first),
    .read_last (m_read_last), .read_slot (m_read_slot),
    .read_issued (read_issued), .command_done (m_command_done),
    .command_slot (m_command_slot), .busy (m_walker_busy)
  );

  // ==========================================================================
  // Relations
  // ==========================================================================

  logic outputs_equal;
  logic setup_equal;
  logic walker_equal;
  logic state_equal;
  logic plane_row_equal;
  logic ready_sum_o;
  logic ready_sum_m;

  assign outputs_equal =
    (o_lookup_take == m_lookup_take) && (o_assign_request == m_assign_request) &&
    (o_assign_barrier == m_assign_barrier) && (o_setup_valid == m_setup_valid) &&
    (o_start == m_start) && (o_start_row == m_start_row) &&
    (o_start_plane == m_start_plane) &&
    (o_row_pitch == m_row_pitch) && (o_plane_pitch == m_plane_pitch) &&
    (o_width_m1 == m_width_m1) && (o_rows_m1 == m_rows_m1) &&
    (o_planes_m1 == m_planes_m1) && (o_setup_dst == m_setup_dst) &&
    (o_setup_slot == m_setup_slot) && (o_setup_take == m_setup_take) &&
    (o_setup_busy == m_setup_busy) && (o_read_request == m_read_request) &&
    (o_read_sector == m_read_sector) && (o_read_dst == m_read_dst) &&
    (o_read_first == m_read_first) && (o_read_last == m_read_last) &&
    (o_read_slot == m_read_slot) && (o_command_done == m_command_done) &&
    (o_command_slot == m_command_slot) && (o_walker_busy == m_walker_busy);

  // Every register of the setup, the plane row register aside
  assign setup_equal =
    (u_setup_o.state == u_setup_m.state) &&
    (u_setup_o.sum_q == u_setup_m.sum_q) &&
    (u_setup_o.carry_q == u_setup_m.carry_q) &&
    (u_setup_o.term == u_setup_m.term) &&
    (u_setup_o.digits == u_setup_m.digits) &&
    (u_setup_o.row_digits == u_setup_m.row_digits) &&
    (u_setup_o.setup_row_pitch == u_setup_m.setup_row_pitch) &&
    (u_setup_o.setup_plane_pitch == u_setup_m.setup_plane_pitch) &&
    (u_setup_o.setup_width_m1 == u_setup_m.setup_width_m1) &&
    (u_setup_o.setup_rows_m1 == u_setup_m.setup_rows_m1) &&
    (u_setup_o.setup_planes_m1 == u_setup_m.setup_planes_m1) &&
    (u_setup_o.setup_dst == u_setup_m.setup_dst) &&
    (u_setup_o.setup_slot == u_setup_m.setup_slot) &&
    (u_setup_o.setup_start == u_setup_m.setup_start) &&
    (u_setup_o.setup_start_row == u_setup_m.setup_start_row) &&
    (u_setup_o.setup_start_plane == u_setup_m.setup_start_plane);

  // Every register of the walker
  assign walker_equal =
    (u_walker_o.active == u_walker_m.active) &&
    (u_walker_o.sector_address == u_walker_m.sector_address) &&
    (u_walker_o.sectors_left == u_walker_m.sectors_left) &&
    (u_walker_o.first_word == u_walker_m.first_word) &&
    (u_walker_o.row_last_word == u_walker_m.row_last_word) &&
    (u_walker_o.dst == u_walker_m.dst) &&
    (u_walker_o.rows_left == u_walker_m.rows_left) &&
    (u_walker_o.planes_left == u_walker_m.planes_left) &&
    (u_walker_o.width_m1 == u_walker_m.width_m1) &&
    (u_walker_o.rows_m1 == u_walker_m.rows_m1) &&
    (u_walker_o.row_pitch == u_walker_m.row_pitch) &&
    (u_walker_o.plane_pitch == u_walker_m.plane_pitch) &&
    (u_walker_o.row_next == u_walker_m.row_next) &&
    (u_walker_o.plane_next == u_walker_m.plane_next) &&
    (u_walker_o.plane_next_row == u_walker_m.plane_next_row) &&
    (u_walker_o.slot == u_walker_m.slot) &&
    (u_walker_o.row_end == u_walker_m.row_end) &&
    (u_walker_o.rows_done == u_walker_m.rows_done) &&
    (u_walker_o.planes_done == u_walker_m.planes_done);

  assign state_equal     = setup_equal && walker_equal;
  assign plane_row_equal = u_setup_o.setup_start_plane_row == u_setup_m.setup_start_plane_row;

  assign ready_sum_o = (u_setup_o.state != READY) ||
                       (u_setup_o.setup_start_plane_row == u_setup_o.sum_q + u_setup_o.carry_q);
  assign ready_sum_m = (u_setup_m.state != READY) ||
                       (u_setup_m.setup_start_plane_row == u_setup_m.sum_q + u_setup_m.carry_q);

  // ==========================================================================
  // First cycle, then the assertions
  // ==========================================================================

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      first_reset: assume (!reset_n);
      power_up_alike: assume (state_equal && plane_row_equal);
    end else begin
      outputs_match: assert (outputs_equal);
      registers_match: assert (state_equal);
      ready_sum_original: assert (ready_sum_o);
      ready_sum_mutant: assert (ready_sum_m);
    end
  end

endmodule
