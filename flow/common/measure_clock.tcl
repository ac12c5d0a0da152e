# ------------------------------------------------------------------
# measure_clock.tcl: clock arrival at partition ports and registers
# ------------------------------------------------------------------

set clock_name      [expr {[info exists ::env(FLAT_CLOCK)] ? $::env(FLAT_CLOCK) : "clk"}]
set clock_instances {}
foreach {instance module spef} $::env(FLAT_PARTITIONS) {
  lappend clock_instances $instance
}
set clock_mode [expr {[info exists mode] ? $mode : "session"}]
set clock_file $::env(FLAT_OUT)/clocks_${clock_mode}_$::env(FLAT_CORNER).tsv

if {[get_clocks -quiet $clock_name] eq ""} {
  error "measure_clock: no clock $clock_name"
}

proc clock_owner {name instances} {
  foreach instance $instances {
    if {[string first "$instance/" $name] == 0} {
      return $instance
    }
  }
  return top
}

proc clock_times {pin} {
  list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}

# The timer needs a full update before a pin's arrival can be read
worst_slack -max
worst_slack -min

set dump [open $clock_file.part w]
puts $dump [join {kind owner pin early_ps late_ps} "\t"]

# Registers of the clock, without memories and clock gates
set clock_registers {}
foreach pin [all_registers -rise_clock [get_clocks $clock_name] -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_memory] || [get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
    continue
  }
  lassign [clock_times $pin] early late
  if {abs($early) > 1e20 || abs($late) > 1e20} {
    continue
  }
  set owner [clock_owner [get_full_name $pin] $clock_instances]
  dict set clock_registers [get_full_name $pin] [list $owner $early $late]
  puts $dump [join [list register $owner [get_full_name $pin] $early $late] "\t"]
}

foreach instance $clock_instances {

  # Clock port: the first clock pins inside the instance
  set inner [get_nets -quiet $instance/$clock_name]
  set found 0
  if {$inner ne ""} {
    foreach leaf [get_pins -quiet -of_objects $inner] {
      if {[get_property $leaf is_hierarchical] || [get_property $leaf direction] ne "input"} {
        continue
      }
      lassign [clock_times $leaf] early late
      puts $dump [join [list port_clock $instance [get_full_name $leaf] $early $late] "\t"]
      incr found
    }
  }
  if {!$found} {
    error "measure_clock: no clock pin inside $instance on $instance/$clock_name"
  }

  # Top registers that launch into the instance or capture from it
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects [get_cells $instance]] {
    if {[get_property $pin name] eq $clock_name} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    }
  }
  set talkers {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    set register [get_full_name $pin]
    if {[dict exists $clock_registers $register] && [lindex [dict get $clock_registers $register] 0] eq "top"} {
      dict set talkers $register in
    }
  }
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    if {[get_property $pin is_hierarchical] || [get_ports -quiet [get_full_name $pin]] ne ""} {
      continue
    }
    foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin]] {
      set register [get_full_name $clock_pin]
      if {[dict exists $clock_registers $register] && [lindex [dict get $clock_registers $register] 0] eq "top"} {
        dict set talkers $register [expr {[dict exists $talkers $register] ? "both" : "out"}]
      }
    }
  }
  dict for {register side} $talkers {
    lassign [dict get $clock_registers $register] owner early late
    puts $dump [join [list talker_$side $instance $register $early $late] "\t"]
  }
  puts "MEASURE $instance clock_port_pins $found top_registers [dict size $talkers]"
}

close $dump
file rename -force $clock_file.part $clock_file
