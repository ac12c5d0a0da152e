# ------------------------------------------------------------------
# scan_stitch.tcl: scan chains stitched by location
# ------------------------------------------------------------------

# Own chains of each level and the clock port of each. Every other
# scan_in bit must pass straight through to a partition's chain.
set ::scan_own_chains {
  acb_bank_group  {0 clk 1 clk}
  acb_copy_engine {0 clk 1 clk}
  acb             {10 clk 11 cfg_clk}
}

set ::scan_block [ord::get_db_block]
set ::scan_dbu [$::scan_block getDbUnitsPerMicron]
set design [$::scan_block getName]
if {![dict exists $::scan_own_chains $design]} {
  error "scan: no chains are defined for $design"
}

# ------------------------------------------------------------------
# Netlist walks
# ------------------------------------------------------------------

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc scan_cell_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return block
  }
  switch -regexp -- $master {
    {^(INV|CKINV)} { return inverter }
    {^(BUF|HB)}    { return buffer }
    {^ICG}         { return gate }
    {^TIE}         { return tie }
  }
  return logic
}

# Port that drives a net through buffers, inverters and clock gates,
# with the number of inversions, or an empty list
proc scan_root {net} {
  set inversions 0
  for {set step 0} {$step < 100} {incr step} {
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    switch [scan_cell_kind $inst] {
      inverter {
        incr inversions
        set net [[$inst findITerm A] getNet]
      }
      buffer {
        set net [[$inst findITerm A] getNet]
      }
      gate {
        set net [[$inst findITerm CLK] getNet]
      }
      default {
        return {}
      }
    }
  }
  return {}
}

# Partition pin reached from a port through buffers and inverters, as
# {instance pin inversions}, forward from an input and back from an output
proc scan_partition_pin {bterm} {
  set net [$bterm getNet]
  set inversions 0
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  for {set step 0} {$step < 100} {incr step} {
    if {$net eq "NULL"} {
      return {}
    }
    if {$forward} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1} {
        return {}
      }
      set iterm [lindex $loads 0]
    } else {
      set iterm [scan_driver $net]
      if {$iterm eq ""} {
        return {}
      }
    }
    set inst [$iterm getInst]
    switch [scan_cell_kind $inst] {
      block {
        return [list $inst [[$iterm getMTerm] getName] $inversions]
      }
      inverter {
        incr inversions
      }
      buffer {}
      default {
        return {}
      }
    }
    set net [[$inst findITerm [expr {$forward ? "Y" : "A"}]] getNet]
  }
  return {}
}

# Net of a port, created if the port has none
proc scan_port_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::scan_block [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

# The RTL ties each scan_out low. Its tie cell and the buffers behind it
# are removed as far as they drive nothing else.
proc scan_free_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  set cells {}
  set driver [scan_driver $net]
  while {$driver ne ""} {
    set inst [$driver getInst]
    lappend cells $inst
    switch [scan_cell_kind $inst] {
      tie {
        break
      }
      buffer - inverter {
        set driver [scan_driver [[$inst findITerm A] getNet]]
      }
      default {
        error "scan: [$bterm getName] is driven by [$inst getName] ([[$inst getMaster] getName]), not a constant"
      }
    }
  }
  if {[llength $cells] == 0 || [scan_cell_kind [lindex $cells end]] ne "tie"} {
    error "scan: [$bterm getName] has no constant driver to replace"
  }
  $bterm disconnect
  foreach inst $cells {
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
      break
    }
    set input_net NULL
    if {[scan_cell_kind $inst] ne "tie"} {
      set input_net [[$inst findITerm A] getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# ------------------------------------------------------------------
# Flops and their clocks
# ------------------------------------------------------------------

set scan_enable [$::scan_block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: no scan_en port"
}
set clock_of_net [dict create]
set flops_by_clock [dict create]
set flops {}
foreach inst [$::scan_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set enable [scan_root [[$inst findITerm SE] getNet]]
  if {$enable ne {scan_en 0}} {
    error "scan: SE of $name does not come from scan_en"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan: $name has no clock"
  }
  set net_name [$clock_net getName]
  if {![dict exists $clock_of_net $net_name]} {
    dict set clock_of_net $net_name [scan_root $clock_net]
  }
  set root [dict get $clock_of_net $net_name]
  if {[llength $root] == 0} {
    error "scan: no clock port found for $name (clock net $net_name)"
  }
  lassign $root clock inversions
  if {$inversions % 2 != 0} {
    error "scan: $name takes the falling edge of $clock"
  }
  dict lappend flops_by_clock $clock $inst
  lappend flops $inst
}
if {[llength $flops] == 0} {
  error "scan: no scan flops in $design"
}

# ------------------------------------------------------------------
# First global placement
# ------------------------------------------------------------------

# The flow skips its placement without pins when every pin is placed,
# so the chains are ordered on a placement of their own
set unplaced 0
foreach inst $flops {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}
foreach inst $flops {
  if {![$inst isPlaced]} {
    error "scan: [$inst getName] is still unplaced"
  }
}

# ------------------------------------------------------------------
# Ports and chains
# ------------------------------------------------------------------

set chain_count 0
foreach bterm [$::scan_block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    set chain_count [expr {max($chain_count, $index + 1)}]
  }
}
set own [dict get $::scan_own_chains $design]
foreach chain [dict keys $own] {
  if {$chain >= $chain_count} {
    error "scan: chain $chain has no scan_in port"
  }
}

set chains [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$::scan_block findBTerm "scan_in\[$chain\]"]
  set scan_out [$::scan_block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan: chain $chain lacks scan_in\[$chain\] or scan_out\[$chain\]"
  }
  dict set chains $chain scan_in $scan_in
  dict set chains $chain scan_out $scan_out
  if {[dict exists $own $chain]} {
    continue
  }

  # A partition's chain, checked and reported but left as it is
  set entry [scan_partition_pin $scan_in]
  set exit [scan_partition_pin $scan_out]
  if {[llength $entry] == 0 || [llength $exit] == 0} {
    error "scan: chain $chain does not run straight through a partition"
  }
  lassign $entry entry_inst entry_pin entry_inversions
  lassign $exit exit_inst exit_pin exit_inversions
  if {![regexp {^scan_in\[([0-9]+)\]$} $entry_pin -> part_chain]
      || $entry_inst ne $exit_inst || $exit_pin ne "scan_out\[$part_chain\]"} {
    error "scan: chain $chain enters [$entry_inst getName]/$entry_pin and leaves [$exit_inst getName]/$exit_pin"
  }
  set root [scan_root [[$entry_inst findITerm clk] getNet]]
  if {[llength $root] == 0 || [lindex $root 1] % 2 != 0} {
    error "scan: clock of [$entry_inst getName] not found"
  }
  dict set chains $chain clock [lindex $root 0]
  dict set chains $chain flops {}
  dict set chains $chain inversions [expr {$entry_inversions + $exit_inversions}]
  dict set chains $chain through "[$entry_inst getName]/$part_chain"
  dict set chains $chain partition [[$entry_inst getMaster] getName]
}

# ------------------------------------------------------------------
# Flops of each clock split among its chains
# ------------------------------------------------------------------

set die [$::scan_block getDieArea]

# Die edge nearest a port
proc scan_edge_of {bterm die} {
  lassign [scan_centre $bterm] x y
  set gaps [list S [expr {$y - [$die yMin]}] N [expr {[$die yMax] - $y}] \
                 W [expr {$x - [$die xMin]}] E [expr {[$die xMax] - $x}]]
  set edge S
  foreach {side gap} $gaps {
    if {$gap < [dict get $gaps $edge]} {
      set edge $side
    }
  }
  return $edge
}

proc scan_centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Distance along an edge and away from it, in um
proc scan_along {edge object die} {
  lassign [scan_centre $object] x y
  switch $edge {
    S { set point [list $x [expr {$y - [$die yMin]}]] }
    N { set point [list $x [expr {[$die yMax] - $y}]] }
    W { set point [list $y [expr {$x - [$die xMin]}]] }
    E { set point [list $y [expr {[$die xMax] - $x}]] }
  }
  lmap value $point {expr {$value / $::scan_dbu}}
}

# Equal shares of a clock's flops for its chains, cut along the pin edge
# (index 1) or by depth (index 2) and given out in the order of the pins,
# with the summed distance from each pin to its share's nearest flop
proc scan_shares {points pins index} {
  set points [lsort -real -index $index $points]
  set pins [lsort -real -index $index $pins]
  set count [llength $pins]
  set total [llength $points]
  set cost 0.0
  set shares {}
  for {set part 0} {$part < $count} {incr part} {
    set share [lrange $points [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
    lassign [lindex $pins $part] chain pin_along pin_depth
    set nearest 1e30
    foreach point $share {
      set nearest [expr {min($nearest, abs([lindex $point 1] - $pin_along) + abs([lindex $point 2] - $pin_depth))}]
    }
    set cost [expr {$cost + $nearest}]
    lappend shares $chain $share
  }
  list $cost $shares
}

dict for {clock members} $flops_by_clock {
  set takers {}
  dict for {chain chain_clock} $own {
    if {$chain_clock eq $clock} {
      lappend takers $chain
    }
  }
  if {[llength $takers] == 0} {
    error "scan: [llength $members] flops on $clock, which no chain takes, such as [[lindex $members 0] getName]"
  }

  set edge [scan_edge_of [dict get $chains [lindex $takers 0] scan_in] $die]
  set points {}
  foreach inst $members {
    lappend points [list $inst {*}[scan_along $edge $inst $die]]
  }
  set pins {}
  foreach chain $takers {
    lappend pins [list $chain {*}[scan_along $edge [dict get $chains $chain scan_in] $die]]
  }
  lassign [scan_shares $points $pins 1] along_cost along_shares
  lassign [scan_shares $points $pins 2] depth_cost depth_shares
  set shares $along_shares
  if {$depth_cost < $along_cost} {
    set shares $depth_shares
  }
  foreach {chain share} $shares {
    dict set chains $chain points $share
    dict set chains $chain edge $edge
    dict set chains $chain clock $clock
  }
}
dict for {chain clock} $own {
  if {![dict exists $chains $chain points] || [llength [dict get $chains $chain points]] == 0} {
    error "scan: chain $chain has no flops on $clock"
  }
}

# ------------------------------------------------------------------
# Order of each chain
# ------------------------------------------------------------------

# Strips cut to equal counts along the first coordinate and walked in
# turn along the second, rising first if asked. The count is chosen for
# the shortest walk and then made odd or even as asked.
proc scan_snake {points upward rising parity} {
  set count [llength $points]
  if {$count == 0} {
    return {}
  }
  set along [lsort -real -index 1 $points]
  set width [expr {[lindex $along end 1] - [lindex $along 0 1]}]
  set depths [lsort -real -index 2 $points]
  set depth [expr {max([lindex $depths end 2] - [lindex $depths 0 2], 1.0)}]
  set strips [expr {max(1, round(sqrt($count * $width / (3.0 * $depth))))}]
  if {$strips % 2 != $parity} {
    incr strips
  }
  set strips [expr {min($strips, $count)}]
  if {!$upward} {
    set along [lreverse $along]
  }
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    set cells [lsort -real -index 2 [lrange $along $first $last]]
    if {($strip % 2 == 0) != $rising} {
      set cells [lreverse $cells]
    }
    lappend order {*}$cells
  }
  return $order
}

# Out through the half nearer the pin in the second coordinate and back
# through the other half, so that both ends lie near the pin
proc scan_u_snake {points pin} {
  lassign $pin pin_first pin_second
  set by_second [lsort -real -index 2 $points]
  set low [expr {abs($pin_second - [lindex $by_second 0 2]) <= abs($pin_second - [lindex $by_second end 2])}]
  if {!$low} {
    set by_second [lreverse $by_second]
  }
  set half [expr {([llength $by_second] + 1) / 2}]
  set near [lrange $by_second 0 [expr {$half - 1}]]
  set far [lrange $by_second $half end]
  set by_first [lsort -real -index 1 $points]
  set upward [expr {abs($pin_first - [lindex $by_first 0 1]) <= abs($pin_first - [lindex $by_first end 1])}]
  concat [scan_snake $near $upward $low 1] [scan_snake $far [expr {!$upward}] $low 0]
}

# Nearest points of each point, found in rings of grid cells
proc scan_neighbours {xs ys count} {
  set cell 5.0
  for {set index 0} {$index < [llength $xs]} {incr index} {
    lappend grid([expr {int(floor([lindex $xs $index] / $cell))}],[expr {int(floor([lindex $ys $index] / $cell))}]) $index
  }
  set neighbours {}
  for {set index 0} {$index < [llength $xs]} {incr index} {
    set x [lindex $xs $index]
    set y [lindex $ys $index]
    set column [expr {int(floor($x / $cell))}]
    set row [expr {int(floor($y / $cell))}]
    set found {}
    for {set ring 0} {[llength $found] <= $count && $ring < 1000} {incr ring} {
      for {set dx -$ring} {$dx <= $ring} {incr dx} {
        for {set dy -$ring} {$dy <= $ring} {incr dy} {
          if {max(abs($dx), abs($dy)) != $ring || ![info exists grid([expr {$column + $dx}],[expr {$row + $dy}])]} {
            continue
          }
          foreach other $grid([expr {$column + $dx}],[expr {$row + $dy}]) {
            if {$other != $index} {
              lappend found [list $other [expr {abs([lindex $xs $other] - $x) + abs([lindex $ys $other] - $y)}]]
            }
          }
        }
      }
    }
    set nearest {}
    foreach pair [lrange [lsort -real -index 1 $found] 0 [expr {$count - 1}]] {
      lappend nearest [lindex $pair 0]
    }
    lappend neighbours $nearest
  }
  return $neighbours
}

# 2-opt exchanges between near neighbours on a path whose two ends, the
# pins, stay where they are
proc scan_two_opt {xs ys} {
  set count [llength $xs]
  set neighbours [scan_neighbours $xs $ys 8]
  set order {}
  for {set index 0} {$index < $count} {incr index} {
    lappend order $index
  }
  set position $order
  set improved 1
  while {$improved} {
    set improved 0
    for {set a 0} {$a < $count} {incr a} {
      foreach c [lindex $neighbours $a] {
        set i [lindex $position $a]
        set j [lindex $position $c]
        if {$i < $j && $j < $count - 1} {
          # (a, next a) and (c, next c) become (a, c) and (next a, next c)
          set first [expr {$i + 1}]
          set last $j
          set p [lindex $order $first]
          set q [lindex $order [expr {$j + 1}]]
          set old [expr {[scan_step $xs $ys $a $p] + [scan_step $xs $ys $c $q]}]
          set new [expr {[scan_step $xs $ys $a $c] + [scan_step $xs $ys $p $q]}]
        } elseif {$j < $i && $j > 0} {
          # (previous c, c) and (previous a, a) become (previous c, previous a) and (c, a)
          set first $j
          set last [expr {$i - 1}]
          set p [lindex $order [expr {$j - 1}]]
          set q [lindex $order $last]
          set old [expr {[scan_step $xs $ys $p $c] + [scan_step $xs $ys $q $a]}]
          set new [expr {[scan_step $xs $ys $p $q] + [scan_step $xs $ys $c $a]}]
        } else {
          continue
        }
        if {$new < $old - 1e-6} {
          set order [lreplace $order $first $last {*}[lreverse [lrange $order $first $last]]]
          for {set k $first} {$k <= $last} {incr k} {
            lset position [lindex $order $k] $k
          }
          set improved 1
        }
      }
    }
  }
  return $order
}

proc scan_step {xs ys from to} {
  expr {abs([lindex $xs $from] - [lindex $xs $to]) + abs([lindex $ys $from] - [lindex $ys $to])}
}

# A U-shaped snake starts the chain beside scan_in and ends it near
# scan_out, and 2-opt exchanges among near neighbours then shorten it,
# above all at the top, whose flops lie in a strip and channels where no
# snake fits. The U is tried both ways, its halves cut by depth and cut
# along the pin edge, and the one whose longer pin step is shorter is kept,
# because those two wires carry the scan ports' delay budgets. Nearest
# neighbour was not used because it strands its last flops far from
# scan_out.
proc scan_order {points pin_in pin_out} {
  set best {}
  foreach swap {0 1} {
    set cells $points
    set first $pin_in
    set last $pin_out
    if {$swap} {
      set cells [lmap point $points {list [lindex $point 0] [lindex $point 2] [lindex $point 1]}]
      set first [lreverse $pin_in]
      set last [lreverse $pin_out]
    }
    set path [concat [list [list scan_in {*}$first]] [scan_u_snake $cells $first] [list [list scan_out {*}$last]]]
    set xs [lmap point $path {lindex $point 1}]
    set ys [lmap point $path {lindex $point 2}]
    set order [scan_two_opt $xs $ys]
    set wire 0.0
    for {set index 1} {$index < [llength $order]} {incr index} {
      set wire [expr {$wire + [scan_step $xs $ys [lindex $order [expr {$index - 1}]] [lindex $order $index]]}]
    }
    set pin_step [expr {max([scan_step $xs $ys 0 [lindex $order 1]], [scan_step $xs $ys [lindex $order end-1] [lindex $order end]])}]
    if {[llength $best] == 0 || $pin_step < [lindex $best 0]
        || ($pin_step == [lindex $best 0] && $wire < [lindex $best 1])} {
      set best [list $pin_step $wire [lmap index [lrange $order 1 end-1] {lindex $path $index 0}]]
    }
  }
  return [lindex $best 2]
}

# A chain must not end on a synchroniser's first stage, nor on a flop
# whose output is already a port
proc scan_may_end {inst} {
  set net [[$inst findITerm QN] getNet]
  expr {![string match *stage1* [$inst getName]] && ($net eq "NULL" || [llength [$net getBTerms]] == 0)}
}

dict for {chain fields} $chains {
  if {![dict exists $fields points]} {
    continue
  }
  set edge [dict get $fields edge]
  set order [scan_order [dict get $fields points] [scan_along $edge [dict get $fields scan_in] $die] \
    [scan_along $edge [dict get $fields scan_out] $die]]
  set last [expr {[llength $order] - 1}]
  while {$last >= 0 && ![scan_may_end [lindex $order $last]]} {
    incr last -1
  }
  if {$last < 0} {
    error "scan: chain $chain has no flop it may end on"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  dict set chains $chain flops $order

  # SDFH has only QN, so every flop inverts the chain
  dict set chains $chain inversions [llength $order]
  dict set chains $chain through -
  dict set chains $chain partition -
}

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------

# Each chain takes the flops of one clock, so no chain needs a lockup latch
dict for {chain fields} $chains {
  if {[dict get $fields through] ne "-"} {
    continue
  }
  set previous [scan_port_net [dict get $fields scan_in]]
  set position 0
  foreach inst [dict get $fields flops] {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $::scan_block "scan_link_${chain}_$position"]
      $output connect $previous
    }
    incr position
  }
  set scan_out [dict get $fields scan_out]
  scan_free_port $scan_out
  $scan_out connect $previous
}

# ------------------------------------------------------------------
# Chain report
# ------------------------------------------------------------------

# Wire of a chain as the sum of steps between pins and flops, in um
proc scan_wire {fields} {
  set objects [concat [list [dict get $fields scan_in]] [dict get $fields flops] [list [dict get $fields scan_out]]]
  set steps {}
  lassign [scan_centre [lindex $objects 0]] x0 y0
  foreach object [lrange $objects 1 end] {
    lassign [scan_centre $object] x1 y1
    lappend steps [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $::scan_dbu}]
    set x0 $x1
    set y0 $y1
  }
  list [tcl::mathop::+ {*}$steps] [tcl::mathfunc::max {*}$steps] [lindex $steps 0] [lindex $steps end]
}

if {[info exists ::env(FLOW_SCAN_REPORT)] && $::env(FLOW_SCAN_REPORT) ne ""} {
  set report_file $::env(FLOW_SCAN_REPORT)
} else {
  set report_file $::env(RESULTS_DIR)/scan_chains.rpt
}
set report [open $report_file w]
puts $report "# Scan chains of $design, stitched after the first global placement"
puts $report [format "%-6s %-13s %-13s %-8s %7s %10s  %-18s %s" chain scan_in scan_out clock length inversions through partition]
dict for {chain fields} $chains {
  set length [llength [dict get $fields flops]]
  puts $report [format "%-6s %-13s %-13s %-8s %7d %10d  %-18s %s" $chain \
    [[dict get $fields scan_in] getName] [[dict get $fields scan_out] getName] \
    [dict get $fields clock] $length [dict get $fields inversions] [dict get $fields through] \
    [dict get $fields partition]]
  if {[dict get $fields through] eq "-"} {
    lassign [scan_wire $fields] wire longest first last
    puts [format "scan: chain %d on %s, %d flops, %.0f um of wire, steps of %.1f um from scan_in, %.1f um to scan_out and %.1f um at most" \
      $chain [dict get $fields clock] $length $wire $first $last $longest]
  } else {
    puts "scan: chain $chain through [dict get $fields through]"
  }
}
dict for {chain fields} $chains {
  puts $report ""
  puts $report "chain $chain"
  if {[dict get $fields through] ne "-"} {
    puts $report [lindex [split [dict get $fields through] /] 0]
  }
  foreach inst [dict get $fields flops] {
    puts $report [$inst getName]
  }
}
close $report
puts "scan: $chain_count chains reported in $report_file"
