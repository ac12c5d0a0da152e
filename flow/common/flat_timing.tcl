# ------------------------------------------------------------------
# flat_timing.tcl: flat timing of the top over its partitions
# ------------------------------------------------------------------

set here [file dirname [file normalize [info script]]]

proc fail {text} {
  puts "FLAT FAIL $text"
  exit 1
}

foreach name {FLAT_CORNER FLAT_LIB_LIST FLAT_TOP FLAT_NETLISTS FLAT_TOP_SPEF FLAT_PARTITIONS
              FLAT_MODES FLAT_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}

set corner     $::env(FLAT_CORNER)
set top        $::env(FLAT_TOP)
set out        $::env(FLAT_OUT)
set partitions $::env(FLAT_PARTITIONS)
set modes      $::env(FLAT_MODES)
set clock_name        [expr {[info exists ::env(FLAT_CLOCK)] ? $::env(FLAT_CLOCK) : "clk"}]
set unannotated_limit [expr {[info exists ::env(FLAT_UNANNOTATED_MAX)] ? $::env(FLAT_UNANNOTATED_MAX) : 8}]
set physical_masters  [expr {[info exists ::env(FLAT_PHYSICAL)] ? $::env(FLAT_PHYSICAL) : {TAPCELL* FILLER* DECAP*}}]
file mkdir $out

if {[llength $partitions] % 3 != 0} {
  fail "FLAT_PARTITIONS holds [llength $partitions] words, not triples of instance, module and SPEF"
}
if {[llength $modes] % 2 != 0} {
  fail "FLAT_MODES holds [llength $modes] words, not pairs of mode and constraint file"
}
foreach file [concat $::env(FLAT_LIB_LIST) $::env(FLAT_NETLISTS) $::env(FLAT_TOP_SPEF)] {
  if {![file readable $file]} {
    fail "$file cannot be read"
  }
}
foreach {instance module spef} $partitions {
  if {![file readable $spef]} {
    fail "SPEF $spef of $instance cannot be read"
  }
}
foreach {mode sdc} $modes {
  if {![file readable $sdc]} {
    fail "constraints $sdc of mode $mode cannot be read"
  }
}

# Ports of each partition module by group; the rest fall in "other"
set port_groups {
  acb_bank_group {
    lane_req     {lane_req_*}
    lane_ret     {lane_ret_*}
    sector       {sector_*}
    update       {update_*}
    lane_order   {lane_stall lane_kill}
    event        {event_*}
    crossing_req {far_req_in_* far_req_out_*}
    crossing_ret {far_ret_in_* far_ret_out_*}
  }
  acb_copy_engine {
    sector       {sector_*}
    update       {update_*}
    lane_order   {lane_kill lane_cancel group_*}
    event        {event_*}
    wait_order   {store_* applied_*}
    wake         {wake_*}
    crossing_req {xin_req_* xreq_*}
    crossing_ret {xret_* xout_ret_*}
  }
}

# The largest finite time; the timer gives INF where nothing arrives
set finite 1e20

# ------------------------------------------------------------------
# Libraries of the corner
# ------------------------------------------------------------------

set handle [open $::env(FLAT_LIB_LIST)]
set libraries [read $handle]
close $handle
if {![llength $libraries]} {
  fail "library list $::env(FLAT_LIB_LIST) is empty"
}
foreach library $libraries {
  if {![file readable $library]} {
    fail "Liberty file $library cannot be read"
  }
  read_liberty $library
}

# ------------------------------------------------------------------
# Each mode on a fresh link of the same netlists and parasitics
# ------------------------------------------------------------------

# A second mode in the same link would need a scene of its own, and
# the timers differ on whether a new scene keeps the parasitics, so
# every mode links the design again.
foreach {mode sdc} $modes {
  set name "${mode}_${corner}"

  # Netlists; sta forgets the modules once they are linked
  foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
  }
  link_design $top

  # Every partition instance must be the module of its own netlist
  foreach {instance module spef} $partitions {
    set cell [get_cells -quiet $instance]
    if {$cell eq ""} {
      fail "instance $instance does not exist in $top"
    }
    if {[get_property $cell ref_name] ne $module} {
      fail "instance $instance is a [get_property $cell ref_name], not a $module"
    }
    if {![get_property $cell is_hierarchical]} {
      fail "instance $instance is not linked to a netlist of $module"
    }
  }

  # A leaf without Liberty is a module that no netlist gave; only
  # physical cells may stand without timing
  set unlinked {}
  set physical 0
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
      continue
    }
    set library_cell [get_property $cell liberty_cell]
    if {$library_cell ne "" && $library_cell ne "NULL"} {
      continue
    }
    set master [get_property $cell ref_name]
    set known 0
    foreach pattern $physical_masters {
      if {[string match $pattern $master]} {
        set known 1
      }
    }
    if {$known} {
      incr physical
    } else {
      lappend unlinked "[get_full_name $cell] ($master)"
    }
  }
  puts "FLAT $name physical_cells $physical"
  if {[llength $unlinked]} {
    fail "[llength $unlinked] instances have no timing model, such as [lrange $unlinked 0 4]"
  }

  # Parasitics of the top, then of each partition instance
  read_spef $::env(FLAT_TOP_SPEF)
  foreach {instance module spef} $partitions {
    read_spef -path $instance $spef
  }

  # A driver whose net reaches nothing needs no parasitics: a dangling
  # carry output or an unused macro output. Every other one counts.
  # sta lists the loads of a partly annotated driver below it, further in.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set section ""
  set counts {}
  set listed {none 0 partial 0}
  set missing {}
  foreach line [split $annotation "\n"] {
    if {[string trim $line] eq "" || [regexp {^  +\S+$} $line]} {
      continue
    }
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.?$} [string trim $line] -> count partial]} {
      set section [expr {$partial eq "" ? "none" : "partial"}]
      dict set counts $section $count
      continue
    }
    if {$section eq "" || ![regexp {^ (\S+)$} $line -> text]} {
      fail "report_parasitic_annotation printed a line that this script cannot read: $line"
    }
    dict incr listed $section
    if {[get_pins -quiet $text] ne ""} {
      set net [get_nets -quiet -of_objects [get_pins $text]]
    } elseif {[get_ports -quiet $text] ne ""} {
      set net [get_nets -quiet $text]
    } else {
      fail "report_parasitic_annotation named $text, which is neither a pin nor a port"
    }
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    set reach [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
    set port_net [get_pins -quiet [get_full_name $net]]
    if {$reach > 1 || ($port_net ne "" && [get_property $port_net is_hierarchical])} {
      lappend missing "$section $text"
    }
  }
  foreach section {none partial} {
    if {![dict exists $counts $section]} {
      fail "report_parasitic_annotation gave no count of $section annotated drivers"
    }
    if {[dict get $counts $section] != [dict get $listed $section]} {
      fail "report_parasitic_annotation counted [dict get $counts $section] $section drivers and listed\
            [dict get $listed $section]"
    }
  }
  puts "FLAT $name unannotated_drivers [dict get $counts none]"
  puts "FLAT $name partially_annotated_drivers [dict get $counts partial]"
  puts "FLAT $name unannotated_with_loads [llength $missing]"
  foreach entry [lrange $missing 0 19] {
    puts "FLAT   $entry"
  }
  if {[llength $missing] > $unannotated_limit} {
    fail "[llength $missing] driven nets lack parasitics, over the limit of $unannotated_limit"
  }

  # Boundary pins: the cell pins inside the instance on the net of each
  # port, loads for an input and the driver for an output
  set boundary {}
  foreach {instance module spef} $partitions {
    set groups [expr {[dict exists $port_groups $module] ? [dict get $port_groups $module] : {}}]
    foreach pin [get_pins -of_objects [get_cells $instance]] {
      set port [get_property $pin name]
      set base [regsub {\[\d+\]$} $port ""]
      if {$base eq $clock_name} {
        continue
      }
      set direction [get_property $pin direction]
      set inner [get_nets -quiet [get_full_name $pin]]
      set leaves {}
      if {$inner ne "" && $inner ne "NULL"} {
        foreach leaf [get_pins -quiet -of_objects $inner] {
          if {![get_property $leaf is_hierarchical] && [get_property $leaf direction] eq $direction} {
            lappend leaves $leaf
          }
        }
      }
      set group other
      dict for {label patterns} $groups {
        foreach pattern $patterns {
          if {[string match $pattern $base] && $group eq "other"} {
            set group $label
          }
        }
      }
      dict set boundary $instance $port [list $group $direction $leaves]
    }
  }

  # sta's helper for port budgets keeps the pins of the earlier link,
  # which a new link may hand out again
  if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  set report [open $out/$name.rpt w]
  puts $report "Flat timing of $top, mode $mode, corner $corner"
  puts $report ""
  puts $report "Constraints   $sdc"
  puts $report "Libraries     [llength $libraries] files from $::env(FLAT_LIB_LIST)"
  foreach netlist $::env(FLAT_NETLISTS) {
    puts $report "Netlist       $netlist"
  }
  puts $report "Parasitics    $top: $::env(FLAT_TOP_SPEF)"
  foreach {instance module spef} $partitions {
    puts $report "              $instance: $spef"
  }
  puts $report "Unannotated   [llength $missing] driven nets without parasitics (limit $unannotated_limit)"
  foreach entry [lrange $missing 0 9] {
    puts $report "              $entry"
  }
  puts $report ""

  # sta crashes on a pin's arrival before the first full timing
  # update, so the slacks come first
  set setup_wns [worst_slack -max]
  set setup_tns [total_negative_slack -max]
  set hold_wns  [worst_slack -min]
  set hold_tns  [total_negative_slack -min]
  set clock_period [get_property [get_clocks $clock_name] period]
  foreach value [list $setup_wns $hold_wns] {
    if {![string is double -strict $value] || abs($value) > $finite} {
      fail "mode $mode has no timed path ($value)"
    }
  }
  puts $report "Slack (ps)       WNS          TNS"
  puts $report [format "setup      %10.1f  %11.1f" $setup_wns $setup_tns]
  puts $report [format "hold       %10.1f  %11.1f" $hold_wns $hold_tns]
  puts $report ""
  puts "FLAT $name setup_wns_ps [format %.1f $setup_wns] setup_tns_ps [format %.1f $setup_tns]\
        hold_wns_ps [format %.1f $hold_wns] hold_tns_ps [format %.1f $hold_tns]"

  set design_file [open $out/design_$name.tsv w]
  puts $design_file "mode\tcorner\tclk_period_ps\tsetup_wns_ps\tsetup_tns_ps\thold_wns_ps\thold_tns_ps"
  puts $design_file [join [list $mode $corner $clock_period $setup_wns $setup_tns $hold_wns $hold_tns] "\t"]
  close $design_file

  # Clock arrivals at every register, and the mean of each instance's,
  # midway between early and late, from which the port budgets count
  source $here/measure_clock.tcl
  set latency {}
  dict for {pin entry} $clock_registers {
    lassign $entry owner early late
    dict lappend latency $owner [expr {($early + $late) / 2.0}]
  }
  set mean {}
  foreach owner [concat top [dict keys $boundary]] {
    if {![dict exists $latency $owner]} {
      fail "no register on $clock_name found in $owner"
    }
    set times [dict get $latency $owner]
    dict set mean $owner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  puts "FLAT $name mean_clock_arrival_ps [join [lmap {owner time} $mean {format "%s=%.1f" $owner $time}]]"
  puts $report "Mean clock arrival at the registers of $clock_name (ps)"
  dict for {owner time} $mean {
    puts $report [format "  %-16s %8.1f" $owner $time]
  }
  puts $report ""

  # Each port bit: worst arrival and required at its boundary pins
  set ports_file [open $out/ports_$name.tsv w]
  puts $ports_file [join {mode corner instance module port direction group pins latency_ps clk_period_ps
                          arrival_max_ps required_max_ps slack_max_ps arrival_min_ps required_min_ps slack_min_ps} "\t"]
  foreach {instance module spef} $partitions {
    dict for {port entry} [dict get $boundary $instance] {
      lassign $entry group direction leaves
      set late {arrival {} required {} slack {}}
      set early {arrival {} required {} slack {}}
      foreach leaf $leaves {
        foreach edge {rise fall} {
          set arrival [get_property $leaf arrival_max_$edge]
          set slack [get_property $leaf slack_max_$edge]
          if {abs($arrival) < $finite} {
            dict lappend late arrival $arrival
            if {abs($slack) < $finite} {
              dict lappend late required [expr {$arrival + $slack}]
              dict lappend late slack $slack
            }
          }
          set arrival [get_property $leaf arrival_min_$edge]
          set slack [get_property $leaf slack_min_$edge]
          if {abs($arrival) < $finite} {
            dict lappend early arrival $arrival
            if {abs($slack) < $finite} {
              dict lappend early required [expr {$arrival - $slack}]
              dict lappend early slack $slack
            }
          }
        }
      }
      set row [list $mode $corner $instance $module $port $direction $group [llength $leaves] \
                 [dict get $mean $instance] $clock_period]
      foreach {side key pick} {late arrival max late required min late slack min
                               early arrival min early required max early slack min} {
        set values [dict get [set $side] $key]
        lappend row [expr {[llength $values] ? [tcl::mathfunc::$pick {*}$values] : ""}]
      }
      puts $ports_file [join $row "\t"]
    }
  }
  close $ports_file

  # Worst path across each port group of each instance
  set paths_file [open $out/paths_$name.tsv w]
  puts $paths_file [join {mode corner instance group check slack_ps boundary_ps startpoint endpoint} "\t"]
  puts $report "Worst paths across the partition ports (ps; the boundary is the arrival at the first"
  puts $report "pin inside the instance, or the last one for a path that starts inside, less the"
  puts $report "instance's mean clock arrival)"
  puts $report ""
  puts $report [format "%-16s %-13s %-5s %9s %9s  %s" instance group check slack boundary "startpoint -> endpoint"]
  set inconsistent {}
  foreach {instance module spef} $partitions {
    set pins_by_group {}
    dict for {port entry} [dict get $boundary $instance] {
      dict lappend pins_by_group [lindex $entry 0] "$instance/$port"
    }
    foreach group [lsort [dict keys $pins_by_group]] {
      set through [get_pins [dict get $pins_by_group $group]]
      foreach {check delay} {setup max hold min} {
        set worst ""
        foreach end [find_timing_paths -through $through -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
          if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
            set worst $end
          }
        }
        if {$worst eq ""} {
          puts $report [format "%-16s %-13s %-5s %9s" $instance $group $check "none"]
          puts $paths_file [join [list $mode $corner $instance $group $check "" "" "" ""] "\t"]
          continue
        }

        # The crossing is the first pin inside on a path that enters, or
        # the last one before it leaves on a path that starts inside
        set start [get_full_name [get_property $worst startpoint]]
        set starts_inside [expr {[string first "$instance/" $start] == 0}]
        set crossing ""
        set crossing_pin ""
        foreach point [get_property $worst points] {
          set inside [expr {[string first "$instance/" [get_full_name [get_property $point pin]]] == 0}]
          if {$starts_inside && !$inside} {
            break
          }
          if {$inside} {
            set crossing [get_property $point arrival]
            set crossing_pin [get_property $point pin]
            if {!$starts_inside} {
              break
            }
          }
        }
        set relative [expr {$crossing eq "" ? "" : $crossing - [dict get $mean $instance]}]
        set slack [get_property $worst slack]
        set stop [get_full_name [get_property $worst endpoint]]

        # The port table takes required times from pin slacks, which can
        # never exceed the slack of a path through the pin. A pin's slack
        # updates the search, so the path is not read after it.
        if {$crossing_pin ne ""} {
          set pin_slack [get_property $crossing_pin slack_$delay]
          if {$pin_slack > $slack + 1.0} {
            lappend inconsistent [format "%s %s %s: pin %s %.1f, path %.1f" $instance $group $check \
                                    [get_full_name $crossing_pin] $pin_slack $slack]
          }
        }
        puts $report [format "%-16s %-13s %-5s %9.1f %9s  %s -> %s" $instance $group $check $slack \
                        [expr {$relative eq "" ? "-" : [format %.1f $relative]}] $start $stop]
        puts $paths_file [join [list $mode $corner $instance $group $check $slack $relative $start $stop] "\t"]
      }
    }
  }
  close $paths_file
  if {[llength $inconsistent]} {
    puts $report ""
    puts $report "Pin slacks above the slack of a path through the pin, so the port table is void:"
    foreach entry $inconsistent {
      puts $report "  $entry"
    }
  }
  close $report
  if {[llength $inconsistent]} {
    fail "$name: [llength $inconsistent] pin slacks exceed the slack of a path through the pin, such as\
          [lindex $inconsistent 0]; the required times of the port table cannot be trusted"
  }
}

puts "FLAT done $corner"
