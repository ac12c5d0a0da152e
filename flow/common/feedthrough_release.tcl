# ------------------------------------------------------------------
# feedthrough_release.tcl: feedthrough buffers free for repair again
# ------------------------------------------------------------------

set block [ord::get_db_block]
foreach name $::feedthrough_buffers {
  set inst [$block findInst $name]
  $inst setDoNotTouch 0
  [[$inst findITerm A] getNet] setDoNotTouch 0
  [[$inst findITerm Y] getNet] setDoNotTouch 0
}
puts "feedthrough: [llength $::feedthrough_buffers] feedthrough buffers released"
