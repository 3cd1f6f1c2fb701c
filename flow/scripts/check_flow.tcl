# Flow checks after global placement

# Load the globally placed design, or a DEF given in its place
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if { [info exists ::env(FLOW_CHECK_DEF)] } {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(FLOW_CHECK_DEF)
  set logs {}
} else {
  read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
  set logs [glob -nocomplain $::env(LOG_DIR)/1_*.log $::env(LOG_DIR)/2_*.log $::env(LOG_DIR)/3_*.log]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# Read the level's own constraints, noting each query that finds nothing
set ::unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename ::$query ::hbp_all_$query
  proc ::$query { args } [string map [list QUERY $query] {
    set found [::hbp_all_QUERY {*}$args]
    if { [llength $found] == 0 && [lsearch -exact $args -quiet] < 0 } {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(SDC_FILE)
foreach query $queries {
  rename ::$query {}
  rename ::hbp_all_$query ::$query
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Fail on a constraint that matches nothing, here or in any stage's log
foreach query $::unmatched {
  puts "check: constraint query matches nothing: $query"
}
set unmatched [llength $::unmatched]
foreach log $logs {
  set file [open $log]
  foreach line [split [read $file] "\n"] {
    if { [regexp {(STA|ORD)-[0-9]+\] .*(not found|does nothing|matches nothing)} $line] } {
      puts "check: unmatched constraint in [file tail $log]: $line"
      incr unmatched
    }
  }
  close $file
}
puts "check: $unmatched constraints that match nothing"
incr failures $unmatched

# Fail on an unconstrained endpoint
set report [file join $::env(LOG_DIR) check_setup.txt]
check_setup -verbose -unconstrained_endpoints -no_clock > $report
set file [open $report]
set text [string trim [read $file]]
close $file
if { $text != "" } {
  puts "check: unconstrained endpoints or unclocked registers:"
  puts $text
  incr failures
} else {
  puts "check: every endpoint is constrained and every register clocked"
}

# Fail on a clock gate of the netlist that the layout lost
if { ![info exists ::env(FLOW_CHECK_DEF)] } {
  set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
  set gates_in_netlist [regexp -all -line {^\s*ICGx\S+\s} [read $netlist]]
  close $netlist
  set gates_placed 0
  foreach inst [$block getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      incr gates_placed
    }
  }
  puts "check: $gates_in_netlist clock gates in the netlist, $gates_placed in the layout"
  if { $gates_placed < $gates_in_netlist } {
    puts "check: clock gates were lost"
    incr failures
  }
}

# Fail on an illegal macro: unplaced, off the grid, outside the core or overlapping
set grid [expr { int([[ord::get_db_tech] getManufacturingGrid]) }]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] != "FIRM" && [$inst getPlacementStatus] != "LOCKED" && [$inst getPlacementStatus] != "FIXED" } {
    puts "check: macro $name is not fixed ([$inst getPlacementStatus])"
    incr failures
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    puts "check: macro $name is off the manufacturing grid"
    incr failures
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    puts "check: macro $name lies outside the core"
    incr failures
  }
  foreach other $boxes {
    lassign $other other_name other_box
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      puts "check: macro $name overlaps $other_name"
      incr failures
    }
  }
  lappend boxes [list $name $box]
}
puts "check: [llength $boxes] macros checked"

# Fail on a supply pin without a supply net, or a supply net with open parts
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      if { $open_pins < 10 } {
        puts "check: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr open_pins
    }
  }
}
puts "check: $open_pins supply pins off their nets"
incr failures $open_pins
# Cells are not on their rows before detailed placement, so only the grid and
# the macros' pins are checked then
set legal [expr { [info exists ::env(FLOW_CHECK_LEGAL)] && $::env(FLOW_CHECK_LEGAL) }]
set grid_options [expr { $legal ? {} : {-floorplanning} }]
foreach net [$block getNets] {
  if { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
    # Take a net without pins, the top's, as fed at its bumps on the M9 straps
    set options $grid_options
    if { [llength [$net getBTerms]] == 0 } {
      lappend options -dont_require_terminals
    }
    if { [catch { check_power_grid -net [$net getName] {*}$options } message] } {
      puts "check: supply net [$net getName] has open parts: $message"
      incr failures
    } else {
      puts "check: supply net [$net getName] is connected"
    }
  }
}

# Fail on a macro whose supply pins no via of the grid reaches
# A macro's supply pins lie on its highest pin layer; the grid must drop vias
# onto them inside its outline, for each supply net.
set reached [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] != "POWER" && [$net getSigType] != "GROUND" } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] } {
        continue
      }
      set via [$sbox getTechVia]
      if { $via == "NULL" } {
        set via [$sbox getBlockVia]
      }
      dict lappend reached "[$net getName] [[$via getBottomLayer] getName]" [$sbox getBox]
    }
  }
}
set unreached 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type != "POWER" && $type != "GROUND") || [$iterm getNet] == "NULL" } {
      continue
    }
    set top_layer 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set top_layer [expr { max($top_layer, [[$geometry getTechLayer] getRoutingLevel]) }]
      }
    }
    set layer_name [[[ord::get_db_tech] findRoutingLayer $top_layer] getName]
    set vias 0
    set key "[[$iterm getNet] getName] $layer_name"
    if { [dict exists $reached $key] } {
      foreach via_box [dict get $reached $key] {
        if { [$via_box xMin] >= [$box xMin] && [$via_box xMax] <= [$box xMax] \
          && [$via_box yMin] >= [$box yMin] && [$via_box yMax] <= [$box yMax] } {
          incr vias
        }
      }
    }
    if { $vias == 0 } {
      puts "check: no via reaches [$inst getName]/[[$iterm getMTerm] getName] on $layer_name"
      incr unreached
    }
  }
}
puts "check: $unreached macro supply pins without a via from the grid"
incr failures $unreached

# Report and stop on any failure
if { $failures > 0 } {
  puts "check: FAILED with $failures faults"
  exit 1
}
set result [open $::env(FLOW_CHECK_RESULT) w]
puts $result "PASS"
close $result
puts "check: PASSED"
