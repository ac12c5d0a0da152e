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

# Ports that the copy engine takes go straight under its pins of the
# same name, on the nearest free slot in order, so that their nets and
# skid registers cross the strip without a jog. Spread evenly, the
# commands ran up to 30 um east along the strip to the engine's pins, and
# the global route went over capacity there (run 023).
proc engine_pin_x {name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster acb_copy_engine]
  set term [$master findMTerm $name]
  if {$term == "NULL"} {
    error "pins: the copy engine has no pin $name"
  }
  set box [[lindex [[lindex [$term getMPins] 0] getGeometry] 0] getBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  return [expr {[lindex $::plan(copy_engine) 0] + $centre}]
}

proc engine_span {names low high} {
  set slots [band_slots {M3 M5 M7} $low $high 0.0]
  set chosen {}
  set next 0
  foreach name $names {
    set target [engine_pin_x $name]
    set best -1
    for {set i $next} {$i < [llength $slots]} {incr i} {
      set distance [expr {abs([lindex $slots $i 0] - $target)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      } elseif {[lindex $slots $i 0] > $target} {
        break
      }
    }
    if {$best < 0} {
      error "pins: no slot left for $name between $low and $high"
    }
    lappend chosen [lindex $slots $best]
    set next [expr {$best + 1}]
  }
  place_on_slots S $names $chosen
}

set engine [concat [port_bits cmd_valid] [port_bits cmd_data 127] [port_bits cmd_ready] \
  [port_bits wake_valid] [port_bits wake_mask 47] \
  [port_bits fab_rsp_valid] [port_bits fab_rsp_tag 8] [port_bits fab_rsp_data 251] \
  clk [port_bits fab_rsp_data 511 252] [port_bits fab_rsp_credit] \
  [port_bits fab_rd_valid] [port_bits fab_rd_addr 47] \
  [port_bits fab_rd_tag 8] [port_bits fab_rd_ready]]
engine_span $engine [expr {$group_x + $group_width + 0.5}] [expr {$far_x - 0.5}]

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
