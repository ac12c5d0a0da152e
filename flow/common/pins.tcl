# ------------------------------------------------------------------
# pins.tcl: pin slots on a block edge, from its tracks
# ------------------------------------------------------------------

# Bit names of a port, lowest bit first
proc port_bits {name {msb -1} {lsb 0}} {
  if {$msb < 0} {
    return [list $name]
  }
  set bits {}
  for {set i $lsb} {$i <= $msb} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Bits of one element of a packed bus (element index, element width)
proc port_slice {name index width} {
  return [port_bits $name [expr {($index + 1) * $width - 1}] [expr {$index * $width}]]
}

# Track centres of a layer across an edge (um); every second track
# unless every is 1
proc edge_tracks {layer_name low high {every 2}} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set dbu [$block getDbUnitsPerMicron]
  if {[$layer getDirection] == "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set positions {}
  set count 0
  foreach track $tracks {
    set position [expr {double($track) / $dbu}]
    if {$position < $low || $position > $high} {
      continue
    }
    if {$count % $every == 0} {
      lappend positions $position
    }
    incr count
  }
  return $positions
}

# Tracks of one layer in a band that are clear of its straps
proc clear_tracks {layer_name low high origin {every 2}} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set wire [expr {double([$layer getWidth]) / $dbu}]
  set space [expr {double([$layer getSpacing]) / $dbu}]
  set centres {}
  set clearance 0.0
  if {[info exists ::plan([string tolower $layer_name]_strap)]} {
    set strap $::plan([string tolower $layer_name]_strap)
    set centres [plan_strap_centres $layer_name $origin [expr {$low - 5.0}] [expr {$high + 5.0}]]
    set clearance [expr {[dict get $strap width] / 2.0 + $wire / 2.0 + $space}]
  }
  set positions {}
  foreach position [edge_tracks $layer_name $low $high $every] {
    set clear 1
    foreach centre $centres {
      if {abs($position - $centre) < $clearance} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend positions $position
    }
  }
  return $positions
}

# Slots of several layers in a band, clear of straps, sorted by position
proc band_slots {layers low high origin} {
  set slots {}
  foreach layer_name $layers {
    foreach position [clear_tracks $layer_name $low $high $origin] {
      lappend slots [list $position $layer_name]
    }
  }
  return [lsort -real -index 0 $slots]
}

# A slot on the track next to each given slot, same layer, clear of
# straps and of every slot in taken. The next track up is tried first,
# then the next down, then further out. Beside a strap, where a layer
# has no free track left, the nearest free track of another layer serves.
proc partner_slots {slots taken origin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set used [dict create]
  foreach slot $taken {
    dict set used [format {%s %.0f} [lindex $slot 1] [expr {[lindex $slot 0] * $dbu}]] 1
  }
  set sorted [lsort -real -index 0 $slots]
  set low [expr {[lindex $sorted 0 0] - 2.0}]
  set high [expr {[lindex $sorted end 0] + 2.0}]
  set free [dict create]
  set pitches [dict create]
  foreach slot $slots {
    set layer_name [lindex $slot 1]
    if {[dict exists $free $layer_name]} {
      continue
    }
    set every [edge_tracks $layer_name $low $high 1]
    dict set pitches $layer_name [expr {round(([lindex $every 1] - [lindex $every 0]) * $dbu)}]
    set tracks {}
    foreach track [clear_tracks $layer_name $low $high $origin 1] {
      lappend tracks [expr {round($track * $dbu)}]
    }
    dict set free $layer_name [lsort -integer $tracks]
  }
  # First the next track up or down for every slot, so that a slot far
  # from its partner never takes the track that a later slot needs
  set found [dict create]
  foreach round {near far} {
    set index 0
    foreach slot $slots {
      if {[dict exists $found $index]} {
        incr index
        continue
      }
      lassign $slot position layer_name
      set pitch [dict get $pitches $layer_name]
      set here [expr {round($position * $dbu)}]
      set tracks [dict get $free $layer_name]
      set steps [expr {$round eq "near" ? {1 -1} : {2 -2 3 -3 4 -4 5 -5}}]
      foreach step $steps {
        set track [expr {$here + $step * $pitch}]
        set key [format {%s %d} $layer_name $track]
        if {![dict exists $used $key] && [lsearch -sorted -integer $tracks $track] >= 0} {
          dict set found $index [list $track $layer_name]
          dict set used $key 1
          break
        }
      }
      if {$round eq "far" && ![dict exists $found $index]} {
        set best {}
        dict for {other other_tracks} $free {
          foreach track $other_tracks {
            if {[dict exists $used [format {%s %d} $other $track]]} {
              continue
            }
            set distance [expr {abs($track - $here)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
              set best [list $distance $track $other]
            }
          }
        }
        if {$best eq "" || [lindex $best 0] > 20 * $pitch} {
          error "pins: no free track near $layer_name at $position"
        }
        dict set found $index [lrange $best 1 2]
        dict set used [format {%s %d} [lindex $best 2] [lindex $best 1]] 1
      }
      incr index
    }
  }

  set partners {}
  for {set index 0} {$index < [llength $slots]} {incr index} {
    lassign [dict get $found $index] track layer_name
    lappend partners [list [expr {double($track) / $dbu}] $layer_name]
  }
  return $partners
}

# First slots of a band, packed from its low end
proc packed_slots {slots count what} {
  if {[llength $slots] < $count} {
    error "pins: $what needs $count slots, the band has [llength $slots]"
  }
  return [lrange $slots 0 [expr {$count - 1}]]
}

# Slots spread evenly over a band
proc spread_slots {slots count what} {
  set total [llength $slots]
  if {$total < $count} {
    error "pins: $what needs $count slots, the band has $total"
  }
  set chosen {}
  for {set i 0} {$i < $count} {incr i} {
    lappend chosen [lindex $slots [expr {int(($i + 0.5) * $total / $count)}]]
  }
  return $chosen
}

# Slots of the band where a bank group's inner edge meets the copy
# engine, shifted to a block whose lower edge lies shift below the group's
proc group_band_slots {origin_y shift count} {
  set low [expr {$::plan(inner_band_low) + $shift}]
  set slots [band_slots {M4 M6} $low [expr {$low + 95.0}] $origin_y]
  return [packed_slots $slots $count "group band at $low"]
}

# Place pins on slots of one edge (N, S, E or W), in order
proc place_on_slots {edge names slots} {
  if {[llength $names] != [llength $slots]} {
    error "pins: [llength $names] pins for [llength $slots] slots on edge $edge"
  }
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set xmin [expr {double([$die xMin]) / $dbu}]
  set ymin [expr {double([$die yMin]) / $dbu}]
  set xmax [expr {double([$die xMax]) / $dbu}]
  set ymax [expr {double([$die yMax]) / $dbu}]
  foreach name $names slot $slots {
    lassign $slot position layer_name
    if {[$block findBTerm $name] == "NULL"} {
      error "pins: no port $name"
    }
    set layer [$tech findLayer $layer_name]
    set width [expr {double([$layer getWidth]) / $dbu}]
    set depth [expr {6.0 * double([$layer getPitch]) / $dbu}]
    switch $edge {
      N {set location [list $position [expr {$ymax - $depth / 2.0}]]; set size [list $width $depth]}
      S {set location [list $position [expr {$ymin + $depth / 2.0}]]; set size [list $width $depth]}
      E {set location [list [expr {$xmax - $depth / 2.0}] $position]; set size [list $depth $width]}
      W {set location [list [expr {$xmin + $depth / 2.0}] $position]; set size [list $depth $width]}
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
  }
}

# Every port bit placed exactly once
proc check_all_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getFirstPinPlacementStatus] == "NONE"} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] > 0} {
    error "pins: [llength $missing] ports have no place, such as [lrange $missing 0 4]"
  }
}
