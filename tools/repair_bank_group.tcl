# ------------------------------------------------------------------
# repair_bank_group.tcl: the router's repair settings in the bank group's
# repair stage on the routed wires
# ------------------------------------------------------------------

set_opt_config -area_per_period 20 -close_reachable 1

# The stage's setup step: sizes and thresholds alone. The sequence keeps the
# repair from adding buffers and from moving cells, whose routed wires would
# then miss their pins.
proc eco_setup_repair {margin} {
  repair_timing -setup -setup_margin $margin -sequence "size,vt_swap" -skip_placing_again
}
