# ------------------------------------------------------------------
# post_cts.tcl: bank SRAMs on the register tree, then the repair
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A leaf buffer qualifies when only buffers lie between it and the clock
# port. Leaves behind a clock gate would gate the SRAM.
proc sram_clock_ungated {inst port} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
}

set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]] && [sram_clock_ungated $inst $::sram_clock_net]} {
    lappend leaves $inst
  }
}
if {[llength $leaves] == 0} {
  error "sram clock: the tree has no ungated leaf buffers"
}

# Each SRAM gets a copy of its nearest ungated leaf buffer, fed from that leaf's
# input net, so that it is clocked with the registers around it
set index 0
foreach pin $::sram_clock_pins {
  set sram [$pin getInst]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }

  set feed [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "sram clock: %s from %s, %.1f um away" [$sram getName] [$nearest getName] \
    [expr {double($best) / $dbu}]]
  incr index
}

source $::env(DESIGN_DIR)/../common/post_cts.tcl
