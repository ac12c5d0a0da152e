# ------------------------------------------------------------------
# routed_eco.tcl: slew and setup repair on a routed level, a stage of its own
# ------------------------------------------------------------------

# The flow's repairs judge nets on estimated wires. On the routed wires
# sign-off then found the top's nets a few picoseconds over their slew
# limits (run 025) and the bank group's lane inputs a few picoseconds short
# of setup (run 026). This stage judges the routed wires instead: it
# extracts them and reads each corner's timing from that extraction, then
#
#  1. mends every net that has a pin within ECO_SLEW_MARGIN percent of its
#     slew limit at the slow corner, at its driver: a cell gets the next
#     stronger cell of its kind, and a partition's or a macro's pin, which
#     cannot be resized, gets a buffer beside it;
#  2. where setup at the slow corner has less than ECO_SETUP_MARGIN ps in
#     hand, resizes and swaps the threshold of cells on the failing paths
#     (no new buffers, no cell moves), if ECO_SETUP_MARGIN is set.
#
# Only the new and resized cells move in legalisation, and only the nets of
# cells whose footprint changed are routed again. A blanket repair_design
# on the routed top buffered 230 nets that met their limits and lost 64 ps
# of setup (run 026a), so the stage edits only what it finds. The database
# before the stage is kept as 5_route_pre_eco.odb, and its result is
# written as 5_route.odb and 5_4_eco.odb.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set slew_margin $::env(ECO_SLEW_MARGIN)
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : ""}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

orfs_write_db $results/5_route_pre_eco.odb

# The router's own repair settings, where the level has them, and its own
# form of the setup step (tools/)
if {[info exists ::env(FLOW_TOOL_HOOK)]} {
  source $::env(FLOW_TOOL_HOOK)
}

# Extracted wires, read for each corner on its own (one extraction read
# into a session of two corners times only one of them)
proc eco_extract {tag} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_4_eco_$tag.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Pins of the slow corner within the margin of their slew limit, as
# {pin limit slew}, from the worst down
proc eco_near_limit {margin} {
  set file $::env(REPORTS_DIR)/5_4_eco_slews.rpt
  report_check_types -max_slew -max_count 500 -corner slow -digits 2 > $file
  set in [open $file]
  set text [read $in]
  close $in
  if {![string match "*max slew*" $text]} {
    error "ECO: the slew report $file has no max slew section"
  }
  set found {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin limit slew]} {
      continue
    }
    if {$slew > $limit * (1.0 - $margin / 100.0)} {
      lappend found [list $pin $limit $slew]
    }
  }
  return $found
}

proc eco_report {tag} {
  report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_4_eco_$tag.rpt
  report_checks -corner slow -path_delay max -group_path_count 10 > $::env(REPORTS_DIR)/5_4_eco_${tag}_setup.rpt
  foreach corner {slow fast} {
    puts [format "ECO %s: %s setup %.1f ps, hold %.1f ps" $tag $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}

# The database net of a reported pin (instance/pin, or a port)
proc eco_net_of {pin} {
  set block [ord::get_db_block]
  set cut [string last / $pin]
  if {$cut < 0} {
    set bterm [$block findBTerm $pin]
    return [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  }
  set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} {
    error "ECO: no instance for the reported pin $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
  if {$iterm eq "NULL"} {
    error "ECO: no pin for the reported pin $pin"
  }
  return [$iterm getNet]
}

# The next stronger cell of the same kind and threshold, or {}
proc eco_stronger {master_name} {
  if {![regexp {^(.+)x([0-9p]+)(f?)_ASAP7_75t_([A-Z]+)$} $master_name -> kind drive fast vt]} {
    return {}
  }
  set here [string map {p .} $drive]
  set best {}
  foreach cell [get_lib_cells -quiet */${kind}x*_ASAP7_75t_$vt] {
    set name [get_property $cell name]
    if {![regexp {^(.+)x([0-9p]+)(f?)_ASAP7_75t_([A-Z]+)$} $name -> other_kind other_drive]} {
      continue
    }
    if {$other_kind ne $kind || [get_property $cell dont_use]} {
      continue
    }
    set strength [string map {p .} $other_drive]
    if {$strength > $here && ($best eq "" || $strength < [lindex $best 0])} {
      set best [list $strength $name]
    }
  }
  return [lindex $best 1]
}

# A cell's master without its threshold, which names its footprint
proc eco_footprint {master_name} {
  regsub {_ASAP7_75t_[A-Z]+$} $master_name {} footprint
  return $footprint
}

eco_extract before
eco_report before

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# 1. Slew
set near [eco_near_limit $slew_margin]
puts "ECO: [llength $near] pins within $slew_margin% of their slew limit at the slow corner"
set nets [dict create]
foreach entry $near {
  lassign $entry pin limit slew
  puts [format "ECO:   %-50s %7.1f ps of %7.1f" $pin $slew $limit]
  set net [eco_net_of $pin]
  if {$net ne "NULL"} {
    dict set nets [$net getName] 1
  }
}
set eco_index 0
foreach net_name [dict keys $nets] {
  set net [$block findNet $net_name]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    puts "ECO: $net_name has no driving cell pin; left as it is"
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    # A partition or a macro drives the net: a buffer beside its pin takes the wire
    set box [$driver getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -net $net_name -buffer_cell BUFx4_ASAP7_75t_R -location [list $x $y] \
      -buffer_name eco_slew_$eco_index -net_name eco_slew_net_$eco_index
    incr eco_index
    puts "ECO: $net_name: a buffer beside [$inst getName]/[[$driver getMTerm] getName]"
  } else {
    set stronger [eco_stronger [$master getName]]
    if {$stronger eq "" && [get_property [lindex [get_lib_cells */[$master getName]] 0] is_buffer]
        && [regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt]} {
      # A delay cell that repair used as a buffer: a plain buffer drives harder
      set stronger BUFx4_ASAP7_75t_$vt
    }
    if {$stronger eq ""} {
      puts "ECO: $net_name: [$inst getName] ([$master getName]) has no stronger cell; left as it is"
      continue
    }
    replace_cell [$inst getName] $stronger
    puts "ECO: $net_name: [$inst getName] [$master getName] -> $stronger"
  }
}

# 2. Setup, by sizes and thresholds alone
if {$setup_margin ne ""} {
  eco_extract setup
  set worst [worst_slack -max -corner slow]
  puts [format "ECO: setup at the slow corner %.1f ps, margin %s ps" $worst $setup_margin]
  if {$worst < $setup_margin} {
    if {[llength [info procs eco_setup_repair]]} {
      # The router's own form of the step (tools/)
      eco_setup_repair $setup_margin
    } else {
      repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning \
        -skip_buffering -skip_buffer_removal
    }
  }
}

# Cells added, and cells whose master changed; only a changed footprint
# needs new wires
set changed {}
set rewire {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    lappend changed $inst
    lappend rewire $inst
  } elseif {[dict get $masters $name] ne $now} {
    lappend changed $inst
    if {[eco_footprint [dict get $masters $name]] ne [eco_footprint $now]} {
      lappend rewire $inst
    } else {
      incr swapped
    }
  }
}
puts "ECO: [llength $changed] cells added or changed, $swapped of them to another threshold alone"

if {[llength $rewire] > 0} {
  # Only the new and resized cells move in legalisation
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $rewire $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Every net on a new or resized cell is routed again
  set touched [dict create]
  foreach inst $rewire {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [dict size $touched] nets routed again"
}

global_route -end_incremental -congestion_report_file $reports/5_4_eco_congestion.rpt
detailed_route -output_drc $reports/5_4_eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1
if {![design_is_routed]} {
  error "ECO: the level is not fully routed after the stage"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

eco_extract after
eco_report after
set left [eco_near_limit 0]
puts "ECO: [llength $left] pins over their slew limit at the slow corner after the stage"
foreach entry $left {
  lassign $entry pin limit slew
  puts [format "ECO:   %-50s %7.1f ps of %7.1f" $pin $slew $limit]
}
orfs_write_db $results/5_route.odb
orfs_write_db $results/5_4_eco.odb
