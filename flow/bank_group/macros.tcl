# ------------------------------------------------------------------
# macros.tcl: bank SRAM row along the north edge
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "fakeram_256x64"} {
    lappend names [$inst getName]
  }
}
set banks {}
foreach name [lsort -dictionary $names] {
  lappend banks [$block findInst $name]
}
if {[llength $banks] != 8} {
  error "macros: expected 8 bank SRAMs, found [llength $banks]"
}
set macro_width [expr {double([[[lindex $banks 0] getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[[lindex $banks 0] getMaster] getHeight]) / $dbu}]

# Top flush with the last row, bottom on the M4 track pitch
set grid 0.048
set y [expr {floor(($core_y1 - $macro_height) / $grid + 1e-6) * $grid}]

# Facing pairs: even bank mirrored so its pins face the odd bank across
# a logic column. Backs of neighbouring pairs sit a gap apart, and the
# last pair keeps room at the inner edge for the pins there to escape.
set back_gap 1.200
set inner_gap 6.000
set column [expr {($core_x1 - $core_x0 - 8 * $macro_width - 3 * $back_gap - $inner_gap) / 4.0}]
set x $core_x0
foreach {even odd} $banks {
  set x [expr {ceil($x / $grid - 1e-6) * $grid}]
  place_macro -macro_name [$even getName] -location [list $x $y] -orientation MY
  set x [expr {$x + $macro_width + $column}]
  set x [expr {ceil($x / $grid - 1e-6) * $grid}]
  place_macro -macro_name [$odd getName] -location [list $x $y] -orientation R0
  set x [expr {$x + $macro_width + $back_gap}]
}

source [file join [file dirname [info script]] .. common keepout.tcl]
set names {}
foreach inst $banks {
  $inst setPlacementStatus FIRM
  lappend names [$inst getName]
}
macro_keepouts $names
puts "macros: bank row at y $y, logic columns [format %.2f $column] um"
