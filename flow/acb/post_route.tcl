# ------------------------------------------------------------------
# post_route.tcl: the top's route kept as it stands
# ------------------------------------------------------------------

# A route that does not close is written with the shorts and opens that
# remain, so that the pass still reaches a GDS and the sign-off run, whose
# routing check then fails on them (runs 016 to 019).
if {![design_is_routed]} {
  puts "ROUTE: the top is not fully routed; its database is written as it stands"
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  exit 0
}
