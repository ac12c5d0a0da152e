# ------------------------------------------------------------------
# repair_acb.tcl: the router's repair settings at the top
# ------------------------------------------------------------------

set_opt_config -area_per_period 20 -close_reachable 1
