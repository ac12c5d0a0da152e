# ------------------------------------------------------------------
# pins.tcl: top pin plan
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common plan.tcl]
source [file join [file dirname [info script]] .. common pins.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::plan(die) die_width die_height
lassign $::plan(bank_group_0) group_x group_y
lassign $::plan(copy_engine) engine_x engine_y
lassign $::plan(bank_group_2) far_x far_y
set group_width [expr {double([[[ord::get_db] findMaster acb_bank_group] getWidth]) / $dbu}]
set engine_width [expr {double([[[ord::get_db] findMaster acb_copy_engine] getWidth]) / $dbu}]

# Request, ready and return bits of one load-store lane
proc lane_bits {lane} {
  return [concat \
    [port_slice ls_req_valid $lane 1] [port_slice ls_req_op $lane 3] \
    [port_slice ls_req_warp $lane 6] [port_slice ls_req_addr $lane 13] \
    [port_slice ls_req_mask $lane 8] [port_slice ls_req_data $lane 64] \
    [port_slice ls_req_ready $lane 1] [port_slice ls_ret_valid $lane 1] \
    [port_slice ls_ret_data $lane 64]]
}

proc south_span {names low high} {
  set slots [band_slots {M3 M5 M7} $low $high 0.0]
  place_on_slots S $names [spread_slots $slots [llength $names] "south edge $low to $high"]
}

# ------------------------------------------------------------------
# South edge, west to east, on M3, M5 and M7
# ------------------------------------------------------------------

# Every wide interface lies under the partition that takes it, so its
# nets cross the strip straight.
set west_lanes {}
foreach lane {0 1 2 3} {
  lappend west_lanes {*}[lane_bits $lane]
}
south_span $west_lanes 2.0 [expr {$group_x + $group_width - 1.0}]

set command [concat [port_bits cmd_valid] [port_bits cmd_data 127] [port_bits cmd_ready] \
  [port_bits wake_valid] [port_bits wake_mask 47]]
south_span $command [expr {$group_x + $group_width + 0.5}] [expr {$engine_x - 0.5}]

set response [concat [port_bits fab_rsp_valid] [port_bits fab_rsp_tag 8] \
  [port_bits fab_rsp_data 511] [port_bits fab_rsp_credit]]
set middle [expr {$die_width / 2.0}]
south_span [lrange $response 0 261] [expr {$engine_x + 0.5}] [expr {$middle - 0.3}]
south_span [lrange $response 262 end] [expr {$middle + 0.3}] [expr {$engine_x + $engine_width - 0.5}]
set clock_slot [lindex [band_slots {M5} [expr {$middle - 0.2}] [expr {$middle + 0.2}] 0.0] 0]
place_on_slots S {clk} [list $clock_slot]

set read [concat [port_bits fab_rd_valid] [port_bits fab_rd_addr 47] \
  [port_bits fab_rd_tag 8] [port_bits fab_rd_ready]]
south_span $read [expr {$engine_x + $engine_width + 0.5}] [expr {$far_x - 0.5}]

set east_lanes {}
foreach lane {4 5 6 7} {
  lappend east_lanes {*}[lane_bits $lane]
}
south_span $east_lanes [expr {$far_x + 1.0}] [expr {$die_width - 2.0}]

# ------------------------------------------------------------------
# West edge, beside the strip: register port, resets and scan
# ------------------------------------------------------------------

set west [concat [port_bits cfg_clk] [port_bits cfg_rst_n] [port_bits cfg_req] \
  [port_bits cfg_write] [port_bits cfg_addr 7] [port_bits cfg_wdata 31] \
  [port_bits cfg_ack] [port_bits cfg_rdata 31] \
  [port_bits rst_n] [port_bits scan_en] [port_bits scan_in 11] [port_bits scan_out 11]]
set slots [band_slots {M4 M6} 0.5 [expr {$group_y - 0.5}] 0.0]
place_on_slots W $west [spread_slots $slots [llength $west] "west edge"]

check_all_pins_placed
