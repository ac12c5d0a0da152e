// ----------------------------------------------------------------------------
// acb_ce_tag_pool.sv: fabric tag free list and in-flight bits
// ----------------------------------------------------------------------------

module acb_ce_tag_pool
  import acb_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,

  // Next free tag
  output logic             free_valid,
  output logic [TAG_W-1:0] free_tag,
  input  logic             allocate,

  // Response check, releases the tag when it is in flight
  input  logic             response_valid,
  input  logic [TAG_W-1:0] response_tag,
  output logic             response_known,

  output logic             busy
);

  localparam int POOL        = TAGS + 8;
  localparam int TAG_SPACE   = 1 << TAG_W;
  localparam int GROUP_SIZE  = 8;
  localparam int GROUP_COUNT = (POOL + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int GROUP_W     = TAG_W - 3;

  logic [POOL-1:0]        in_flight;
  logic [TAG_SPACE-1:0]   in_flight_padded;
  logic [POOL-1:0]        pick_select;
  logic [POOL-1:0]        release_select;
  logic [POOL-1:0]        found_select;
  logic                   pick_valid;
  logic [TAG_W-1:0]       pick_tag;
  logic                   pick_load;
  logic                   held_response;
  logic                   released_response;
  logic                   release_q;
  logic                   busy_q;
  logic [TAG_W-1:0]       release_tag_q;
  logic [GROUP_COUNT-1:0] group_any;
  logic [GROUP_COUNT-1:0] group_lowest;
  logic [GROUP_SIZE-1:0]  member_lowest [GROUP_COUNT];
  logic [2:0]             member_index [GROUP_COUNT];
  logic [GROUP_W-1:0]     first_group;
  logic [2:0]             first_member;
  logic                   found;

  // ==========================================================================
  // Find first free tag
  // ==========================================================================

  // Lowest free tag first, in groups of eight. Free means not in flight,
  // since the held pick is already marked.
  always_comb begin
    for (int g = 0; g < GROUP_COUNT; g++) begin
      logic taken_below;
      taken_below      = 1'b0;
      member_lowest[g] = '0;
      member_index[g]  = 3'd0;
      for (int m = 0; m < GROUP_SIZE; m++) begin
        if ((g * GROUP_SIZE + m < POOL) && !in_flight[g * GROUP_SIZE + m] && !taken_below) begin
          member_lowest[g][m] = 1'b1;
          member_index[g]     = m[2:0];
          taken_below         = 1'b1;
        end
      end
      group_any[g] = taken_below;
    end
  end

  always_comb begin
    logic found_below;
    found_below  = 1'b0;
    group_lowest = '0;
    first_group  = '0;
    first_member = 3'd0;
    for (int g = 0; g < GROUP_COUNT; g++) begin
      if (group_any[g] && !found_below) begin
        group_lowest[g] = 1'b1;
        first_group     = g[GROUP_W-1:0];
        first_member    = member_index[g];
        found_below     = 1'b1;
      end
    end
    found = found_below;
  end

  // ==========================================================================
  // Pick and in-flight bits
  // ==========================================================================

  // A tag is marked in flight when it is picked, so that the search needs no
  // mask. A response that carries the held pick is still unknown. A known
  // response clears its bit one cycle late, from a register, and a duplicate
  // in that cycle is caught by the compare with the register.
  assign pick_load         = !pick_valid || allocate;
  assign held_response     = pick_valid && (response_tag == pick_tag);
  assign released_response = release_q && (response_tag == release_tag_q);
  assign response_known    = response_valid && in_flight_padded[response_tag] && !held_response && !released_response;

  always_comb begin
    for (int t = 0; t < POOL; t++) begin
      found_select[t]   = pick_load && group_lowest[t / GROUP_SIZE] && member_lowest[t / GROUP_SIZE][t % GROUP_SIZE];
      release_select[t] = release_q && (release_tag_q == t[TAG_W-1:0]);
      pick_select[t]    = pick_valid && (pick_tag == t[TAG_W-1:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_q <= 1'b0;
    end else begin
      release_q <= response_known;
    end
  end

  always_ff @(posedge clk) begin
    release_tag_q <= response_tag;
  end

  // Registered, because the held pick is marked and must be left out
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= |(in_flight & ~pick_select) || release_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_flight  <= '0;
      pick_valid <= 1'b0;
    end else begin
      in_flight <= (in_flight | found_select) & ~release_select;
      if (pick_load) begin
        pick_valid <= found;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_load) begin
      pick_tag <= {first_group, first_member};
    end
  end

  assign in_flight_padded = {{(TAG_SPACE-POOL){1'b0}}, in_flight};
  assign free_valid       = pick_valid;
  assign free_tag         = pick_tag;
  assign busy             = busy_q;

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

  pick_is_marked: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) pick_valid |-> in_flight_padded[pick_tag]);
  pick_in_range: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) pick_valid |-> pick_tag < TAG_W'(POOL));
  no_double_allocation: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) (pick_load && found) |-> !in_flight_padded[{first_group, first_member}]);
  held_pick_not_released: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) response_known |-> !held_response);
  release_was_in_flight: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen) release_q |-> in_flight_padded[release_tag_q]);
`endif

endmodule
