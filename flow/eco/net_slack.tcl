# ------------------------------------------------------------------
# net_slack.tcl: setup slack of every net of a routed level
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc
set_propagated_clock [all_clocks]

# Extracted wires, one corner at a time as in the repair stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/$::env(ECO_START).spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Worst slack at each net's driver, slow corner, in ps
set out [open $::env(ECO_SLACK).part w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {$slack eq "" || $slack eq "INF"} {
      set slack 1e6
    }
    puts $out "[$net getName] $slack"
    incr count
  }
}
close $out
if {$count == 0} {
  error "ECO: no net slack written"
}
file rename -force $::env(ECO_SLACK).part $::env(ECO_SLACK)
puts "ECO: slack of $count nets"
