# ------------------------------------------------------------------
# extract_spef.tcl: parasitics of a final database, faults allowed
# ------------------------------------------------------------------

# Stands in for sign-off's parasitics of a layout whose route does not
# close, which the timer cannot read (run 017). Shorted and open nets are
# extracted as the wires stand.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
write_spef $::env(FLOW_SPEF)
