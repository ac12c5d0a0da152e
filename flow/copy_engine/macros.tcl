# ------------------------------------------------------------------
# macros.tcl: SRAM between the group bands, tag files at the north end
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set grid 0.048

proc macros_of {block master_name count} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] == $master_name} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] != $count} {
    error "macros: expected $count of $master_name, found [llength $names]"
  }
  return [lsort -dictionary $names]
}

proc on_grid {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Group bands from the side-edge pins. Every macro blocks M1 to M4, so
# none may stand where the crossing lanes run.
set die_middle [expr {double([[$block getDieArea] yMax]) / $dbu / 2.0}]
set band_top 0.0
set band_bottom 1e9
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {![regexp {^(sector|update|group|xreq|xret|xin_req|xout_ret)_} [$bterm getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set y [expr {double([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$y < $die_middle} {
    set band_top [expr {max($band_top, $y)}]
  } else {
    set band_bottom [expr {min($band_bottom, $y)}]
  }
}
puts "macros: gap between group bands from $band_top to $band_bottom"

# Descriptor SRAM: in the middle of the gap, so that the vertical wiring
# of each side edge passes it in a corridor of its own.
set descriptor [macros_of $block fakeram7_64x256 1]
set master [[$block findInst $descriptor] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set x [on_grid [expr {($core_x0 + $core_x1 - $width) / 2.0}] $grid]
set y [on_grid [expr {($band_top + $band_bottom - $height) / 2.0}] $grid]
place_macro -macro_name $descriptor -location [list $x $y] -orientation R0
puts "macros: descriptor SRAM at $x $y"

# Tag files: a pair at the north end, in the middle of the width, both
# facing east. In the upper write band they crowded the write pins of group
# 1 and, once the scan chains were stitched, left the engine with 161
# routing faults; at the north end it routes clean, and the record read
# keeps 51 ps (run 015).
set tags [macros_of $block fakeregfile_128x64 2]
set master [[$block findInst [lindex $tags 0]] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set column 8.000
set core_y1 [expr {double([$core yMax]) / $dbu}]
set pair [expr {2.0 * $width + $column}]
set x_left [on_grid [expr {($core_x0 + $core_x1 - $pair) / 2.0}] $grid]
set x_right [on_grid [expr {$x_left + $width + $column}] $grid]
set y [on_grid [expr {$core_y1 - $height}] $grid]
place_macro -macro_name [lindex $tags 0] -location [list $x_left $y] -orientation MY
place_macro -macro_name [lindex $tags 1] -location [list $x_right $y] -orientation MY
puts "macros: tag files at $x_left and $x_right, y $y"

source [file join [file dirname [info script]] .. common keepout.tcl]
foreach name [concat $descriptor $tags] {
  [$block findInst $name] setPlacementStatus FIRM
}
macro_keepouts [concat $descriptor $tags]
