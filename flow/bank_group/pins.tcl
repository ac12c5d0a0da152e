# ------------------------------------------------------------------
# pins.tcl: bank group pin plan
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common plan.tcl]
source [file join [file dirname [info script]] .. common pins.tcl]

lassign $::plan(bank_group_0) origin_x origin_y
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] xMax]) / $dbu}]

# Request and return bits of one lane port
proc lane_port_bits {port} {
  return [concat \
    [port_slice lane_req_valid $port 1] \
    [port_slice lane_req_op    $port 3] \
    [port_slice lane_req_warp  $port 6] \
    [port_slice lane_req_row   $port 8] \
    [port_slice lane_req_bank  $port 3] \
    [port_slice lane_req_mask  $port 8] \
    [port_slice lane_req_data  $port 64] \
    [port_slice lane_ret_valid $port 1] \
    [port_slice lane_ret_data  $port 64]]
}

# Feedthrough bits of one far set, request then return, in the order of
# the copy engine's crossing sets
proc far_set_bits {set} {
  return [concat \
    [port_slice far_req_in_valid  $set 1] \
    [port_slice far_req_in_op     $set 3] \
    [port_slice far_req_in_warp   $set 6] \
    [port_slice far_req_in_row    $set 8] \
    [port_slice far_req_in_bank   $set 3] \
    [port_slice far_req_in_mask   $set 8] \
    [port_slice far_req_in_data   $set 64] \
    [port_slice far_ret_out_valid $set 1] \
    [port_slice far_ret_out_data  $set 64]]
}

proc far_edge_bits {set} {
  return [concat \
    [port_slice far_req_out_valid $set 1] \
    [port_slice far_req_out_op    $set 3] \
    [port_slice far_req_out_warp  $set 6] \
    [port_slice far_req_out_row   $set 8] \
    [port_slice far_req_out_bank  $set 3] \
    [port_slice far_req_out_mask  $set 8] \
    [port_slice far_req_out_data  $set 64] \
    [port_slice far_ret_in_valid  $set 1] \
    [port_slice far_ret_in_data   $set 64]]
}

# ------------------------------------------------------------------
# South edge: own lanes, far lanes, control and events, on M5
# ------------------------------------------------------------------

# M5 alone, so the mirrored copies keep their pins on the top's tracks.
# Port p's lane also feeds the group across through far set 3-p. The two
# sets alternate bit by bit, so that each request bit's pins and each
# return bit's pins stand side by side: the top's lane register that drives
# both, or the return merge that takes both, then sits over one spot of the
# strip. Set after set, the two pins of a bit stood 23 um apart, and every
# bit ran that far along the strip (review F-9). The events come last, at
# the inner corner, facing the copy engine's event pins across the channel
# below the group.
proc paired_bits {port} {
  set bits {}
  foreach own [lane_port_bits $port] far [far_set_bits [expr {3 - $port}]] {
    lappend bits $own $far
  }
  return $bits
}
set south {}
foreach port {0 1} {
  lappend south {*}[paired_bits $port]
}
lappend south clk rst_n scan_en {*}[port_bits scan_in 1] {*}[port_bits scan_out 1] group_mirror
foreach port {2 3} {
  lappend south {*}[paired_bits $port]
}
set events [concat [port_bits event_kind 3] [port_bits event_bank 5] [port_bits event_row 15] \
  [port_bits event_phase 1] [port_bits event_warp 11]]

set slots [band_slots {M5} 2.0 [expr {$width - 2.0}] $origin_x]
set event_start [expr {[llength $slots] - 2 * [llength $events]}]
set event_slots [spread_slots [lrange $slots $event_start end] [llength $events] "event corner"]
set lane_slots [spread_slots [lrange $slots 0 [expr {$event_start - 1}]] [llength $south] "south edge"]
place_on_slots S [concat $south $events] [concat $lane_slots $event_slots]

# ------------------------------------------------------------------
# Inner edge: stalls, kills, sector writes, updates and crossing lanes
# ------------------------------------------------------------------

# The copy engine packs its facing pins on the same slots, so every
# net crosses the channel straight.
# Stalls and kills come lowest, nearest the lane ports and the lane-kill
# OR between the copy engine's bands. Sector writes follow, because their
# data enter the copy engine at its south edge.
set inner {}
foreach port {0 1 2 3 4 5 6 7} {
  lappend inner "lane_stall\[$port\]" "lane_kill\[$port\]"
}
lappend inner {*}[port_bits sector_valid] {*}[port_bits sector_row 7] {*}[port_bits sector_mask 7] \
  {*}[port_bits sector_data 511] \
  {*}[port_bits update_valid] {*}[port_bits update_bank 2] {*}[port_bits update_row 7] \
  {*}[port_bits update_bytes 15] {*}[port_bits update_full]
foreach port {4 5 6 7} {
  lappend inner {*}[lane_port_bits $port]
}

set slots [group_band_slots $origin_y 0.0 [llength $inner]]
place_on_slots E $inner $slots

# The far sets leave on the track next to ports 4 to 7, where the copy
# engine's crossing sets for the group across stand, so every feedthrough
# net crosses the channel straight.
set lane_slots [lrange $slots end-[expr {4 * [llength [lane_port_bits 4]] - 1}] end]
set far {}
foreach set {0 1 2 3} {
  lappend far {*}[far_edge_bits $set]
}
place_on_slots E $far [partner_slots $lane_slots $slots $origin_y]

check_all_pins_placed
