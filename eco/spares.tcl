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

# Read a net's wiring as a list of the wire decoder's steps
# Each step is its opcode, its operands and the junction id that later
# branches name; paths carry their layer and wire type, and a path's
# non-default rule follows it as a step of its own.
proc eco_wire_steps { net } {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  while { 1 } {
    set opcode [$decoder next]
    switch -- $opcode {
      0 { lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]] }
      1 { lappend steps [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
      2 { lappend steps [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
      3 { lappend steps [list vwire [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
      4 { lappend steps [list point [$decoder getPoint] [$decoder getJunctionId]] }
      5 { lappend steps [list point [$decoder getPoint_ext] [$decoder getJunctionId]] }
      6 { lappend steps [list via [[$decoder getVia] getName] [$decoder getJunctionId]] }
      7 { lappend steps [list tech_via [[$decoder getTechVia] getName] [$decoder getJunctionId]] }
      8 { lappend steps [list rect [$decoder getRect]] }
      9 {
        set iterm [$decoder getITerm]
        lappend steps [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      10 { lappend steps [list bterm [[$decoder getBTerm] getName]] }
      11 { lappend steps [list rule [[[$decoder getRule] getNonDefaultRule] getName]] }
      12 { break }
      default { utl::error ECO 111 "Net [$net getName] has wire opcode $opcode, which the ECO cannot read." }
    }
  }
  return $steps
}

# Tell whether two decoded wirings have the same shapes, whatever their wire types
proc eco_same_shapes { steps other } {
  set types {ROUTED * FIXED * COVER * NOSHIELD * SHIELD *}
  return [expr { [string map $types $steps] eq [string map $types $other] }]
}

# Write a net's wiring again from its decoded steps
# With a type, every path gets it; without one, each keeps its own.
proc eco_wire_write { net steps { type "" } } {
  set block [ord::get_db_block]
  set tech [[$block getDb] getTech]
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  array set junction {}
  set count [llength $steps]
  for { set i 0 } { $i < $count } { incr i } {
    set step [lindex $steps $i]
    set kind [lindex $step 0]
    set path_type [expr { $type eq "" ? [lindex $step end] : $type }]
    set rule NULL
    if { $kind == "path" || $kind == "junction" } {
      set next [lindex $steps [expr { $i + 1 }]]
      if { [lindex $next 0] == "rule" } {
        set ndr [$block findNonDefaultRule [lindex $next 1]]
        if { $ndr == "NULL" } {
          set ndr [$tech findNonDefaultRule [lindex $next 1]]
        }
        set rule [$ndr getLayerRule [$tech findLayer [lindex $step [expr { $kind == "path" ? 1 : 2 }]]]]
      }
    }
    switch -- $kind {
      path {
        set layer [$tech findLayer [lindex $step 1]]
        if { $rule != "NULL" } {
          $encoder newPath $layer $path_type $rule
        } else {
          $encoder newPath $layer $path_type
        }
      }
      junction {
        if { $rule != "NULL" } {
          $encoder newPath $junction([lindex $step 1]) $path_type $rule
        } else {
          $encoder newPath $junction([lindex $step 1]) $path_type
        }
      }
      short { $encoder newPathShort $junction([lindex $step 1]) [$tech findLayer [lindex $step 2]] $path_type }
      vwire { $encoder newPathVirtualWire $junction([lindex $step 1]) [$tech findLayer [lindex $step 2]] $path_type }
      point { set junction([lindex $step 2]) [$encoder addPoint {*}[lindex $step 1]] }
      via { set junction([lindex $step 2]) [$encoder addVia [$block findVia [lindex $step 1]]] }
      tech_via { set junction([lindex $step 2]) [$encoder addTechVia [$tech findVia [lindex $step 1]]] }
      rect { $encoder addRect {*}[lindex $step 1] }
      iterm { $encoder addITerm [[$block findInst [lindex $step 1]] findITerm [lindex $step 2]] }
      bterm { $encoder addBTerm [$block findBTerm [lindex $step 1]] }
      rule { }
    }
  }
  $encoder end
}

# Route the changed nets again on the routing layers, leaving every other wire in place
# Nets that lost a pin lose their old wiring first, since it still reaches
# that pin, and nets that only gained pins keep theirs and gain a branch.
# Antennas are mended with metal bridges alone, since the router would
# otherwise add repeaters, and A1 adds no cell.
# The detailed router may also move wires of nets that the ECO does not
# change, where the new wires crowd them. Every such net gets its A0 wiring
# back as fixed wires, the changed nets are routed afresh around them, and
# once no other net moves, the restored wiring is marked routed again, so
# that only the changed nets differ from A0.
proc eco_route { } {
  set block [ord::get_db_block]
  set changed [concat $::eco_lost_pins $::eco_gained_pins]
  set kept {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [lsearch -exact $changed $net] >= 0 || [$net getWire] == "NULL" } {
      continue
    }
    lappend kept $net
    set ::eco_a0_wiring([$net getName]) [eco_wire_steps $net]
  }
  puts "eco: [llength $kept] nets that the ECO does not change keep their A0 wiring"
  foreach net $::eco_lost_pins {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  eco_detailed_route
  set restored {}
  for { set round 1 } { 1 } { incr round } {
    set moved {}
    foreach net $kept {
      if { ![eco_same_shapes [eco_wire_steps $net] $::eco_a0_wiring([$net getName])] } {
        lappend moved $net
      }
    }
    puts "eco: round $round: the router moved [llength $moved] nets that the ECO does not change[expr { [llength $moved] ? {: } : {} }][join [lmap net $moved { $net getName }] {, }]"
    if { [llength $moved] == 0 } {
      break
    }
    if { $round == 4 } {
      utl::error ECO 112 "The router still moves [llength $moved] nets that the ECO does not change after $round rounds."
    }
    global_route -start_incremental
    foreach net $moved {
      eco_wire_write $net $::eco_a0_wiring([$net getName]) FIXED
      if { [lsearch -exact $restored $net] < 0 } {
        lappend restored $net
      }
    }
    foreach net $changed {
      set wire [$net getWire]
      if { $wire != "NULL" } {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    eco_detailed_route
  }
  foreach net $restored {
    eco_wire_write $net $::eco_a0_wiring([$net getName])
  }
  foreach net $restored {
    if { [eco_wire_steps $net] != $::eco_a0_wiring([$net getName]) } {
      utl::error ECO 113 "Net [$net getName] did not get its A0 wiring back."
    }
  }
  if { [llength $restored] } {
    puts "eco: [llength $restored] nets got their A0 wiring back"
  }
}

# Run the detailed router on the layout's routing layers
proc eco_detailed_route { } {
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
