# Pin placement by edge

# List the ports that match any of the patterns, in pattern order and bit order
proc hbp_ports { patterns } {
  set block [ord::get_db_block]
  set names {}
  foreach bterm [$block getBTerms] {
    lappend names [$bterm getName]
  }
  set ordered {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lsearch -all -inline -glob $names $pattern]]
    if { $matched == {} } {
      utl::error FLW 701 "No port matches $pattern."
    }
    foreach name $matched {
      if { [lsearch -exact $ordered $name] < 0 } {
        lappend ordered $name
      }
    }
  }
  return $ordered
}

# Spread ports evenly along part of one die edge, on tracks of one layer
# The span runs from low to high along the edge, in microns, and pins keep at
# least two tracks apart, so the count that fits is reported and enforced.
proc hbp_edge_pins { side layer_name ports low high } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set pitch [expr { [$layer getPitch] / double($dbu) }]
  set width [expr { [$layer getWidth] / double($dbu) }]
  set die [$block getDieArea]
  set die_width [expr { [$die dx] / double($dbu) }]
  set die_height [expr { [$die dy] / double($dbu) }]

  # Check the edge capacity
  set count [llength $ports]
  set capacity [expr { int(($high - $low) / (2 * $pitch)) }]
  puts [format "pins: %s edge, %s, %d pins in %.2f um, room for %d" \
    $side $layer_name $count [expr { $high - $low }] $capacity]
  if { $count > $capacity } {
    utl::error FLW 702 "$count pins do not fit on the $side edge ($capacity tracks)."
  }
  if { $count == 0 } {
    return
  }

  # Place each pin on its own track
  set step [expr { max(2, int(($high - $low) / ($count * $pitch))) * $pitch }]
  set start [expr { $low + (($high - $low) - ($count - 1) * $step) / 2.0 }]
  set length [expr { 4 * $pitch }]
  set index 0
  foreach port $ports {
    set along [expr { $start + $index * $step }]
    switch $side {
      west { set location [list 0 $along] }
      east { set location [list $die_width $along] }
      south { set location [list $along 0] }
      north { set location [list $along $die_height] }
    }
    if { $side == "west" || $side == "east" } {
      set size [list $length $width]
    } else {
      set size [list $width $length]
    }
    place_pin -pin_name $port -layer $layer_name -location $location \
      -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Refuse a signal port that no edge took
proc hbp_check_all_pins_placed { } {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [llength [$bterm getBPins]] == 0 } {
      lappend missing [$bterm getName]
    }
  }
  if { $missing != {} } {
    utl::error FLW 703 "[llength $missing] ports have no edge, [lindex $missing 0] among them."
  }
}
