# ------------------------------------------------------------------
# ir_spread.tcl: top's static drop with partitions' current spread
# ------------------------------------------------------------------

# Reads the top's routed DEF and replaces each partition by tiles, one
# per column of IR_COLUMN um, whose pins are the partition's supply straps
# in that column and whose power is the partition's own power there. The
# top's cells take sign-off's power, the grid is fed at the bump points,
# and the worst drop of each rail is held to IR_LIMIT_PCT.

# The tiles are written as LEF and DEF by a first session and read back by
# a second, since the timer cannot see cells made after the design is read.
set pass $::env(IR_PASS)
foreach lef [split [string trim [exec cat $::env(IR_LEFS)]]] {
  read_lef $lef
}
if {$pass == 2} {
  read_lef $::env(IR_OUT)/tiles.lef
  read_def $::env(IR_OUT)/tiles.def
} else {
  read_def $::env(IR_DEF)
}
foreach map $::env(IR_MAPS) {
  source $map
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set volts $::env(IR_VOLTS)
set column [expr {round($::env(IR_COLUMN) * $dbu)}]

# ------------------------------------------------------------------
# Layer resistances
# ------------------------------------------------------------------

# The platform's wire values are ohms per um of a minimum-width wire and
# ohms per cut. M8 and M9 have none there and take M7's sheet value.
set platform [open $::env(IR_RC)]
set wire_ohms [dict create]
set via_ohms [dict create]
while {[gets $platform line] >= 0} {
  if {[regexp {set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer value]} {
    dict set wire_ohms $layer [expr {$value * 1000.0}]
  } elseif {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer value]} {
    dict set via_ohms $layer [expr {$value * 1000.0}]
  }
}
close $platform
set sheet [dict create]
dict for {name ohms} $wire_ohms {
  set layer [$tech findLayer $name]
  dict set sheet $name [expr {$ohms * double([$layer getWidth]) / $dbu}]
  $layer setResistance [dict get $sheet $name]
}
foreach name {M8 M9} {
  [$tech findLayer $name] setResistance [dict get $sheet M7]
}
dict for {name ohms} $via_ohms {
  [$tech findLayer $name] setResistance $ohms
}
puts "ir spread: sheet ohms $sheet, via ohms $via_ohms"

# ------------------------------------------------------------------
# Partitions into tiles
# ------------------------------------------------------------------

if {$pass == 1} {
  set lef [open $::env(IR_OUT)/tiles.lef w]
  puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
  set placements {}
  set powers [open $::env(IR_OUT)/tiles.power w]
  set partition_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![info exists ::ir_map([$master getName])]} {
      continue
    }
    incr partition_count
    lassign $::ir_map([$master getName]) bin width bins
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set mirrored [expr {[$inst getOrient] in {MY FN}}]

    # Supply shapes of the partition in the top's coordinates
    set shapes [dict create VDD {} VSS {}]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [[$iterm getNet] getName]
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        dict lappend shapes $net [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }

    set index 0
    for {set left $x0} {$left < [$box xMax]} {incr left $column} {
      set right [expr {min($left + $column, [$box xMax])}]
      set name "ir_tile_[$inst getName]_$index"
      puts $lef "MACRO $name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
      puts $lef [format "  SIZE %.4f BY %.4f ;" [expr {double($right - $left) / $dbu}] [expr {double([$box yMax] - $y0) / $dbu}]]
      foreach net {VDD VSS} use {POWER GROUND} {
        puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT"
        set layer_now ""
        foreach shape [dict get $shapes $net] {
          lassign $shape layer sx0 sy0 sx1 sy1
          set cx0 [expr {max($sx0, $left)}]
          set cx1 [expr {min($sx1, $right)}]
          if {$cx0 < $cx1} {
            if {$layer ne $layer_now} {
              puts $lef "      LAYER $layer ;"
              set layer_now $layer
            }
            puts $lef [format "        RECT %.4f %.4f %.4f %.4f ;" [expr {double($cx0 - $left) / $dbu}] \
              [expr {double($sy0 - $y0) / $dbu}] [expr {double($cx1 - $left) / $dbu}] [expr {double($sy1 - $y0) / $dbu}]]
          }
        }
        puts $lef "    END\n  END $net"
      }
      puts $lef "END $name\n"

      # Power of the columns of the partition's own outline under this tile
      set watts 0.0
      set local0 [expr {double($left - $x0) / $dbu}]
      set local1 [expr {double($right - $x0) / $dbu}]
      if {$mirrored} {
        lassign [list [expr {$width - $local1}] [expr {$width - $local0}]] local0 local1
      }
      for {set i 0} {$i < [llength $bins]} {incr i} {
        set centre [expr {($i + 0.5) * $bin}]
        if {$centre >= $local0 && $centre < $local1} {
          set watts [expr {$watts + [lindex $bins $i]}]
        }
      }
      puts $powers "$name\t$watts"
      lappend placements [list $name $left $y0]
      incr index
    }
    odb::dbInst_destroy $inst
  }
  puts $lef "END LIBRARY"
  close $lef
  close $powers
  if {$partition_count == 0} {
    error "ir spread: no partition of the maps is placed in $::env(IR_DEF)"
  }

  # The tiles join the design as placed blocks of the new library
  read_lef $::env(IR_OUT)/tiles.lef
  foreach placement $placements {
    lassign $placement name left bottom
    set placed [odb::dbInst_create $block [[ord::get_db] findMaster $name] $name]
    $placed setLocation $left $bottom
    $placed setPlacementStatus FIRM
  }
  write_def $::env(IR_OUT)/tiles.def
  puts "ir spread: $partition_count partitions as [llength $placements] tiles"
  exit
}

add_global_connection -net VDD -inst_pattern {ir_tile_.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {ir_tile_.*} -pin_pattern {^VSS$} -ground
global_connect
set tile_power [dict create]
set in [open $::env(IR_OUT)/tiles.power]
while {[gets $in line] >= 0} {
  lassign [split $line \t] name watts
  dict set tile_power $name $watts
}
close $in

# ------------------------------------------------------------------
# Power of every instance
# ------------------------------------------------------------------

set top_power [dict create]
set in [open $::env(IR_TOP_POWER)]
gets $in header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
  error "ir spread: unexpected header in $::env(IR_TOP_POWER)"
}
while {[gets $in line] >= 0} {
  set fields [split $line \t]
  dict set top_power [lindex $fields 0] [lindex $fields end]
}
close $in
set total 0.0
set unmatched 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $tile_power $name]} {
    set watts [dict get $tile_power $name]
  } elseif {[dict exists $top_power $name]} {
    set watts [dict get $top_power $name]
  } else {
    incr unmatched
    set watts 0.0
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set total [expr {$total + $watts}]
}
if {$unmatched > 0} {
  error "ir spread: $unmatched instances have no power in $::env(IR_TOP_POWER)"
}
puts [format "ir spread: %d tiles, %.2f mW in all" [dict size $tile_power] [expr {$total * 1e3}]]

# ------------------------------------------------------------------
# Drop of each rail from the bump points
# ------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
set summary [open $::env(IR_OUT)/summary.txt w]
set failed 0
foreach net {VDD VSS} supply [list $volts 0.0] {
  # The solver feeds a net at its ports, so the straps that the layout
  # made ports become plain wires, and each feed point a small port on M9
  set supply_net [$block findNet $net]
  set wire [odb::dbSWire_create $supply_net ROUTED]
  set terms [$supply_net getBTerms]
  foreach term $terms {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  if {[llength $terms] == 0} {
    set terms [list [odb::dbBTerm_create $supply_net ir_feed_$net]]
  }
  set feed [odb::dbBPin_create [lindex $terms 0]]
  set layer [$tech findLayer M9]
  set half [expr {round($dbu * 0.5)}]
  set count 0
  set points [open $::env(IR_OUT)/$net.points]
  while {[gets $points line] >= 0} {
    lassign [split $line ,] x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    odb::dbBox_create $feed $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    incr count
  }
  close $points
  $feed setPlacementStatus FIRM
  if {$count == 0} {
    error "ir spread: no feed points for $net"
  }
  analyze_power_grid -net $net -voltage_file $::env(IR_OUT)/$net.voltage.csv
  set worst 0.0
  set where ""
  set csv [open $::env(IR_OUT)/$net.voltage.csv]
  gets $csv
  while {[gets $csv line] >= 0} {
    lassign [split $line ,] inst term layer x y voltage
    set drop [expr {abs($supply - $voltage)}]
    if {$drop > $worst} {
      set worst $drop
      set where "$inst ($x, $y)"
    }
  }
  close $csv
  set percent [expr {100.0 * $worst / $volts}]
  set verdict [expr {$percent <= $::env(IR_LIMIT_PCT) ? "pass" : "fail"}]
  if {$verdict eq "fail"} {
    set failed 1
  }
  set text [format "IR_SPREAD %s %s drop %.3f%% (%.2f mV) at %s, limit %s%%, %d feed points" \
    $net $verdict $percent [expr {$worst * 1e3}] $where $::env(IR_LIMIT_PCT) $count]
  puts $text
  puts $summary $text
}
close $summary
if {$failed} {
  error "ir spread: drop over the limit"
}
