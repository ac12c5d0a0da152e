// ----------------------------------------------------------------------------
// acb_ce_lane_kill.sv: lane stalls of every group into lane kill
// ----------------------------------------------------------------------------

module acb_ce_lane_kill
  import acb_pkg::*;
(
  // Group side, by group port
  input  logic [GROUPS*LANES-1:0] group_stall,
  output logic [GROUPS*LANES-1:0] group_kill,

  // Top side, by lane
  input  logic [LANES-1:0]        lane_cancel,
  output logic [LANES-1:0]        lane_kill
);

  // Port p of groups 0 and 1 is lane p. The mirrored groups 2 and 3 have
  // lane 7-p on port p.
  logic [GROUPS-1:0][LANES-1:0] stall_by_lane;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    for (genvar p = 0; p < LANES; p++) begin : g_port
      localparam int LANE = (g < 2) ? p : LANES - 1 - p;

      assign stall_by_lane[g][LANE]  = group_stall[g*LANES + p];
      assign group_kill[g*LANES + p] = lane_kill[LANE];
    end
  end

  // Kill is combinational, because a stall registered in one group must drop
  // the lane's requests in every group in the very next cycle. The top's
  // cancel of a held wait joins it.
  assign lane_kill = stall_by_lane[0] | stall_by_lane[1] | stall_by_lane[2] | stall_by_lane[3] | lane_cancel;

endmodule
