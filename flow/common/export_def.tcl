# ------------------------------------------------------------------
# export_def.tcl: DEF of a flow stage, with its LEF list
# ------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/$::env(FLOW_STAGE).odb
write_def $::env(FLOW_DEF)

set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
set out [open [file rootname $::env(FLOW_DEF)].lefs w]
puts $out [join $lefs "\n"]
close $out

# Netlist of the same stage, for the equivalence check
write_verilog [file rootname $::env(FLOW_DEF)].v
