# ------------------------------------------------------------------
# partition_pdn.tcl: power grid of a partition and its SRAMs
# ------------------------------------------------------------------

# Needs pdn_origin (the partition's place at the top) and pdn_macros
lassign $pdn_origin origin_x origin_y
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_y0 [expr {double([[$block getCoreArea] yMin]) / $dbu}]

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rows and straps; the M6 straps are the pins the top lands on
define_pdn_grid -name core -voltage_domains CORE -pins {M6} -starts_with GROUND
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -pitch 4.320 \
  -spacing [plan_strap_spacing M5] -offset [plan_strap_offset M5 $origin_x $core_x0]
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 4.320 \
  -spacing [plan_strap_spacing M6] -offset [plan_strap_offset M6 $origin_y $core_y0]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs: M5 straps across the M4 supply pins
# A halo of 0.5 um keeps the core straps within 1 um of a macro, which the
# cells beside it need: with 1 um the straps stopped there and the drop
# next to the macros reached 0.71% (run 017).
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $pdn_macros \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.120 -pitch 2.160 -spacing 0.960 -offset 0.500
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# ------------------------------------------------------------------
# Straps at row ends beside the macros
# ------------------------------------------------------------------

# The rows stop 1 um short of a macro, so the core strap nearest it can
# stand in the gap with no rail under it. The rail ends beside the macro
# then hang up to 4.1 um from a strap of their own net, which gave 0.51%
# drop in the bank group and 0.58% in the copy engine (run 018). Every row
# end farther from its net than half the pitch, the most an inner rail
# sees, gets an M5 strap of that net just inside it, and pdngen adds the
# vias.
set core [$block getCoreArea]
set m5 [[ord::get_db_tech] findLayer M5]
set tracks [[$block findTrackGrid $m5] getGridX]
set strap_width [expr {round(0.120 * $dbu)}]
set half_pitch [expr {round([dict get $::plan(m5_strap) pitch] / 2.0 * $dbu)}]

# Centres three strap widths apart, because pdngen cut a core strap that
# ran 0.14 um from one drawn here
set clearance [expr {3 * $strap_width}]

# First M5 track at or past x, going inward
proc pdn_track_inside {x inward tracks} {
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]
  set steps [expr {double($x - $origin) / $step}]
  set steps [expr {$inward > 0 ? ceil($steps) : floor($steps)}]
  return [expr {$origin + int($steps) * $step}]
}

# Core strap centres and their nets, ground first, and later the added ones
set phase [expr {round(([dict get $::plan(m5_strap) phase] - $origin_x) * $dbu)}]
set centres {}
set core_x1 [expr {double([$core xMax]) / $dbu}]
foreach centre [plan_strap_centres M5 $origin_x [expr {$core_x0 - 5.0}] [expr {$core_x1 + 5.0}]] {
  set centre [expr {round($centre * $dbu)}]
  lappend centres $centre [expr {(($centre - $phase) / $half_pitch) % 2 ? "VDD" : "VSS"}]
}

# Rows of equal span, joined into runs of abutting rows
set spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spans [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
}
set runs {}
dict for {span heights} $spans {
  set heights [lsort -integer -index 0 $heights]
  lassign [lindex $heights 0] low high
  foreach height [lrange $heights 1 end] {
    if {[lindex $height 0] > $high} {
      lappend runs $span $low $high
      set low [lindex $height 0]
    }
    set high [expr {max($high, [lindex $height 1])}]
  }
  lappend runs $span $low $high
}

set added 0
foreach {span low high} $runs {
  lassign $span x0 x1
  set ends {}
  if {$x0 > [$core xMin]} {
    lappend ends $x0 1
  }
  if {$x1 < [$core xMax]} {
    lappend ends $x1 -1
  }
  foreach {end inward} $ends {
    foreach net {VDD VSS} {
      set reach inf
      foreach {centre strap_net} $centres {
        if {$strap_net eq $net && $centre >= $x0 && $centre <= $x1} {
          set reach [expr {min($reach, abs($centre - $end))}]
        }
      }
      if {$reach <= $half_pitch} {
        continue
      }

      set x [pdn_track_inside [expr {$end + $inward * $strap_width}] $inward $tracks]
      set moved 1
      while {$moved} {
        set moved 0
        foreach {centre strap_net} $centres {
          if {abs($centre - $x) < $clearance} {
            set x [pdn_track_inside [expr {$centre + $inward * $clearance}] $inward $tracks]
            set moved 1
          }
        }
      }
      if {$x < $x0 || $x > $x1} {
        puts [format "pdn: no room for a %s strap in the rows from %.3f to %.3f" \
          $net [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}]]
        continue
      }

      set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
      odb::dbSBox_create $wire $m5 [expr {$x - $strap_width / 2}] [expr {$low - $strap_width / 2}] \
        [expr {$x + $strap_width / 2}] [expr {$high + $strap_width / 2}] STRIPE
      lappend centres $x $net
      incr added
      puts [format "pdn: %s strap at %.3f from %.3f to %.3f, row end %.3f was %.2f um from its net" \
        $net [expr {double($x) / $dbu}] [expr {double($low) / $dbu}] [expr {double($high) / $dbu}] \
        [expr {double($end) / $dbu}] [expr {double($reach) / $dbu}]]
    }
  }
}
puts "pdn: $added straps at row ends beside the macros"
