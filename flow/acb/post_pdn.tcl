# ------------------------------------------------------------------
# post_pdn.tcl: one M6 strap of each net in the strip
# ------------------------------------------------------------------

# The strip under the partitions carries the lanes' wires along the die on
# M2, M4 and M6, and its global route stayed over capacity at gcells that
# an M6 strap crosses, most in its upper half, where the partitions' pin
# nets turn (run 026). The strip keeps the lowest M6 strap of each net
# (VSS at 1.008 um, VDD at 3.168 um), and the four above them go with their
# vias and with the boxes of the supply pins that pdngen put at their ends
# on the die edge. Every M5 strap of the strip runs its full height and crosses both
# kept straps, and those cross every M7 strap, so each row's rails still
# reach the M7 straps through the M5 straps.

source [file join [file dirname [info script]] .. common plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_top [expr {round([lindex $::plan(bank_group_0) 1] * $dbu)}]
set half_width [expr {round([dict get $::plan(m6_strap) width] * $dbu / 2.0)}]

proc post_pdn_in_strip {box strip_top half_width} {
  return [expr {[$box yMax] <= $strip_top + $half_width}]
}

proc post_pdn_centre {box} {
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The strap centres of each net in the strip, lowest first
set drop {}
foreach net_name {VDD VSS} {
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"
          && [post_pdn_in_strip $box $strip_top $half_width]} {
        lappend centres [post_pdn_centre $box]
      }
    }
  }
  set centres [lsort -integer -unique $centres]
  if {[llength $centres] < 2} {
    error "post_pdn: $net_name has [llength $centres] M6 straps in the strip, expected two or more"
  }
  puts "post_pdn: $net_name keeps its M6 strap at [expr {[lindex $centres 0] / double($dbu)}] um"
  foreach centre [lrange $centres 1 end] {
    lappend drop $net_name $centre
  }
}

proc post_pdn_via_touches_m6 {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  if {$via eq "NULL"} {
    return 0
  }
  return [expr {[[$via getBottomLayer] getName] eq "M6" || [[$via getTopLayer] getName] eq "M6"}]
}

set removed_straps 0
set removed_vias 0
set removed_pins 0
foreach {net_name centre} $drop {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {abs([post_pdn_centre $box] - $centre) > $half_width
          || ![post_pdn_in_strip $box $strip_top $half_width]} {
        continue
      }
      if {[$box isVia]} {
        if {[post_pdn_via_touches_m6 $box]} {
          odb::dbSBox_destroy $box
          incr removed_vias
        }
      } elseif {[[$box getTechLayer] getName] eq "M6"} {
        odb::dbSBox_destroy $box
        incr removed_straps
      }
    }
  }
  # A supply pin holds the ends of many straps, so the pin is written
  # again without the boxes of this strap's ends
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set kept {}
      set dropped 0
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M6" && abs([post_pdn_centre $box] - $centre) <= $half_width} {
          incr dropped
        } else {
          lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      if {$dropped == 0} {
        continue
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      if {[llength $kept] > 0} {
        set new_pin [odb::dbBPin_create $bterm]
        foreach box $kept {
          odb::dbBox_create $new_pin {*}$box
        }
        $new_pin setPlacementStatus $status
      }
      incr removed_pins $dropped
    }
  }
  puts "post_pdn: $net_name strap at [expr {$centre / double($dbu)}] um taken out of the strip"
}
puts "post_pdn: $removed_straps M6 strap pieces, $removed_vias vias and $removed_pins supply pin boxes taken out of the strip"

