# ------------------------------------------------------------------
# pre_place.tcl: crossing buffers and lane-kill region
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Crossing buffers
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common feedthrough_hold.tcl]

# ------------------------------------------------------------------
# Lane-kill region
# ------------------------------------------------------------------

# The OR of each lane takes the stalls of four groups, two in each band.
# Left to itself the placer pulls it to the south edge beside lane_kill,
# which doubles the round trip from the upper groups. A region at the
# middle height between the stall pins holds it there.
set ors {}
set stall_low 1e9
set stall_high 0.0
foreach bterm [$block getBTerms] {
  if {![string match {group_stall*} [$bterm getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set y [expr {double([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set stall_low [expr {min($stall_low, $y)}]
  set stall_high [expr {max($stall_high, $y)}]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[lsearch -exact $ors $inst] < 0} {
      lappend ors $inst
    }
  }
}
if {[llength $ors] != 8} {
  error "lane kill: expected 8 OR gates on the stall pins, found [llength $ors]"
}
set core [$block getCoreArea]
set middle_x [expr {double([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set middle_y [expr {($stall_low + $stall_high) / 2.0}]
set region [odb::dbRegion_create $block lane_kill]
odb::dbBox_create $region \
  [expr {round(($middle_x - 6.0) * $dbu)}] [expr {round(($middle_y - 4.0) * $dbu)}] \
  [expr {round(($middle_x + 6.0) * $dbu)}] [expr {round(($middle_y + 4.0) * $dbu)}]
foreach inst $ors {
  $region addInst $inst
}
puts "lane kill: 8 OR gates held at [format {%.1f %.1f} $middle_x $middle_y]"
