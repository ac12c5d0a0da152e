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

# ------------------------------------------------------------------
# South edge, west to east, on M3, M5 and M7
# ------------------------------------------------------------------

# Every wide interface lies under the partition that takes it, so its
# nets cross the strip straight.

# x of a bank group's pin in the top, from the group's own pin and its
# placement in the plan (the east groups are mirrored)
proc group_pin_x {index name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster acb_bank_group]
  set term [$master findMTerm $name]
  if {$term == "NULL"} {
    error "pins: the bank group has no pin $name"
  }
  set box [[lindex [[lindex [$term getMPins] 0] getGeometry] 0] getBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  lassign $::plan(bank_group_$index) x y orientation
  if {$orientation eq "MY"} {
    return [expr {$x + double([$master getWidth]) / $dbu - $centre}]
  }
  return [expr {$x + $centre}]
}

# The near group's pin that a lane port's register drives or is fed from
# (each stands beside the far set's pin of the same bit), or {} for a port
# that has none: the ready and the group bits of the address. Port p of
# the west groups is lane p; of the mirrored east groups, lane 7-p.
proc lane_port_target {name} {
  if {![regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    return {}
  }
  set widths {ls_req_valid 1 ls_req_op 3 ls_req_warp 6 ls_req_addr 13 ls_req_mask 8
              ls_req_data 64 ls_req_ready 1 ls_ret_valid 1 ls_ret_data 64}
  set width [dict get $widths $base]
  set lane [expr {$bit / $width}]
  set k [expr {$bit % $width}]
  if {$lane < 4} {
    set group 0
    set port $lane
  } else {
    set group 2
    set port [expr {7 - $lane}]
  }
  switch $base {
    ls_req_valid { set pin "lane_req_valid\[$port\]" }
    ls_req_op    { set pin "lane_req_op\[[expr {$port * 3 + $k}]\]" }
    ls_req_warp  { set pin "lane_req_warp\[[expr {$port * 6 + $k}]\]" }
    ls_req_mask  { set pin "lane_req_mask\[[expr {$port * 8 + $k}]\]" }
    ls_req_data  { set pin "lane_req_data\[[expr {$port * 64 + $k}]\]" }
    ls_ret_valid { set pin "lane_ret_valid\[$port\]" }
    ls_ret_data  { set pin "lane_ret_data\[[expr {$port * 64 + $k}]\]" }
    ls_req_addr {
      # Word address: bank in bits 2:0, group in 4:3, row in 12:5
      if {$k < 3} {
        set pin "lane_req_bank\[[expr {$port * 3 + $k}]\]"
      } elseif {$k >= 5} {
        set pin "lane_req_row\[[expr {$port * 8 + $k - 5}]\]"
      } else {
        return {}
      }
    }
    default { return {} }
  }
  return [group_pin_x $group $pin]
}

# Least-squares positions in the frozen order, at least step apart: the
# isotonic fit (pool adjacent violators) of target - i * step, plus i * step.
# Where the order runs against the group's pins, as in the mirrored groups,
# a run of ports gathers round the mean of its targets.
proc ordered_positions {targets step low high} {
  set blocks {}
  set i 0
  foreach target $targets {
    lappend blocks [list [expr {$target - $i * $step}] 1]
    while {[llength $blocks] > 1} {
      lassign [lindex $blocks end] last_value last_count
      lassign [lindex $blocks end-1] value count
      if {$value <= $last_value} {
        break
      }
      set merged [expr {($value * $count + $last_value * $last_count) / ($count + $last_count)}]
      set blocks [lreplace $blocks end-1 end [list $merged [expr {$count + $last_count}]]]
    }
    incr i
  }
  set positions {}
  set i 0
  foreach block $blocks {
    lassign $block value count
    for {set j 0} {$j < $count} {incr j} {
      lappend positions [expr {$value + $i * $step}]
      incr i
    }
  }
  # Keep the run inside its span
  set n [llength $positions]
  set clamped {}
  for {set i 0} {$i < $n} {incr i} {
    set position [lindex $positions $i]
    set position [expr {max($position, $low + $i * $step)}]
    set position [expr {min($position, $high - ($n - 1 - $i) * $step)}]
    lappend clamped $position
  }
  return $clamped
}

# Each lane port on the free slot nearest its position, in order and at
# least min_gap after the port before it
proc lane_span {names low high} {
  set step 0.25
  set min_gap 0.2
  set targets {}
  foreach name $names {
    lappend targets [lane_port_target $name]
  }
  # A port without a pin of its own keeps its neighbour's target
  set filled {}
  set previous {}
  foreach target $targets {
    if {$target eq ""} {
      set target $previous
    }
    lappend filled $target
    set previous $target
  }
  set first {}
  foreach target $filled {
    if {$target ne ""} {
      set first $target
      break
    }
  }
  set targets {}
  foreach target $filled {
    lappend targets [expr {$target eq "" ? $first : $target}]
  }
  set positions [ordered_positions $targets $step $low $high]
  set slots [band_slots {M3 M5 M7} $low $high 0.0]
  set chosen {}
  set next 0
  set last -1e9
  foreach name $names position $positions {
    while {$next < [llength $slots] && [lindex $slots $next 0] < $last + $min_gap} {
      incr next
    }
    set best -1
    for {set i $next} {$i < [llength $slots]} {incr i} {
      set distance [expr {abs([lindex $slots $i 0] - $position)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      } elseif {[lindex $slots $i 0] > $position} {
        break
      }
    }
    if {$best < 0} {
      error "pins: no slot left for $name between $low and $high"
    }
    lappend chosen [lindex $slots $best]
    set last [lindex $slots $best 0]
    set next [expr {$best + 1}]
  }
  place_on_slots S $names $chosen
}

# Lanes 0 to 3 stand under the west groups' pins of the same lane, lanes 4
# to 7 under the east groups'. Spread evenly over their spans, a lane's
# ports stood up to 20 um from the group pins that they feed, and the
# strip's global route ran over capacity there (review F-9).
set west_lanes {}
foreach lane {0 1 2 3} {
  lappend west_lanes {*}[lane_bits $lane]
}
lane_span $west_lanes 2.0 [expr {$group_x + $group_width - 1.0}]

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
  clk [port_bits fab_rsp_data 511 252] [port_bits fab_rsp_credit]]
set engine_width [expr {double([[[ord::get_db] findMaster acb_copy_engine] getWidth]) / $dbu}]
set engine_east [expr {$engine_x + $engine_width}]
engine_span $engine [expr {$group_x + $group_width + 0.5}] [expr {$engine_east - 0.5}]

# The fabric read leaves the engine at its south-east corner through the
# top's output stage, whose cells the full strip under the engine pushes
# into the east channel. Under the engine's pins, each read port took its
# net back west across the channel's mouth, where the strip's upper rows
# were one track over capacity (run 026); under the channel, the stage's
# nets run straight down to them.
set read [concat [port_bits fab_rd_valid] [port_bits fab_rd_addr 47] \
  [port_bits fab_rd_tag 8] [port_bits fab_rd_ready]]
set slots [band_slots {M3 M5 M7} [expr {$engine_east + 0.5}] [expr {$far_x - 0.5}] 0.0]
place_on_slots S $read [spread_slots $slots [llength $read] "east channel's mouth"]

set east_lanes {}
foreach lane {4 5 6 7} {
  lappend east_lanes {*}[lane_bits $lane]
}
lane_span $east_lanes [expr {$far_x + 1.0}] [expr {$die_width - 2.0}]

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
