# ------------------------------------------------------------------
# report_paths.tcl: failing paths of a stage, by register and bus
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(FLOW_STAGE)
set ::clock_tree_built [string match {[4-6]_*} $stage]
load_design $stage.odb $::env(FLOW_STAGE_SDC)
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
report_failing_paths -format tsv -scene slow -file $reports/${stage}_failing.tsv

# Hold apart for register ends and for port-to-port feedthroughs
set register_ends [all_registers -data_pins]
report_checks -corner fast -path_delay min -to $register_ends -group_path_count 5 \
  > $reports/${stage}_hold_registers.rpt
report_checks -corner fast -path_delay min -from [all_inputs] -to [all_outputs] -group_path_count 5 \
  > $reports/${stage}_hold_feedthrough.rpt
