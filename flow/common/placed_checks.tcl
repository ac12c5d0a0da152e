# ------------------------------------------------------------------
# placed_checks.tcl: constraint, macro and supply checks on a placement
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(FLOW_STAGE).odb

set verdict_file $::env(FLOW_VERDICT)
file delete -force $verdict_file
set faults 0

proc fault {text} {
  global faults
  incr faults
  puts "FAULT $text"
}

# ------------------------------------------------------------------
# Constraints: every object they name exists
# ------------------------------------------------------------------

# The tools only warn on an object that matches nothing, so the warnings
# are caught and counted here.
tee -quiet -variable sdc_text [list read_sdc $::env(FLOW_CHECK_SDC)]
set unmatched {}
set unread {}
foreach line [split $sdc_text "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp -nocase {not found|matched no|no objects|unknown (port|pin|cell|net|clock)} $line]} {
    lappend unmatched $line
  } elseif {[regexp -nocase {warning|error} $line]} {
    lappend unread $line
  }
}
puts "FIGURE sdc_unmatched [llength $unmatched]"
foreach line [lrange $unmatched 0 9] {
  puts "  $line"
}
if {[llength $unmatched] > 0} {
  fault "[llength $unmatched] constraints match nothing"
}
if {[llength $unread] > 0} {
  fault "[llength $unread] other warnings while the constraints were read, such as: [lindex $unread 0]"
}

# ------------------------------------------------------------------
# Endpoints: none left without a constraint
# ------------------------------------------------------------------

# The libraries' own notes come with the first timing update; they are
# counted apart so that check_setup's output holds its own lines alone.
tee -quiet -variable library_text {report_worst_slack -max}
set notes 0
foreach line [split $library_text "\n"] {
  if {[regexp {^\[WARNING STA-1122\]} $line]} {
    incr notes
  }
}
puts "FIGURE library_notes $notes"

tee -quiet -variable setup_text {check_setup -verbose -unconstrained_endpoints}
set unconstrained 0
set parsed 0
foreach line [split $setup_text "\n"] {
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $line -> count]} {
    set unconstrained $count
    set parsed 1
  }
}
if {!$parsed && [string trim $setup_text] ne ""} {
  fault "check_setup printed what this script cannot read: [lindex [split [string trim $setup_text] "\n"] 0]"
}
puts "FIGURE unconstrained_endpoints $unconstrained"
if {$unconstrained > 0} {
  set shown 0
  foreach line [split $setup_text "\n"] {
    if {$shown < 10 && [regexp {^\s+\S} $line]} {
      puts "  [string trim $line]"
      incr shown
    }
  }
  fault "$unconstrained endpoints are unconstrained"
}

# ------------------------------------------------------------------
# Macros: legal on their own, standard cells aside
# ------------------------------------------------------------------

# Global placement leaves the standard cells unlegalised. They are
# legalised in memory first (nothing is written back), so every fault
# that check_placement still finds is a real one.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
puts "FIGURE macros [llength $macros]"

if {[catch {detailed_placement} message]} {
  fault "the standard cells cannot be legalised around the macros: $message"
}
set placement_report $::env(RESULTS_DIR)/placed_checks_placement.json
file delete -force $placement_report
if {[catch {check_placement -verbose -report_file_name $placement_report} message]} {
  fault "check_placement: $message"
}

set core [$block getCoreArea]
foreach inst $macros {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "macro $name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name is not inside the core"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set box [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set other [[lindex $macros $j] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
        [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      fault "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# ------------------------------------------------------------------
# Supplies: every supply pin of every instance on a net
# ------------------------------------------------------------------

set open_pins {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts "FIGURE supply_pins $supply_pins"
puts "FIGURE supply_pins_open [llength $open_pins]"
if {$supply_pins == 0} {
  fault "no supply pins found, so none could be checked"
}
if {[llength $open_pins] > 0} {
  fault "[llength $open_pins] supply pins are unconnected, such as [lrange $open_pins 0 4]"
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

set out [open $verdict_file w]
if {$faults > 0} {
  puts $out fail
  puts "placed_checks: $faults faults"
} else {
  puts $out pass
  puts "placed_checks: no faults"
}
close $out
