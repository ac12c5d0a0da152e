# ------------------------------------------------------------------
# abstract.tcl: LEF and one corner's timing view of a partition
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

# One corner a session: the make rule calls this script once for each
# corner with CORNERS naming that corner alone, so that the fast view
# gets no slow delays (with several corners loaded it would, and hold
# misses at the top would hide).
# The view is written from constraints without driving cells, because
# the clock port's driver would otherwise be counted into every arc.
set corner $::env(CORNERS)
set constraints $::env(RESULTS_DIR)/abstract_${corner}.sdc
set in [open $::env(CONSTRAINTS_SDC)]
set out [open $constraints w]
while {[gets $in line] >= 0} {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $out $line
  }
}
close $in
close $out

# Behind the clock tree the port budgets follow the built tree
set stage $::env(FLOW_STAGE)
set ::clock_tree_built [string match {[4-6]_*} $stage]
load_design $stage.odb [file tail $constraints]

# Routed stages are extracted, earlier ones estimated from placement.
# The extraction reaches the timer only through a SPEF: without it the
# views of run 018 saw no wires, and their clock tree paths were 60 to
# 120 ps short. Extraction refuses a layout with a short. Such a view is
# then estimated from placement, and says so in the log.
if {[string match {[56]_*} $stage]} {
  define_process_corner -ext_model_index 0 X
  set parasitics $::env(RESULTS_DIR)/abstract_${corner}.spef
  if {[catch {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $parasitics
    read_spef $parasitics
  } message]} {
    puts "ABSTRACT: extraction failed ($message), view estimated from placement"
    estimate_parasitics -placement
  }
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set folder $::env(FLOW_ABSTRACT)
file mkdir $folder
write_timing_model -corner $corner $folder/$::env(DESIGN_NAME)_${corner}.lib
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $folder/$::env(DESIGN_NAME).lef
}
