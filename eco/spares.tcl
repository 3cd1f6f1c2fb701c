# Spare cell queries and rewiring

# Spare cells are named spare_N_KIND by the flow's spare script, and each
# cluster ties its inputs to the net spare_N_low.
set ::eco_lost_pins {}
set ::eco_gained_pins {}
set ::eco_used {}

# Tell whether a spare cell is unused: every signal input on its tie net and no output wired
proc eco_spare_free { inst } {
  if { [lsearch -exact $::eco_used [$inst getName]] >= 0 } {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] != "SIGNAL" } {
      continue
    }
    set name [$mterm getName]
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] } {
      if { $name != "QN" && $net != "NULL" } {
        return 0
      }
    } elseif { $name != "SI" && $name != "SE" } {
      if { $net == "NULL" || ![string match spare_*_low [$net getName]] } {
        return 0
      }
    }
  }
  return 1
}

# Find the centre of a cell in microns
proc eco_location { inst } {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# Find the cluster whose members of the given kinds are all free and lie nearest to a point
# The distance is that of the farthest of those members.
proc eco_nearest_cluster { x y kinds } {
  set block [ord::get_db_block]
  set best {}
  set best_distance 1e9
  foreach inst [$block getInsts] {
    if { ![regexp {^spare_([0-9]+)_tie$} [$inst getName] -> index] } {
      continue
    }
    set usable 1
    foreach kind $kinds {
      set member [$block findInst "spare_${index}_$kind"]
      if { $member == "NULL" || ![eco_spare_free $member] } {
        set usable 0
        break
      }
    }
    if { !$usable } {
      continue
    }
    set distance 0.0
    foreach kind $kinds {
      lassign [eco_location [$block findInst "spare_${index}_$kind"]] member_x member_y
      set distance [expr { max($distance, hypot($member_x - $x, $member_y - $y)) }]
    }
    if { $distance < $best_distance } {
      set best_distance $distance
      set best $index
    }
  }
  if { $best == {} } {
    utl::error ECO 100 "No spare cluster with free [join $kinds {, }] is left."
  }
  return [list $best $best_distance]
}

# Take a spare cell for use
proc eco_take { index kind } {
  set inst [[ord::get_db_block] findInst "spare_${index}_$kind"]
  lappend ::eco_used [$inst getName]
  return $inst
}

# Note a net whose wiring changes, by whether it lost a pin or only gained one
proc eco_touch { list_name net } {
  upvar #0 $list_name nets
  if { [lsearch -exact $nets $net] < 0 } {
    lappend nets $net
  }
}

# Move one pin of a cell from its present net to another net
proc eco_connect { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    utl::error ECO 101 "[$inst getName] has no pin $pin."
  }
  set old [$iterm getNet]

  # Lift the spares' and the kept nets' dont_touch for the edit only
  set held {}
  foreach object [list $inst $old $net] {
    if { $object != "NULL" && [$object isDoNotTouch] } {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if { $old != "NULL" } {
    eco_touch ::eco_lost_pins $old
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch ::eco_gained_pins $net
  foreach object $held {
    $object setDoNotTouch 1
  }
  puts [format "eco: %s/%s from %s to %s" [$inst getName] $pin \
    [expr { $old == "NULL" ? "nothing" : [$old getName] }] [$net getName]]
}

# Create the net that a spare cell's output drives
proc eco_output { inst pin name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  eco_connect $inst $pin $net
  return $net
}

# Find a net by its exact name, or stop
proc eco_net { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net == "NULL" } {
    utl::error ECO 102 "No net $name in the A0 layout."
  }
  return $net
}

# Find the net on a pin of a cell
proc eco_pin_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net == "NULL" } {
    utl::error ECO 104 "[$inst getName]/$pin is not connected."
  }
  return $net
}

# Find the cell that drives a net
proc eco_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  utl::error ECO 105 "No cell drives [$net getName]."
}

# Route the changed nets again on the routing layers, leaving every other wire in place
# Nets that lost a pin lose their old wiring first, since it still reaches
# that pin, and nets that only gained pins keep theirs and gain a branch.
# Antennas are mended with metal bridges alone, since the router would
# otherwise add repeaters, and A1 adds no cell.
proc eco_route { } {
  foreach net $::eco_lost_pins {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -bridge_antennas -verbose 1
}

# Find the one instance whose name, read without escapes, matches a regular expression, or stop
proc eco_instance_matching { expression } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp $expression [string map {\\ {}} [$inst getName]]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error ECO 106 "[llength $found] cells match $expression, where one is needed."
  }
  return [lindex $found 0]
}
