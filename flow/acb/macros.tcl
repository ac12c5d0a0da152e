# ------------------------------------------------------------------
# macros.tcl: partitions and channels of the top
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common plan.tcl]

set block [ord::get_db_block]

proc partitions_of {block master_name count} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] == $master_name} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] != $count} {
    error "macros: expected $count of $master_name, found [llength $names]"
  }
  return [lsort -dictionary $names]
}

set groups [partitions_of $block acb_bank_group 4]
set engine [partitions_of $block acb_copy_engine 1]

set placements [list $engine $::plan(copy_engine)]
foreach name $groups index {0 1 2 3} {
  lappend placements $name $::plan(bank_group_$index)
}

foreach {name placement} $placements {
  lassign $placement x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
  puts "macros: $name at $x $y $orientation"
}

source [file join [file dirname [info script]] .. common keepout.tcl]
macro_keepouts [concat $engine $groups]
