# ------------------------------------------------------------------------------
# acb.sdc: top-level constraints for every mode
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# The layout flow reads this file alone and gets the functional clocks with
# scan_en left free, so that shift paths get hold repair. Sign-off reads it
# through acb_func.sdc and acb_shift.sdc, which set sdc_mode.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}

switch -- $sdc_mode {
  flow    { set clk_period   888 }
  func    { set clk_period   888 }
  shift   { set clk_period 10000 }
  default { error "acb.sdc: unknown mode $sdc_mode" }
}

set cfg_period        10000
set functional_period   888
set shift_period      10000

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk     -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs sit inside the partitions. A flat run that reads the partitions'
# netlists loads their typical-only views, which then get twice the derate.
set macros [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_64x256 */fakeregfile_128x64}]
if {[llength $macros]} {
  set_timing_derate -early 0.90 -cell_delay $macros
  set_timing_derate -late  1.10 -cell_delay $macros
}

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

# ------------------------------------------------------------------------------
# Port budgets on clk
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside     [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Load-store lanes
set ls_in  [get_ports {ls_req_valid ls_req_op ls_req_warp ls_req_addr ls_req_data
                       ls_req_mask}]
set ls_out [get_ports {ls_req_ready ls_ret_valid ls_ret_data}]
set_input_delay  {*}$outside -max 315 $ls_in
set_input_delay  {*}$outside -min   0 $ls_in
set_output_delay {*}$outside -max 315 $ls_out
set_output_delay {*}$outside -min   0 $ls_out

# Copy commands
set_input_delay  {*}$outside -max 355 [get_ports {cmd_valid cmd_data}]
set_input_delay  {*}$outside -min   0 [get_ports {cmd_valid cmd_data}]
set_output_delay {*}$outside -max 355 [get_ports cmd_ready]
set_output_delay {*}$outside -min   0 [get_ports cmd_ready]

# Fabric reads and responses
set fab_in  [get_ports {fab_rd_ready fab_rsp_valid fab_rsp_tag fab_rsp_data}]
set fab_out [get_ports {fab_rd_valid fab_rd_addr fab_rd_tag fab_rsp_credit}]
set_input_delay  {*}$outside -max 400 $fab_in
set_input_delay  {*}$outside -min   0 $fab_in
set_output_delay {*}$outside -max 400 $fab_out
set_output_delay {*}$outside -min   0 $fab_out

# Warp wake
set_output_delay {*}$outside -max 445 [get_ports {wake_valid wake_mask}]
set_output_delay {*}$outside -min   0 [get_ports {wake_valid wake_mask}]

# Scan chains 0 to 10 and scan_en, at 20% of the period
set scan_delay  [expr {round(0.20 * $clk_period)}]
set core_scan_in  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                              scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]
                              scan_in[9] scan_in[10]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                              scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                              scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay  {*}$outside -max $scan_delay $core_scan_in
set_input_delay  {*}$outside -min           0 $core_scan_in
set_output_delay {*}$outside -max $scan_delay $core_scan_out
set_output_delay {*}$outside -min           0 $core_scan_out

# scan_en is 0 in func and 1 in shift, and switches only between shift
# cycles. The flow leaves it free for hold repair, so its setup paths are
# bounded to the shift period there, not to the functional period.
if {$sdc_mode eq "flow"} {
  # scan_en to scan flops and clock gate test enables across the die, shift timing
  set_max_delay $shift_period -from [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Port budgets on cfg_clk
# ------------------------------------------------------------------------------

# Register port, at 20% of the period
set cfg_in  [get_ports {cfg_req cfg_write cfg_addr cfg_wdata}]
set cfg_out [get_ports {cfg_ack cfg_rdata}]
set_input_delay  {*}$cfg_outside -max 2000 $cfg_in
set_input_delay  {*}$cfg_outside -min    0 $cfg_in
set_output_delay {*}$cfg_outside -max 2000 $cfg_out
set_output_delay {*}$cfg_outside -min    0 $cfg_out

# Scan chain 11, which holds the cfg_clk flops
set cfg_scan_delay [expr {round(0.20 * $cfg_period)}]
set_input_delay  {*}$cfg_outside -max $cfg_scan_delay [get_ports {scan_in[11]}]
set_input_delay  {*}$cfg_outside -min               0 [get_ports {scan_in[11]}]
set_output_delay {*}$cfg_outside -max $cfg_scan_delay [get_ports {scan_out[11]}]
set_output_delay {*}$cfg_outside -min               0 [get_ports {scan_out[11]}]

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

# The register port crosses by a four-phase handshake. cfg_req and cfg_ack
# pass two-flop synchronisers, and address, write data and read data are held
# stable while they are sampled. Every path between the clocks is bounded to
# one functional clk period, well inside the synchronisers' latency, and its
# hold check is removed.

# Request, address and write data into clk, bounded
set_max_delay -ignore_clock_latency $functional_period -from [get_clocks cfg_clk] -to [get_clocks clk]
# Acknowledge and read data into cfg_clk, bounded
set_max_delay -ignore_clock_latency $functional_period -from [get_clocks clk] -to [get_clocks cfg_clk]
# No hold check from cfg_clk into the unrelated clk
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# No hold check from clk into the unrelated cfg_clk
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# ------------------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------------------

# rst_n and cfg_rst_n may change at any time and reach only the two-flop
# synchronisers of their own clocks. They are bounded to one functional
# period from the pin, and their hold check is removed.

# Resets into their synchronisers, bounded
set_max_delay -ignore_clock_latency $functional_period -from [get_ports {rst_n cfg_rst_n}]
# Resets are unclocked, so they have no hold check
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

unset sdc_mode
