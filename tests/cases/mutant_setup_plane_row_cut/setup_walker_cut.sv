// ----------------------------------------------------------------------------
// setup_walker_cut.sv: setup and walker joined by the plane row alone
// ----------------------------------------------------------------------------

module setup_walker_cut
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

  // Tile between the two, setup_start_plane_row left inside
  output logic                    setup_valid,
  output logic [FAB_ADDR_W-1:0]   setup_start,
  output logic [FAB_ADDR_W-1:0]   setup_start_row,
  output logic [FAB_ADDR_W-1:0]   setup_start_plane,
  output logic [31:0]             setup_row_pitch,
  output logic [31:0]             setup_plane_pitch,
  output logic [7:0]              setup_width_m1,
  output logic [7:0]              setup_rows_m1,
  output logic [7:0]              setup_planes_m1,
  output logic [ADDR_W-1:0]       setup_dst,
  output logic [SLOT_W-1:0]       setup_slot,
  output logic                    setup_take,
  output logic                    setup_busy,

  // Cut wires, free inputs in place of the other module's outputs. Each one
  // is still compared where its driver's output leaves the wrapper, so the
  // cut adds behaviour and takes none away.
  input  logic                    cut_setup_take,
  input  logic [FAB_ADDR_W-1:0]   cut_start,
  input  logic [FAB_ADDR_W-1:0]   cut_start_row,
  input  logic [FAB_ADDR_W-1:0]   cut_start_plane,
  input  logic [31:0]             cut_row_pitch,
  input  logic [31:0]             cut_plane_pitch,
  input  logic [7:0]              cut_width_m1,
  input  logic [7:0]              cut_rows_m1,
  input  logic [7:0]              cut_planes_m1,
  input  logic [ADDR_W-1:0]       cut_dst,
  input  logic [SLOT_W-1:0]       cut_slot,

  // Sector reads
  output logic                    read_request,
  output logic [FAB_ADDR_W-7:0]   read_sector,
  output logic [ADDR_W-1:0]       read_dst,
  output logic [2:0]              read_first,
  output logic [2:0]              read_last,
  output logic [SLOT_W-1:0]       read_slot,
  input  logic                    read_issued,

  output logic                    command_done,
  output logic [SLOT_W-1:0]       command_slot,
  output logic                    walker_busy
);

  logic [FAB_ADDR_W-1:0] setup_start_plane_row;

  acb_ce_setup #(
    .COMMAND_W    (COMMAND_W),
    .DESCRIPTOR_W (DESCRIPTOR_W),
    .SLOT_W       (SLOT_W)
  ) u_setup (
    .clk                   (clk),
    .reset_n               (reset_n),
    .lookup_valid          (lookup_valid),
    .lookup_command        (lookup_command),
    .lookup_descriptor     (lookup_descriptor),
    .lookup_take           (lookup_take),
    .assign_request        (assign_request),
    .assign_barrier        (assign_barrier),
    .assign_grant          (assign_grant),
    .assign_slot           (assign_slot),
    .setup_valid           (setup_valid),
    .setup_start           (setup_start),
    .setup_start_row       (setup_start_row),
    .setup_start_plane     (setup_start_plane),
    .setup_start_plane_row (setup_start_plane_row),
    .setup_row_pitch       (setup_row_pitch),
    .setup_plane_pitch     (setup_plane_pitch),
    .setup_width_m1        (setup_width_m1),
    .setup_rows_m1         (setup_rows_m1),
    .setup_planes_m1       (setup_planes_m1),
    .setup_dst             (setup_dst),
    .setup_slot            (setup_slot),
    .setup_take            (cut_setup_take),
    .busy                  (setup_busy)
  );

  acb_ce_walker #(
    .SLOT_W (SLOT_W)
  ) u_walker (
    .clk                   (clk),
    .reset_n               (reset_n),
    .setup_valid           (setup_valid),
    .setup_start           (cut_start),
    .setup_start_row       (cut_start_row),
    .setup_start_plane     (cut_start_plane),
    .setup_start_plane_row (setup_start_plane_row),
    .setup_row_pitch       (cut_row_pitch),
    .setup_plane_pitch     (cut_plane_pitch),
    .setup_width_m1        (cut_width_m1),
    .setup_rows_m1         (cut_rows_m1),
    .setup_planes_m1       (cut_planes_m1),
    .setup_dst             (cut_dst),
    .setup_slot            (cut_slot),
    .setup_take            (setup_take),
    .read_request          (read_request),
    .read_sector           (read_sector),
    .read_dst              (read_dst),
    .read_first            (read_first),
    .read_last             (read_last),
    .read_slot             (read_slot),
    .read_issued           (read_issued),
    .command_done          (command_done),
    .command_slot          (command_slot),
    .busy                  (walker_busy)
  );

endmodule
