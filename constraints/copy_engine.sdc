# ------------------------------------------------------------------------------
# copy_engine.sdc: copy engine constraints for every mode
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# The layout flow reads this file alone and gets the functional clock with
# scan_en left free, so that shift paths get hold repair. Sign-off reads it
# through copy_engine_func.sdc and copy_engine_shift.sdc, which set sdc_mode.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}

switch -- $sdc_mode {
  flow    { set clk_period   888 }
  func    { set clk_period   888 }
  shift   { set clk_period 10000 }
  default { error "copy_engine.sdc: unknown mode $sdc_mode" }
}

set shift_period 10000

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The descriptor and tag SRAMs have typical views only, so they carry twice
# the derate
set macros [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late  1.10 -cell_delay $macros

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

# The flow leaves scan_en free, so that it times and repairs both the capture
# and the shift paths
if {$sdc_mode eq "func"} {
  # No scan shift in functional mode
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
  # In shift every flop takes its scan input and every clock gate is open
  set_case_analysis 1 [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Port drive and load
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# A partition output drives a channel and the neighbour's pin, which its own
# check of 4 fF does not see. Bounding its slew makes the repair put a
# driver at the pin: the copy engine's view gave 350 ps at update_bytes[8]
# at the least load, against the 320 ps limit at the top (run 020).
set_max_transition 200 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# An input from a register outside takes at least that register's clock to
# output and the shortest wire, 60 ps. A crossing input comes over one
# channel from the far pin and takes 10 ps, which leaves hold to the paths
# on either side of the engine.
set register_min 60
set crossing_min 10

# The top's command and response registers take ports with a minimum of 0
# and are clocked near the mean arrival, so 60 ps here would leave their
# hold padding in the strip under the engine. The engine pads these inputs
# itself down to 20 ps.
set strip_min 20

# Commands and fabric, to and from the top's pin registers in the strip
set strip_in  [get_ports {cmd_valid cmd_data fab_rd_ready}]
set strip_out [get_ports {cmd_ready fab_rd_valid fab_rd_addr fab_rd_tag
                          fab_rsp_credit}]
set_input_delay  {*}$outside -max 250           $strip_in
set_input_delay  {*}$outside -min $strip_min $strip_in

# A response's tag reads its record from the tag files at the north end in
# the cycle it arrives, so the response leaves the strip 40 ps earlier
set response_in [get_ports {fab_rsp_valid fab_rsp_tag fab_rsp_data}]
set_input_delay  {*}$outside -max 210           $response_in
set_input_delay  {*}$outside -min $strip_min $response_in
set_output_delay {*}$outside -max 250 $strip_out
set_output_delay {*}$outside -min   0 $strip_out

# Control and status, to and from the top's register block
set control_in  [get_ports {ce_enable ce_invalidate}]
set status_out  [get_ports {ce_busy ce_quiet unknown_tag_pulse copy_done_pulse
                            sector_pulse}]
set_input_delay  {*}$outside -max 350           $control_in
set_input_delay  {*}$outside -min $register_min $control_in
set_output_delay {*}$outside -max 350 $status_out
set_output_delay {*}$outside -min   0 $status_out

# Sector writes and barrier updates to the groups, across one channel. An
# update leaves its register 50 ps earlier, for the group's write enable of
# its update queue.
set sector_out [get_ports {sector_valid sector_row sector_mask sector_data}]
set update_out [get_ports {update_valid update_bank update_row update_bytes}]
set_output_delay {*}$outside -max 240 $sector_out
set_output_delay {*}$outside -min   0 $sector_out
set_output_delay {*}$outside -max 290 $update_out
set_output_delay {*}$outside -min   0 $update_out
set_input_delay  {*}$outside -max 190           [get_ports update_full]
set_input_delay  {*}$outside -min $register_min [get_ports update_full]

# Crossing lane requests, straight across, 198 ps from pin to pin (405 in, 285 out)
set crossing_in  [get_ports {xin_req_valid xin_req_op xin_req_warp xin_req_row
                             xin_req_bank xin_req_data xin_req_mask}]
set crossing_out [get_ports {xreq_valid xreq_op xreq_warp xreq_row xreq_bank
                             xreq_data xreq_mask}]
set_input_delay  {*}$outside -max 405           $crossing_in
set_input_delay  {*}$outside -min $crossing_min $crossing_in
set_output_delay {*}$outside -max 285 $crossing_out
set_output_delay {*}$outside -min   0 $crossing_out

# Crossing lane returns, straight across, 198 ps from pin to pin (190 in, 500 out)
set return_in  [get_ports {xret_valid xret_data}]
set return_out [get_ports {xout_ret_valid xout_ret_data}]
set_input_delay  {*}$outside -max 190           $return_in
set_input_delay  {*}$outside -min $crossing_min $return_in
set_output_delay {*}$outside -max 500 $return_out
set_output_delay {*}$outside -min   0 $return_out

# Lane order, stalls from every group's register to the OR of each lane and
# kills back to every group's G1, 230 ps from pin to pin (153 in, 478 out)
set stall_in  [get_ports group_stall]
set kill_out  [get_ports group_kill]
set_input_delay  {*}$outside -max 153           $stall_in
set_input_delay  {*}$outside -min $register_min $stall_in
set_output_delay {*}$outside -max 478           $kill_out
set_output_delay {*}$outside -min   0           $kill_out

# The lanes' cancel registers sit at the engine's south pins, and the kill by
# lane goes back to the lane queues in the strip
set_input_delay  {*}$outside -max 130           [get_ports lane_cancel]
set_input_delay  {*}$outside -min $register_min [get_ports lane_cancel]
set_output_delay {*}$outside -max 400           [get_ports lane_kill]
set_output_delay {*}$outside -min   0           [get_ports lane_kill]

# Barrier events from the groups' registers, across one channel into the
# event stage at the side edges
set event_in [get_ports {event_kind event_bank event_row event_phase event_warp}]
set_input_delay  {*}$outside -max 400           $event_in
set_input_delay  {*}$outside -min $register_min $event_in

# The top's wait order: its store register in the strip feeds the wait
# entries' clock gates, and the event stage's registers feed its holds
set store_in    [get_ports {store_valid store_warp store_word}]
set applied_out [get_ports {applied_kind applied_warp}]
set_input_delay  {*}$outside -max 300           $store_in
set_input_delay  {*}$outside -min $register_min $store_in
set_output_delay {*}$outside -max 500           $applied_out
set_output_delay {*}$outside -min   0           $applied_out

# Wake from its register to the top's wake pins in the strip
set_output_delay {*}$outside -max 600 [get_ports {wake_valid wake_mask}]
set_output_delay {*}$outside -min   0 [get_ports {wake_valid wake_mask}]

# Reset from the top's synchroniser
set_input_delay  {*}$outside -max 650           [get_ports rst_n]
set_input_delay  {*}$outside -min $register_min [get_ports rst_n]

# Scan, at 30% of the period
set scan_delay [expr {round(0.30 * $clk_period)}]
set_input_delay  {*}$outside -max $scan_delay [get_ports {scan_en scan_in}]
set_input_delay  {*}$outside -min           0 [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max $scan_delay [get_ports scan_out]
set_output_delay {*}$outside -min           0 [get_ports scan_out]

# scan_en is 0 in func and 1 in shift, and switches only between shift
# cycles. The flow leaves it free for hold repair, so its setup paths are
# bounded to the shift period there, not to the functional period.
if {$sdc_mode eq "flow"} {
  # scan_en to scan flops and clock gate test enables, shift timing
  set_max_delay $shift_period -from [get_ports scan_en]
}

unset sdc_mode
