# Spare cell clusters

source [file join [file dirname [info script]] common.tcl]

# Each cluster holds one scan flop and one gate of each kind that a metal-only
# change may need, in one row, with the gates' inputs on a tie-low cell. The
# kit has no mux, so AO22 stands for one.
set ::spare_kinds {
  flop SDFHx1_ASAP7_75t_R
  tie TIELOx1_ASAP7_75t_R
  inv INVx1_ASAP7_75t_R
  nand NAND2x1_ASAP7_75t_R
  nor NOR2x1_ASAP7_75t_R
  aoi AOI22x1_ASAP7_75t_R
  oai OAI22x1_ASAP7_75t_R
  ao AO22x1_ASAP7_75t_R
  xor XOR2x1_ASAP7_75t_R
}

# Reach every cell within 25 um from a grid of 22 um at most, and take 2.5% of
# the cell area, half a point over the floor, for the cells that the clock tree
# and the repairs add later
set largest_pitch 22.0
set spare_reach 25.0
set spare_share 0.025

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::site_width [[hbp_site] getWidth]

# Measure one cluster and the standard cells it serves
set ::cluster_width 0
set cluster_area 0.0
foreach {kind master_name} $::spare_kinds {
  set master [[ord::get_db] findMaster $master_name]
  set ::cluster_width [expr { $::cluster_width + [$master getWidth] }]
  set cluster_area [expr { $cluster_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] && [$master getType] != "CORE_WELLTAP" } {
    set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  }
}

# Collect the row segments and what already sits on them
set ::segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::segments [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient]]
}
set placed_cells [dict create]
foreach inst [$block getInsts] {
  if { [$inst isPlaced] && ![[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    dict lappend placed_cells [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Find the free site-aligned span nearest to a point, within a distance
proc spare_free_span { taken x y limit } {
  set width $::cluster_width
  set best {}
  set best_distance $limit
  foreach segment $::segments {
    lassign $segment low row_y high orient
    set dy [expr { abs($row_y - $y) }]
    if { $dy >= $best_distance || $high - $low < $width } {
      continue
    }
    set occupied {}
    if { [dict exists $taken $row_y] } {
      set occupied [lsort -integer -index 0 [dict get $taken $row_y]]
    }

    # Walk the gaps between occupied spans
    set gap_low $low
    foreach interval [concat $occupied [list [list $high $high]]] {
      lassign $interval used_low used_high
      set gap_start [expr { $low + (($gap_low - $low + $::site_width - 1) / $::site_width) * $::site_width }]
      set gap_end [expr { min($used_low, $high) }]
      if { $gap_end - $gap_start >= $width } {
        set wanted [expr { $x - $width / 2 }]
        set wanted [expr { max($gap_start, min($gap_end - $width, $wanted)) }]
        set wanted [expr { $gap_start + (($wanted - $gap_start) / $::site_width) * $::site_width }]
        set distance [expr { $dy + abs($wanted + $width / 2 - $x) }]
        if { $distance < $best_distance } {
          set best_distance $distance
          set best [list $wanted $row_y $orient]
        }
      }
      set gap_low [expr { max($gap_low, $used_high) }]
    }
  }
  return $best
}

# Take a span for a cluster
proc spare_take { taken_name span } {
  upvar $taken_name taken
  lassign $span x y
  dict lappend taken $y [list $x [expr { $x + $::cluster_width }]]
}

# Choose the anchors for one grid pitch
# Grid points off the macros come first. Clusters then line each macro's free
# side edges at half the grid pitch, where metal-only changes to the memories'
# interfaces will need them, and last a cluster goes wherever a placeable point
# is still beyond reach. Members stand up to half a cluster from its centre, so
# anchors keep that much and a micron more inside the reach.
proc spare_anchors { taken pitch reach } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set anchors {}
  set far [expr { 1e9 }]

  # Place the grid
  for { set y [expr { [$core yMin] + $pitch / 2 }] } { $y < [$core yMax] } { incr y $pitch } {
    for { set x [expr { [$core xMin] + $pitch / 2 }] } { $x < [$core xMax] } { incr x $pitch } {
      set span [spare_free_span $taken $x $y [expr { $pitch / 2 }]]
      if { $span != {} } {
        lappend anchors $span
        spare_take taken $span
      }
    }
  }

  # Line the free macro edges
  set near [expr { 4 * $dbu }]
  set step [expr { $pitch / 2 }]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set offset [expr { 3 * $dbu }]
    for { set y [expr { [$box yMin] + $step / 2 }] } { $y < [$box yMax] } { incr y $step } {
      foreach x [list [expr { [$box xMin] - $offset }] [expr { [$box xMax] + $offset }]] {
        if { [spare_covered $anchors $x $y [expr { $step / 2 }]] } {
          continue
        }
        set span [spare_free_span $taken $x $y $near]
        if { $span != {} } {
          lappend anchors $span
          spare_take taken $span
        }
      }
    }
  }

  # Fill what is still beyond reach, sampling every fourth row
  set step [expr { int(2.0 * $dbu) }]
  set row_height [[hbp_site] getHeight]
  foreach segment $::segments {
    lassign $segment low row_y high orient
    if { ($row_y - [$core yMin]) % (4 * $row_height) != 0 } {
      continue
    }
    for { set x $low } { $x < $high } { incr x $step } {
      if { [spare_covered $anchors $x $row_y $reach] } {
        continue
      }
      set span [spare_free_span $taken $x $row_y $far]
      if { $span == {} } {
        utl::error FLW 731 "No room for a spare cluster near ([expr { $x / double($dbu) }], [expr { $row_y / double($dbu) }])."
      }
      lappend anchors $span
      spare_take taken $span
    }
  }
  return $anchors
}

# Tell whether a point lies within reach of a cluster's centre
proc spare_covered { anchors x y reach } {
  foreach anchor $anchors {
    lassign $anchor anchor_x anchor_y
    set dx [expr { double($anchor_x + $::cluster_width / 2 - $x) }]
    set dy [expr { double($anchor_y - $y) }]
    if { $dx * $dx + $dy * $dy <= double($reach) * $reach } {
      return 1
    }
  }
  return 0
}

# Tighten the grid until the clusters take their share of the area
set reach [expr { int(($spare_reach - 1.0) * $dbu - $::cluster_width / 2) }]
for { set pitch_um $largest_pitch } { $pitch_um >= 8.0 } { set pitch_um [expr { $pitch_um - 1.0 }] } {
  set anchors [spare_anchors $placed_cells [expr { int($pitch_um * $dbu) }] $reach]
  set spare_area [expr { [llength $anchors] * $cluster_area }]
  if { $spare_area >= $spare_share * $cell_area } {
    break
  }
}
if { $spare_area < $spare_share * $cell_area } {
  utl::error FLW 732 [format "Spares take under %.1f%% of the standard-cell area." [expr { 100 * $spare_share }]]
}

# Find the fastest clock's net
set fastest {}
foreach clock [all_clocks] {
  if { $fastest == {} || [get_property $clock period] < [get_property $fastest period] } {
    set fastest $clock
  }
}
set clock_port [lindex [get_property $fastest sources] 0]
set clock_net [[$block findBTerm [get_full_name $clock_port]] getNet]

# Build the clusters
set index 0
foreach anchor $anchors {
  lassign $anchor x y orient

  # Name the tie net apart from the tie cell, since a netlist reader refuses a
  # wire and a cell of one name
  set tie_net [odb::dbNet_create $block "spare_${index}_low"]
  foreach {kind master_name} $::spare_kinds {
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master "spare_${index}_$kind"]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr { $x + [$master getWidth] }]

    # Tie the gates' inputs and the flop's data input low, and clock the flop
    foreach mterm [$master getMTerms] {
      set iterm [$inst getITerm $mterm]
      set name [$mterm getName]
      set direction [$mterm getIoType]
      if { [$mterm getSigType] != "SIGNAL" && [$mterm getSigType] != "CLOCK" } {
        continue
      }
      if { $kind == "tie" && $direction == "OUTPUT" } {
        $iterm connect $tie_net
      } elseif { $kind == "flop" && $name == "CLK" } {
        $iterm connect $clock_net
      } elseif { $kind == "flop" && $name != "D" } {
        continue
      } elseif { $direction == "INPUT" } {
        $iterm connect $tie_net
      }
    }

    # Keep the gates as they are; the flop stays free for the clock tree
    if { $kind != "flop" } {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  incr index
}
global_connect

# Report the share of the standard-cell area
puts [format "spares: %d clusters on a %.0f um grid, %.1f um2, %.2f%% of %.1f um2 of standard cells" \
  $index $pitch_um $spare_area [expr { 100.0 * $spare_area / $cell_area }] $cell_area]
