# ------------------------------------------------------------------
# report_place.tcl: timing and congestion of a placed stage
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(FLOW_STAGE)
load_design $stage.odb $::env(FLOW_STAGE_SDC)

# Sign-off's view: 5% OCV, 27 ps setup and 8 ps hold uncertainty
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -format full_clock_expanded > $reports/${stage}_setup_slow.rpt
report_checks -corner slow -path_delay min -group_path_count 10 > $reports/${stage}_hold_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 10 > $reports/${stage}_hold_fast.rpt

puts "FIGURE setup_wns_slow_ps [format %.1f [worst_slack -max -corner slow]]"
puts "FIGURE setup_tns_slow_ps [format %.1f [total_negative_slack -max -corner slow]]"
puts "FIGURE hold_wns_slow_ps [format %.1f [worst_slack -min -corner slow]]"
puts "FIGURE hold_wns_fast_ps [format %.1f [worst_slack -min -corner fast]]"
puts "FIGURE hold_tns_fast_ps [format %.1f [total_negative_slack -min -corner fast]]"
report_design_area
puts "FIGURE instances [llength [get_cells *]]"

# Congestion of a trial global route on the placed cells
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose \
  -congestion_report_file $reports/${stage}_congestion.rpt
write_db $::env(RESULTS_DIR)/${stage}_trial_grt.odb
