# ------------------------------------------------------------------
# port_places.tcl: port buffers under their pins
# ------------------------------------------------------------------

# Global placement drew the buffers of each lane's south pins into a knot
# at the die edge, 5 to 20 um from their pins, so each port's net ran
# along the lowest row of the strip (run 023c). Each buffer of a port now
# starts just inside the die under its pin, and detailed placement
# legalises it from there. This did not by itself clear the strip's
# global-route overflow (run 023d).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  set master [$inst getMaster]
  if {![regexp {^(BUF|HB)} [$master getName]] || [$inst isFixed]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  incr moved
}
puts "port places: $moved port buffers moved under their pins"
