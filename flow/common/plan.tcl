# ------------------------------------------------------------------
# plan.tcl: partition placements and grid pattern of the unit
# ------------------------------------------------------------------

# Partition placements at the top, lower-left corner and orientation (um)
set ::plan(bank_group_0)  {0.000   11.904  R0}
set ::plan(bank_group_1)  {0.000   128.544 R0}
set ::plan(copy_engine)   {207.360 11.904  R0}
set ::plan(bank_group_2)  {298.728 11.904  MY}
set ::plan(bank_group_3)  {298.728 128.544 MY}
set ::plan(die)           {494.856 233.280}

# Height of the upper groups over the lower ones, as the copy engine sees
# it; a multiple of 4.32 um keeps both group bands on its tracks and clear
# of its straps
set ::plan(upper_shift)   116.640

# Inner-edge band of a bank group starts here (group coordinates)
set ::plan(inner_band_low) 10.000

# ------------------------------------------------------------------
# Supply straps, in the top's coordinates
# ------------------------------------------------------------------

# Every level puts its M5 and M6 straps on this pattern, so pins can
# stay clear of them and the top's channel straps line up with the
# partitions' own. VDD and VSS alternate at half the pitch, which keeps
# the pattern whole in the mirrored groups: their right edge sits at
# twice the phase, modulo the half pitch.
set ::plan(m5_strap)      {width 0.120 pitch 4.320 phase 1.188}
set ::plan(m6_strap)      {width 0.288 pitch 4.320 phase 1.008}

# The top's M7 straps run over every partition and cross their M6 straps
set ::plan(m7_strap)      {width 0.544 pitch 10.800 phase 2.000}

# Strap centres of one layer in a block's own coordinates, both nets
proc plan_strap_centres {layer origin low high} {
  set strap $::plan([string tolower $layer]_strap)
  set pitch [expr {[dict get $strap pitch] / 2.0}]
  set first [expr {[dict get $strap phase] - $origin}]
  set first [expr {$first - floor(($first - $low) / $pitch) * $pitch}]
  set centres {}
  for {set c $first} {$c <= $high} {set c [expr {$c + $pitch}]} {
    lappend centres $c
  }
  return $centres
}

# First VDD strap of one layer inside a grid area that starts at low, as
# add_pdn_stripe's offset, which counts to the strap's centre
proc plan_strap_offset {layer origin low} {
  set strap $::plan([string tolower $layer]_strap)
  set pitch [dict get $strap pitch]
  set centre [expr {[dict get $strap phase] - $origin - $low}]
  set centre [expr {$centre - floor($centre / $pitch) * $pitch}]
  return [format %.4f $centre]
}

# Spacing that puts the VSS strap half a pitch after the VDD strap
proc plan_strap_spacing {layer} {
  set strap $::plan([string tolower $layer]_strap)
  return [format %.4f [expr {[dict get $strap pitch] / 2.0 - [dict get $strap width]}]]
}
