# ------------------------------------------------------------------
# post_cts.tcl: port budgets on the built tree, then repair
# ------------------------------------------------------------------

# The flow's own repair after the tree runs with the port delays of
# ideal clocks; reading the constraints again with the tree built puts
# them on the propagated clock first.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
