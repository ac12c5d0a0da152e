# ------------------------------------------------------------------
# post_route.tcl: the top's route kept as it stands
# ------------------------------------------------------------------

# The top's route does not close yet (run 016). The database is written with
# the shorts and opens that remain, so that the first full pass reaches a GDS
# and the sign-off run, whose routing check then fails on them.
if {![design_is_routed]} {
  puts "ROUTE: the top is not fully routed; its database is written as it stands"
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  exit 0
}
