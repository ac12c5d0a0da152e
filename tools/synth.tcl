# ------------------------------------------------------------------------------
# synth.tcl: gatesyn synthesis of one level
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  error "synth.tcl: $name is not set"
}

set top        [setting SYNTH_TOP]
set name       [setting SYNTH_NAME]
set files      [setting SYNTH_FILES]
set sdc        [setting SYNTH_SDC]
set libs       [setting SYNTH_LIBS]
set out        [setting SYNTH_OUT]
set threads    [setting SYNTH_THREADS 4]
set blackboxes [setting SYNTH_BLACKBOXES none]
set hierarchy  [setting SYNTH_KEEP_HIERARCHY 0]

file mkdir $out
set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The first library sets the units (ps, fF), so the cells go ahead of the macros
foreach lib $libs {
  read_liberty $lib
}

# The layout swaps DFFHQN for SDFH, so flops without a scan twin (DFFHQx4),
# flops with a set or reset and latches are barred. Scan flops and clock gates
# come only from the layout and the RTL. The last two patterns are the
# platform's own list.
set_dont_use {
  DFFHQx4_ASAP7_75t_*
  DFFLQx4_ASAP7_75t_*
  DFFASRHQNx1_ASAP7_75t_*
  DHLx*_ASAP7_75t_*
  DLLx*_ASAP7_75t_*
  SDF*
  ICG*
  *x1p*_ASAP7*
  *xp*_ASAP7*
}

# Flops come from the first flavour listed, as the clock cells do in layout
set flop_flavour [lindex [split [file tail [lindex $libs 0]] _] 2]
if {$flop_flavour ni {RVT LVT SLVT}} {
  error "synth.tcl: no threshold flavour in the first library, [lindex $libs 0]"
}
foreach {flavour suffix} {RVT R LVT L SLVT SL} {
  if {$flavour ne $flop_flavour} {
    set_dont_use [list DFFHQNx*_ASAP7_75t_$suffix DFFLQNx*_ASAP7_75t_$suffix]
  }
}

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------

# Registers keep their names and their polarity, so that the equivalence check
# and the sign-off comparison with the RTL can follow them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ------------------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------------------

set boxes {}
if {$blackboxes ne "none"} {
  foreach module $blackboxes {
    lappend boxes -blackbox $module
  }
}
read_rtl -top $top {*}$boxes {*}$files

# Kept hierarchy only for the size tables of the specification; the flat
# netlist of the layout has the same cells
if {$hierarchy} {
  set_keep_hierarchy -all -across
}

read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the registers' mean clock arrival, so the estimate
# must not credit the clock tree's latency to paths from and to ports
set_layout_estimate -figures {latency 0}

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synthesize -stages $out/stages

# ------------------------------------------------------------------------------
# Netlist and reports
# ------------------------------------------------------------------------------

write_netlist $out/$name.v

report_results                               > $out/results.rpt
report_cell_usage                            > $out/cell_usage.rpt
report_design_area                           > $out/area.rpt
report_checks -path_count 20                 > $out/setup_paths.rpt
report_checks -path_count 100000 -format end > $out/setup_ends.rpt
report_estimate -path_count 4                > $out/estimate.rpt

# Cell counts, with buffers, inverters, ties, registers and macros apart
set counts [dict create cells 0 buffers 0 inverters 0 ties 0 registers 0 macros 0 clock_gates 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  dict incr counts cells
  if {[get_property $cell is_macro]} {
    dict incr counts macros
  } elseif {[string match TIE* $master]} {
    dict incr counts ties
  } elseif {[string match ICG* $master]} {
    dict incr counts clock_gates
  } elseif {[string match DFF* $master]} {
    dict incr counts registers
  } elseif {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[get_property $cell is_inverter]} {
    dict incr counts inverters
  }
}
dict set counts logic_cells [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]

set report [open $out/cell_counts.rpt w]
dict for {key value} $counts {
  puts $report [format "%-12s %8d" $key $value]
}
puts $report [format "%-12s %8.1f" worst_slack [worst_slack -max]]
close $report
