# ------------------------------------------------------------------
# pins.tcl: copy engine pin plan
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common plan.tcl]
source [file join [file dirname [info script]] .. common pins.tcl]

lassign $::plan(copy_engine) origin_x origin_y
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] xMax]) / $dbu}]

# Request and return bits of one crossing-lane set (group port 4 to 7),
# in the order of the group's inner edge
proc lane_set_bits {group request return} {
  set bits {}
  foreach lane {0 1 2 3} {
    set port [expr {4 * $group + $lane}]
    lappend bits {*}[port_slice ${request}_valid $port 1] {*}[port_slice ${request}_op $port 3] \
      {*}[port_slice ${request}_warp $port 6] {*}[port_slice ${request}_row $port 8] \
      {*}[port_slice ${request}_bank $port 3] {*}[port_slice ${request}_mask $port 8] \
      {*}[port_slice ${request}_data $port 64] {*}[port_slice ${return}_valid $port 1] \
      {*}[port_slice ${return}_data $port 64]
  }
  return $bits
}

# Stalls and kills of one group, by group port, then its sector writes and
# updates, in the order of the group's inner edge
proc group_write_bits {group} {
  set bits {}
  foreach port {0 1 2 3 4 5 6 7} {
    set index [expr {8 * $group + $port}]
    lappend bits "group_stall\[$index\]" "group_kill\[$index\]"
  }
  return [concat $bits \
    [port_slice sector_valid $group 1] [port_slice sector_row $group 8] \
    [port_slice sector_mask $group 8] [port_slice sector_data $group 512] \
    [port_slice update_valid $group 1] [port_slice update_bank $group 3] \
    [port_slice update_row $group 8] [port_slice update_bytes $group 16] \
    [port_slice update_full $group 1]]
}

# One group band of both side edges. Facing pins take the group's own
# slots, every second track. The far side's crossing set goes on the
# track next to its partner on the other edge, so every feedthrough net
# runs straight across the engine with a jog of at most a few tracks.
proc group_band {west_group east_group shift origin_y} {
  set west_writes [group_write_bits $west_group]
  set count [expr {[llength $west_writes] + [llength [lane_set_bits 0 xreq xret]]}]
  set slots [group_band_slots $origin_y $shift $count]
  set write_slots [lrange $slots 0 [expr {[llength $west_writes] - 1}]]
  set lane_slots [lrange $slots [llength $west_writes] end]
  set far_slots [partner_slots $lane_slots $slots $origin_y]

  place_on_slots W $west_writes $write_slots
  place_on_slots W [lane_set_bits $west_group xreq xret] $lane_slots
  place_on_slots W [lane_set_bits $east_group xin_req xout_ret] $far_slots

  place_on_slots E [group_write_bits $east_group] $write_slots
  place_on_slots E [lane_set_bits $east_group xreq xret] $lane_slots
  place_on_slots E [lane_set_bits $west_group xin_req xout_ret] $far_slots
}

# The wake, then the top's wait order: the events as applied and the
# word of the winning wait
proc wake_bits {} {
  return [concat [port_bits wake_valid] [port_bits wake_mask 47] \
    [port_bits applied_kind 15] [port_bits applied_warp 47] \
    [port_bits store_valid] [port_bits store_warp 5] [port_bits store_word 13]]
}

# Events of one group, both slots
proc event_bits {group} {
  return [concat [port_slice event_kind $group 4] [port_slice event_bank $group 6] \
    [port_slice event_row $group 16] [port_slice event_phase $group 2] \
    [port_slice event_warp $group 12]]
}

# ------------------------------------------------------------------
# South edge: lane kills, commands, wake, wait order and fabric ports
# on M3 and M5
# ------------------------------------------------------------------

# Cancels and kills of lanes 0 to 3 at the west end and of lanes 4 to 7 at
# the east end, over the lane queues of their side of the strip. The
# engine's control, the commands, the wake and the wait order's pins lie
# west of the fabric response, the fabric read leaves east of it, and the
# clock enters in the middle, each above its pins and registers in the
# strip. On the side edges they had to climb the top's vertical channels
# into a 10 um band (run 016).
set west_lanes {}
set east_lanes {}
foreach lane {0 1 2 3} {
  lappend west_lanes "lane_cancel\[$lane\]" "lane_kill\[$lane\]"
  lappend east_lanes "lane_cancel\[[expr {$lane + 4}]\]" "lane_kill\[[expr {$lane + 4}]\]"
}
set command [concat [port_bits rst_n] [port_bits scan_en] \
  [port_bits scan_in 1] [port_bits scan_out 1] \
  [port_bits ce_enable] [port_bits ce_invalidate] [port_bits ce_busy] [port_bits ce_quiet] \
  [port_bits unknown_tag_pulse] [port_bits copy_done_pulse] [port_bits sector_pulse] \
  [port_bits cmd_valid] [port_bits cmd_data 127] [port_bits cmd_ready]]
set response [concat [port_bits fab_rsp_valid] [port_bits fab_rsp_tag 8] \
  [port_bits fab_rsp_data 511] [port_bits fab_rsp_credit]]
set read [concat [port_bits fab_rd_valid] [port_bits fab_rd_addr 47] \
  [port_bits fab_rd_tag 8] [port_bits fab_rd_ready]]
set half [expr {[llength $response] / 2}]
# The commands and the wake come in the order of the top's own south
# pins, so that the top can place each of those under its pin here. With
# the wake first and an even spread, the commands crossed the strip up to
# 30 um east of their ports, and the strip's global route went over its
# capacity there (run 023).
set south [concat $west_lanes $command [wake_bits] \
  [lrange $response 0 [expr {$half - 1}]] clk [lrange $response $half end] $read $east_lanes]
set slots [band_slots {M3 M5} 1.0 [expr {$width - 1.0}] $origin_x]
place_on_slots S $south [spread_slots $slots [llength $south] "south edge"]

# ------------------------------------------------------------------
# Side edges: the group bands
# ------------------------------------------------------------------

group_band 0 2 0.0 $origin_y
group_band 1 3 $::plan(upper_shift) $origin_y

# Events of each group in a 9 um band level with the strip or channel that
# the group's event pins face at its inner corner: the lower groups' below
# the lower band, the upper groups' just under the upper groups' edge
foreach {west_group east_group low} [list 0 2 0.5 1 3 [expr {$::plan(upper_shift) - 9.5}]] {
  set slots [band_slots {M4 M6} $low [expr {$low + 9.0}] $origin_y]
  set count [llength [event_bits $west_group]]
  place_on_slots W [event_bits $west_group] [spread_slots $slots $count "events of group $west_group"]
  place_on_slots E [event_bits $east_group] [spread_slots $slots $count "events of group $east_group"]
}

check_all_pins_placed
