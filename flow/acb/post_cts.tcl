# ------------------------------------------------------------------
# post_cts.tcl: early clocks for the lanes' request registers
# ------------------------------------------------------------------

# The far groups' request pins take a lane's send slots and its in-flight
# bit, and every setup miss of the top starts at these (runs 022 and
# 023). Their own inputs have 94 and 164 ps to spare, so they are clocked
# from the tree ahead of their leaf buffers: the send slots two buffers
# early, the in-flight bits one. Hold repair after this sees the new
# clock.
set block [ord::get_db_block]

proc clock_early {block pattern levels expected} {
  set moved 0
  set skipped [dict create]
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    # Only buffers are skipped: past an inverter the clock's edge would turn
    for {set level 0} {$level < $levels} {incr level} {
      set driver [$net getFirstOutput]
      if {$driver == "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$level == 0} {
      error "early clock: [$inst getName] has no clock buffer on [$net getName]"
    }
    dict incr skipped $level
    $clock_pin disconnect
    $clock_pin connect $net
    incr moved
  }
  if {$moved != $expected} {
    error "early clock: $moved registers match $pattern, $expected expected"
  }
  puts "early clock: $moved registers $pattern, buffers skipped and registers: $skipped"
}

clock_early $block {*u_lane.send_slot*} 2 24
clock_early $block {*u_lane.in_flight*} 1 8

# The command and fabric response registers take ports with a minimum of 0,
# and behind their clock gates they came out 30 ps after the mean arrival at
# the fast corner. That took 1.4 hold cells a bit in the strip under the
# engine (run 027), so their gates are clocked one buffer early.
clock_early $block {u_fabric_response.u_data_gate.u_cell} 1 1
clock_early $block {u_command.u_*_gate.u_cell} 1 2

# The groups' clock pins came out up to 30 ps apart, the west groups'
# early, and the east groups' stalls missed setup at the west groups' kill
# pins by 7 ps through the copy engine (run 023). A group pin more than
# 10 ps ahead of the latest gets a clock buffer of its own.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set groups [get_cells {u_bank_group_0 u_bank_group_1 u_bank_group_2 u_bank_group_3}]
set latest 0.0
foreach group $groups {
  set latest [expr {max($latest, [get_property [get_pins [get_full_name $group]/clk] arrival_max_rise])}]
}
foreach group $groups {
  set name [get_full_name $group]
  set arrival [get_property [get_pins $name/clk] arrival_max_rise]
  if {$latest - $arrival > 10.0} {
    insert_buffer -load_pins [list $name/clk] -buffer_cell BUFx4_ASAP7_75t_R \
      -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
    puts "group clock: $name at [format %.1f $arrival] ps, latest [format %.1f $latest] ps, one buffer added"
  }
}

# Settings of the router's own, where the tool include names them
if {[info exists ::env(FLOW_TOOL_HOOK)]} {
  source $::env(FLOW_TOOL_HOOK)
}

source [file join [file dirname [info script]] .. common post_cts.tcl]
