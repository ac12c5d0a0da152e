# ------------------------------------------------------------------------------
# mutant_synth.tcl: gatesyn netlist of one mutated module
# ------------------------------------------------------------------------------

foreach lib $::env(MUTANT_LIBS) {
  read_liberty $lib
}

# Registers keep their names and polarity, and constant ones stay, so the
# proof itself has to show what the reset leaves
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $::env(MUTANT_TOP) {*}$::env(MUTANT_FILES)
synthesize
write_netlist $::env(MUTANT_NETLIST)
