# ------------------------------------------------------------------------------
# bank_group.sdc: bank group constraints for every mode
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# The layout flow reads this file alone and gets the functional clock with
# scan_en left free, so that shift paths get hold repair. Sign-off reads it
# through bank_group_func.sdc and bank_group_shift.sdc, which set sdc_mode.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}

switch -- $sdc_mode {
  flow    { set clk_period   888 }
  func    { set clk_period   888 }
  shift   { set clk_period 10000 }
  default { error "bank_group.sdc: unknown mode $sdc_mode" }
}

set functional_period   888
set shift_period      10000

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

# The bank SRAM has a typical view only, so it carries twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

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

# Every input but scan comes from a register outside, whose clock to output
# and shortest wire take at least 60 ps
set register_min 60

# Lane requests, near from the top and crossing through the copy engine
set lane_in [get_ports {lane_req_valid lane_req_op lane_req_warp lane_req_row
                        lane_req_bank lane_req_data lane_req_mask}]
set_input_delay  {*}$outside -max 600           $lane_in
set_input_delay  {*}$outside -min $register_min $lane_in

# Lane returns, near to the top and far through the copy engine merge
set lane_out [get_ports {lane_ret_valid lane_ret_data}]
set_output_delay {*}$outside -max 665 $lane_out
set_output_delay {*}$outside -min   0 $lane_out

# Lane order: stall out to the OR in the copy engine, kill back into G1 of
# every group
set_output_delay {*}$outside -max 690           [get_ports lane_stall]
set_output_delay {*}$outside -min   0           [get_ports lane_stall]
set_input_delay  {*}$outside -max 395           [get_ports lane_kill]
set_input_delay  {*}$outside -min $register_min [get_ports lane_kill]

# Sector writes and barrier updates from the copy engine. An update's
# valid enables the update queue's write across its whole width, so it
# arrives 50 ps earlier than a sector write.
set sector_in [get_ports {sector_valid sector_row sector_mask sector_data}]
set update_in [get_ports {update_valid update_bank update_row update_bytes}]
set_input_delay  {*}$outside -max 650           $sector_in
set_input_delay  {*}$outside -min $register_min $sector_in
set_input_delay  {*}$outside -max 600           $update_in
set_input_delay  {*}$outside -min $register_min $update_in
set_output_delay {*}$outside -max 700 [get_ports update_full]
set_output_delay {*}$outside -min   0 [get_ports update_full]

# Far lanes through this group's area. Requests run from the top's lane
# queues in the strip to the copy engine's crossing set, 223 ps from pin to
# pin (200 in, 465 out). Returns run from the copy engine's crossing set to
# the top's return merge, 238 ps from pin to pin (400 in, 250 out).
set far_req_in  [get_ports {far_req_in_valid far_req_in_op far_req_in_warp far_req_in_row
                            far_req_in_bank far_req_in_data far_req_in_mask}]
set far_req_out [get_ports {far_req_out_valid far_req_out_op far_req_out_warp far_req_out_row
                            far_req_out_bank far_req_out_data far_req_out_mask}]
set_input_delay  {*}$outside -max 200           $far_req_in
set_input_delay  {*}$outside -min $register_min $far_req_in
set_output_delay {*}$outside -max 465 $far_req_out
set_output_delay {*}$outside -min   0 $far_req_out

# A return comes through the copy engine's crossing straight from the far
# group's register and takes at least 10 ps over the channels.
set far_ret_in  [get_ports {far_ret_in_valid far_ret_in_data}]
set far_ret_out [get_ports {far_ret_out_valid far_ret_out_data}]
set_input_delay  {*}$outside -max 400 $far_ret_in
set_input_delay  {*}$outside -min  10 $far_ret_in
set_output_delay {*}$outside -max 250 $far_ret_out
set_output_delay {*}$outside -min   0 $far_ret_out

# Events to the event stage in the copy engine
set event_out [get_ports {event_kind event_bank event_row event_phase event_warp}]
set_output_delay {*}$outside -max 640 $event_out
set_output_delay {*}$outside -min   0 $event_out

# Reset from the top's synchroniser
set_input_delay  {*}$outside -max 700           [get_ports rst_n]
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

# ------------------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------------------

# group_mirror is tied at the top (0 for groups 0 and 1, 1 for the mirrored
# groups 2 and 3) and never switches. It is bounded to one functional period
# as an asynchronous input, and its hold check is removed.

# Static strap into the lane mapping, bounded
set_max_delay -ignore_clock_latency $functional_period -from [get_ports group_mirror]
# Static strap, unclocked, so it has no hold check
set_false_path -hold -from [get_ports group_mirror]

unset sdc_mode
