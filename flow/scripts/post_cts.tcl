# After the clock tree

source [file join [file dirname [info script]] timing_summary.tcl]

# Take the macro clock pins and hbp_driver_of from the hook before the tree
set block [ord::get_db_block]

# Name the net on a cell's output
proc hbp_output_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# List the tree cells that drive upright register clock pins under a root net
# The walk passes buffers and inverters and stops at clock gates, so a cell
# found here is clocked like the ungated registers.
proc hbp_register_leaves { root registers } {
  set leaves {}
  set queue [list [list $root 0]]
  while { [llength $queue] > 0 } {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    set clocks_registers 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if { [dict exists $registers [$inst getName]] } {
        set clocks_registers 1
      } elseif { [regexp {^(BUF|HB)} $master_name] } {
        lappend queue [list [hbp_output_of $inst] $inverted]
      } elseif { [regexp {^(INV|CKINV)} $master_name] } {
        lappend queue [list [hbp_output_of $inst] [expr { !$inverted }]]
      }
    }
    set driver [hbp_driver_of $net]
    if { $clocks_registers && !$inverted && $driver != {} } {
      lappend leaves $driver
    }
  }
  return $leaves
}

# Hang each macro clock pin on a copy of the nearest register leaf driver
# The copy takes the leaf driver's input, so the macro is clocked with the
# registers around it, and the leaf keeps its own load.
set registers [dict create]
foreach cell [all_registers -edge_triggered] {
  dict set registers [get_full_name $cell] 1
}
set index 0
foreach pin $::hbp_macro_clock_pins {
  lassign $pin iterm root
  set leaves [hbp_register_leaves $root $registers]
  if { [llength $leaves] == 0 } {
    utl::error FLW 751 "No register leaf under [$root getName] for [[$iterm getInst] getName]."
  }
  set box [$iterm getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set nearest {}
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $nearest == {} || $distance < $best } {
      set nearest $leaf
      set best $distance
    }
  }

  # Copy the leaf driver beside it and wire the copy to the macro pin
  set name "macro_clock_$index"
  set copy [odb::dbInst_create $block [$nearest getMaster] $name]
  lassign [$nearest getLocation] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  foreach leaf_pin [$nearest getITerms] {
    if { [$leaf_pin isInputSignal] && [$leaf_pin getNet] != "NULL" } {
      [$copy findITerm [[$leaf_pin getMTerm] getName]] connect [$leaf_pin getNet]
    }
  }
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  foreach copy_pin [$copy getITerms] {
    if { [$copy_pin isOutputSignal] } {
      $copy_pin connect $net
    }
  }
  $iterm connect $net
  puts [format "cts: %s/%s on %s, a copy of %s %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] $name [$nearest getName] [expr { $best / double([$block getDbUnitsPerMicron]) }]]
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# Reorder the scan chains by clock leaf
source [file join [file dirname [info script]] scan_reorder.tcl]
hbp_reorder_chains

# Read the constraints again with the tree built
# The port budgets then count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

# Ask the core clock's output ports for more hold than the constraints do
# A metal-only stepping built from this layout can add no buffer, and its
# reroutes and its flat timing's reference register have cost the ports up to
# 6 ps of hold; the margin stays in the constraints of the later stages.
if { [info exists ::env(OUTPUT_HOLD_MARGIN)] } {
  set_output_delay {*}[at_mean_arrival clk] -min [expr { -$::env(OUTPUT_HOLD_MARGIN) }] \
    [get_ports -filter "direction == output" {e_* w_*}]
}

# Leave the scan enable free, so that hold is repaired on the shift paths too
unset_case_analysis [get_ports scan_en]

# Repair setup and hold on both corners, hold without margin
# Hold is repaired again on the global routes with the margin. The wire
# estimates of the placement are too far from the routes for a margin here to
# last, so padding here would be paid for twice.
set ::env(HOLD_SLACK_MARGIN) 0
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
hbp_timing_summary cts
