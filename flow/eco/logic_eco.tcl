# ------------------------------------------------------------------
# logic_eco.tcl: logic patch placed and routed on a routed level
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc
set_propagated_clock [all_clocks]

set results $::env(RESULTS_DIR)
set block [ord::get_db_block]
set db [ord::get_db]
set verdict $::env(ECO_VERDICT)
file delete -force $verdict

# The router's own repair settings and setup step (tools/)
if {[info exists ::env(FLOW_TOOL_HOOK)]} {
  source $::env(FLOW_TOOL_HOOK)
}
if {[info exists ::env(FASTROUTE_TCL)]} {
  source $::env(FASTROUTE_TCL)
}

# ------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------

# Extracted wires, read for each corner on its own
proc eco_extract {tag} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/6_eco_$tag.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc eco_report {tag} {
  report_checks -corner slow -path_delay max -group_path_count 10 > $::env(REPORTS_DIR)/6_eco_${tag}_setup.rpt
  report_checks -corner fast -path_delay min -group_path_count 10 > $::env(REPORTS_DIR)/6_eco_${tag}_hold.rpt
  report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/6_eco_${tag}_electrical.rpt
  foreach corner {slow fast} {
    puts [format "ECO %s: %s setup %.1f ps, hold %.1f ps" $tag $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}

proc eco_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Cells added since, or of another master, apart from fill
proc eco_changed_since {masters} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Only the given cells move: the rest are locked through legalisation
proc eco_legalise {movable} {
  set free [dict create]
  foreach inst $movable {
    dict set free [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $free [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# New wires for every net on the given cells and for the given nets
proc eco_unroute {insts nets} {
  set touched [dict create]
  foreach net $nets {
    dict set touched [$net getName] $net
  }
  foreach inst $insts {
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
  return [dict size $touched]
}

proc eco_route {tag} {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_eco_${tag}_congestion.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_${tag}_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1
  if {![design_is_routed]} {
    error "ECO: the level is not fully routed after the $tag route"
  }
}

# ------------------------------------------------------------------
# Start
# ------------------------------------------------------------------

eco_extract start
eco_report start

set start_masters [eco_masters]
set start_places [dict create]
set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  } else {
    dict set start_places [$inst getName] [$inst getLocation]
  }
}
puts "ECO: [dict size $start_places] cells and [llength $fill] fill cells at the start"

remove_fillers
global_route -start_incremental

# ------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------

set added {}
set removed 0
set rewired 0
set rewired_cells [dict create]
set touched [dict create]
set in [open $::env(ECO_PATCH)]
foreach line [split [read $in] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [split $line " "]
  set name [lindex $words 1]
  switch [lindex $words 0] {
    net {
      odb::dbNet_create $block $name
    }
    cell {
      set master [$db findMaster [lindex $words 2]]
      if {$master eq "NULL"} {
        error "ECO: no master [lindex $words 2] for $name"
      }
      lappend added [odb::dbInst_create $block $master $name]
    }
    remove {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "ECO: no cell $name to remove"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] 1
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    connect {
      set inst [$block findInst $name]
      set net [$block findNet [lindex $words 3]]
      if {$inst eq "NULL" || $net eq "NULL"} {
        error "ECO: cannot connect $name/[lindex $words 2] to [lindex $words 3]"
      }
      set iterm [$inst findITerm [lindex $words 2]]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
      }
      $iterm connect $net
      dict set touched [$net getName] 1
      if {[lsearch -exact $added $inst] < 0} {
        incr rewired
        dict set rewired_cells $name $inst
      }
    }
    drop {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "ECO: no net $name to drop"
      }
      if {[llength [$net getITerms]] > 0 || [llength [$net getBTerms]] > 0} {
        error "ECO: $name still has pins and cannot be dropped"
      }
      dict unset touched $name
      odb::dbNet_destroy $net
    }
    default {
      error "ECO: cannot read the patch line '$line'"
    }
  }
}
close $in
puts "ECO: [llength $added] cells added, $removed removed, $rewired pins of kept cells rewired"

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# Each new cell starts at the mean of the cells it connects to, new ones
# included from the second pass on, and legalisation takes it from there
set placed [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        set is_new [expr {[lsearch -exact $added $neighbour] >= 0}]
        if {$is_new && ![dict exists $placed [$neighbour getName]]} {
          continue
        }
        set box [$neighbour getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
if {[dict size $placed] != [llength $added]} {
  error "ECO: [expr {[llength $added] - [dict size $placed]}] new cells have no placed neighbour"
}
global_connect
eco_legalise $added

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} {
    incr moved
  }
}
puts "ECO: $moved cells of the start moved in legalisation"

set nets {}
dict for {name _} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend nets $net
  }
}
puts "ECO: [eco_unroute $added $nets] nets routed again"
eco_route patch

# ------------------------------------------------------------------
# Timing on the extracted wires, and repair
# ------------------------------------------------------------------

eco_extract patch
eco_report patch

# The repair may change only the new and rewired gates and their nets,
# and adds hold cells only on those nets: the rest of the level keeps
# what was signed off, whatever its slack against the margins
set region [dict create]
foreach inst $added {
  dict set region [$inst getName] $inst
}
dict for {name inst} $rewired_cells {
  if {![[$inst getMaster] isSequential]} {
    dict set region $name $inst
  }
}
set region_nets [dict create]
set region_pins {}
dict for {name inst} $region {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set region_nets [$net getName] 1
      if {[$iterm isOutputSignal]} {
        lappend region_pins [get_pins $name/[[$iterm getMTerm] getName]]
      }
    }
  }
}

proc eco_region_slack {pins kind corner} {
  set paths [find_timing_paths -through $pins -path_delay $kind -corner $corner]
  if {[llength $paths] == 0} {
    return 1e6
  }
  return [get_property [lindex $paths 0] slack]
}

proc eco_region_report {tag pins} {
  set setup [eco_region_slack $pins max slow]
  set hold [eco_region_slack $pins min fast]
  puts [format "ECO %s: through the patch, setup %.1f ps (slow), hold %.1f ps (fast)" $tag $setup $hold]
  report_checks -through $pins -path_delay max -corner slow -fields {fanout cap slew} \
    > $::env(REPORTS_DIR)/6_eco_${tag}_patch_setup.rpt
  report_checks -through $pins -path_delay min -corner fast -fields {fanout cap slew} \
    > $::env(REPORTS_DIR)/6_eco_${tag}_patch_hold.rpt
  return [list $setup $hold]
}

lassign [eco_region_report patch $region_pins] setup hold
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(HOLD_SLACK_MARGIN)

set held {}
foreach inst [$block getInsts] {
  if {![dict exists $region [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $region_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

set before [eco_masters]
global_route -start_incremental
if {$setup < $setup_margin} {
  if {[llength [info procs eco_setup_repair]]} {
    eco_setup_repair $setup_margin
  } else {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning \
      -skip_buffering -skip_buffer_removal
  }
}
if {$hold < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
}
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

set repaired [eco_changed_since $before]
puts "ECO: repair added or resized [llength $repaired] cells"
if {[llength $repaired] > 0} {
  eco_legalise $repaired
  puts "ECO: [eco_unroute $repaired {}] nets routed again after repair"
  eco_route repair
  eco_extract repair
  eco_report repair
  eco_region_report repair $region_pins
} else {
  global_route -end_incremental
}

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

# The start's fill goes back wherever no new, moved or resized cell now
# stands, so that the rest of the layout keeps its own cells. The gaps
# left over get fill of their own names.
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name] || [dict get $start_places $name] ne [$inst getLocation]
      || [dict get $start_masters $name] ne [[$inst getMaster] getName]} {
    set box [$inst getBBox]
    dict lappend changed [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set kept 0
foreach record $fill {
  lassign $record name master_name x y orient
  set master [$db findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set clear 1
  if {[dict exists $changed $y]} {
    foreach span [dict get $changed $y] {
      lassign $span left right
      if {$left < $x_max && $right > $x} {
        set clear 0
        break
      }
    }
  }
  if {$clear} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr kept
  }
}
puts "ECO: [expr {[llength $fill] - $kept}] fill cells of the start left out where cells changed"
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
global_connect

check_placement -verbose

# ------------------------------------------------------------------
# Result
# ------------------------------------------------------------------

orfs_write_db $results/6_1_fill.odb
set out [open $verdict w]
puts $out pass
close $out
