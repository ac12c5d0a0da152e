# ------------------------------------------------------------------
# port_buffers.tcl: a buffer again on every input port
# ------------------------------------------------------------------

# Timing repair may rebuild the logic behind an input port and take its
# buffer into the new cells, which left five bank-group inputs without a
# buffer at sign-off (run 017). After the last repair each such port gets a
# buffer again at its pin, placed and routed incrementally.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffered {}
global_route -start_incremental
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set first [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [regexp {^(BUF|HB|INV|CKINV)} [$first getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -location [list $x $y] \
    -buffer_name port_buffer -net_name port_net
  lappend buffered [$bterm getName]
}
if {[llength $buffered] > 0} {
  detailed_placement
}
global_route -end_incremental
puts "port buffers: [llength $buffered] input ports buffered again: [lrange $buffered 0 9]"
