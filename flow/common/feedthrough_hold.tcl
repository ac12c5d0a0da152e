# ------------------------------------------------------------------
# feedthrough_hold.tcl: buffers of pin-to-pin nets held through placement
# ------------------------------------------------------------------

set block [ord::get_db_block]

# Synthesis leaves one buffer between the two pins of every feedthrough bit.
# Global placement strips all buffers and buffers no pin-to-pin net, which
# would leave both ports unbuffered, so these buffers and their nets are
# held until placement is done.
set ::feedthrough_buffers {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm Y] getNet]
  if {$in eq "NULL" || $out eq "NULL"} {
    continue
  }
  set in_ports [$in getBTerms]
  set out_ports [$out getBTerms]
  if {[llength $in_ports] != 1 || [llength $out_ports] != 1 || [llength [$in getITerms]] != 1} {
    continue
  }
  if {[[lindex $in_ports 0] getIoType] ne "INPUT" || [[lindex $out_ports 0] getIoType] ne "OUTPUT"} {
    continue
  }
  $inst setDoNotTouch 1
  $in setDoNotTouch 1
  $out setDoNotTouch 1
  lappend ::feedthrough_buffers [$inst getName]
}
puts "feedthrough: [llength $::feedthrough_buffers] feedthrough buffers kept"
if {[llength $::feedthrough_buffers] != $::env(FEEDTHROUGH_BITS)} {
  error "feedthrough: expected $::env(FEEDTHROUGH_BITS) feedthrough buffers"
}
