# ------------------------------------------------------------------
# strip_cut.tcl: nets that cross the strip at given x, from the global route
# ------------------------------------------------------------------

# Every east-west wire of the top runs in the strip under the partitions,
# on its horizontal layers. This counts, at each cut x in STRIP_CUTS (um),
# the signal nets whose global route guides on a horizontal layer cross the
# cut inside the strip, and the spread of those nets' pins along x. It reads
# the global route stage's database and changes nothing.

source [file join [file dirname [info script]] plan.tcl]

read_db $::env(RESULTS_DIR)/5_1_grt.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_top [expr {round([lindex $::plan(bank_group_0) 1] * $dbu)}]
if {![info exists ::env(STRIP_CUTS)] || [llength $::env(STRIP_CUTS)] == 0} {
  error "strip_cut: STRIP_CUTS names no cut"
}
set guides 0
foreach net [$block getNets] {
  incr guides [llength [$net getGuides]]
}
if {$guides == 0} {
  error "strip_cut: the database holds no global route guides"
}

foreach cut $::env(STRIP_CUTS) {
  set x [expr {round($cut * $dbu)}]
  set crossing 0
  set spans [dict create "under 5" 0 "5 to 15" 0 "15 to 40" 0 "40 to 100" 0 "100 and over" 0]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set hit 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[[$guide getLayer] getDirection] eq "HORIZONTAL"
          && [$box xMin] < $x && [$box xMax] > $x && [$box yMin] < $strip_top} {
        set hit 1
        break
      }
    }
    if {!$hit} {
      continue
    }
    incr crossing
    set xs {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $dbu}]
    if {$span < 5} {
      dict incr spans "under 5"
    } elseif {$span < 15} {
      dict incr spans "5 to 15"
    } elseif {$span < 40} {
      dict incr spans "15 to 40"
    } elseif {$span < 100} {
      dict incr spans "40 to 100"
    } else {
      dict incr spans "100 and over"
    }
  }
  puts "FIGURE strip_cut_nets x=$cut $crossing"
  dict for {range count} $spans {
    puts "  pins spread $range um: $count"
  }
}
