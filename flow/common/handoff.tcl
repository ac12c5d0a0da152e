# ------------------------------------------------------------------
# handoff.tcl: one corner's views of a routed database
# ------------------------------------------------------------------

set step   $::env(HANDOFF_STEP)
set corner $::env(HANDOFF_CORNER)

# Every file is written under a temporary name and renamed once the
# session has written them all, so that a session that stops leaves none.
set written {}
proc output {name} {
  global written
  file delete -force $name
  lappend written $name
  return $name.part
}

# The platform's cells of the corner and the level's macros: its SRAMs,
# or at the top the partitions' views of the same corner
set cells [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES} $corner]
set macros MACRO_LIBS
if {[info exists ::env(HANDOFF_MACROS_$corner)]} {
  set macros HANDOFF_MACROS_$corner
}
define_corners $corner
foreach library [concat $::env($cells) $::env($macros)] {
  read_liberty -corner $corner $library
}
read_db $::env(HANDOFF_DB)
set ::clock_tree_built 1

# ------------------------------------------------------------------
# Parasitics, then the timing view and LEF where asked
# ------------------------------------------------------------------

if {$step eq "views"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef [output $::env(HANDOFF_SPEF)]

  # The clock port's driving cell would be counted into every arc of
  # the view, so the constraints are read without driving cells.
  if {$::env(HANDOFF_LIB) ne ""} {
    set constraints $::env(RESULTS_DIR)/handoff_$corner.sdc
    set in [open $::env(CONSTRAINTS_SDC)]
    set out [open $constraints w]
    while {[gets $in line] >= 0} {
      if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $out $line
      }
    }
    close $in
    close $out

    read_spef $::env(HANDOFF_SPEF).part
    read_sdc $constraints
    set_propagated_clock [all_clocks]
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -corner $corner [output $::env(HANDOFF_LIB)]
  }

  if {$::env(HANDOFF_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers [output $::env(HANDOFF_LEF)]
  }
}

# ------------------------------------------------------------------
# One mode's constraints with the port budgets resolved
# ------------------------------------------------------------------

# The budgets count from a register whose clock arrival is nearest the
# mean of the corner's routed tree. Sign-off picks it at each corner on
# its own, so each corner gets its own file.
if {$step eq "mode"} {
  read_spef $::env(HANDOFF_SPEF)
  read_sdc $::env(HANDOFF_MODE_SDC)
  set_propagated_clock [all_clocks]
  write_sdc [output $::env(HANDOFF_SDC)]
}

foreach name $written {
  file rename -force $name.part $name
}
