# ------------------------------------------------------------------
# keepout.tcl: hard placement blockage around each macro
# ------------------------------------------------------------------

# The rows are cut by the same halo later, but global placement would
# still spill cells into the gap without a blockage.
proc macro_keepouts {names} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
  set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    set x0 [expr {max([$box xMin] - $halo_x, [$core xMin])}]
    set y0 [expr {max([$box yMin] - $halo_y, [$core yMin])}]
    set x1 [expr {min([$box xMax] + $halo_x, [$core xMax])}]
    set y1 [expr {min([$box yMax] + $halo_y, [$core yMax])}]
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  }
}
