# Spare clusters beside the flops that the A1 stepping rewires

# The architecture builds A1's new D input of each preference flop from spare
# gates within 10 um of it. The spare grid of 22 um leaves a flop up to about
# 15 um from the nearest cluster, so after global placement one more cluster
# goes on the row nearest to each such flop, centred on it. Each copies the
# makeup and wiring of cluster 0: the same cells in the same order, the gates'
# inputs and the flop's data input on the cluster's own tie-low net, and the
# flop's clock on cluster 0's clock net. Detailed placement then legalizes
# them with the rest, and the scan stitch that follows takes the new flops.
proc hbp_spares_near { expression } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

  # Read cluster 0's cells in placement order, and the next free index
  set model {}
  set next 0
  foreach inst [$block getInsts] {
    if { [regexp {^spare_([0-9]+)_(.*)$} [$inst getName] -> index kind] } {
      set next [expr { max($next, $index + 1) }]
      if { $index == 0 } {
        lappend model [list [[$inst getBBox] xMin] $kind $inst]
      }
    }
  }
  if { [llength $model] == 0 } {
    utl::error FLW 733 "No spare cluster 0 to copy."
  }
  set model [lsort -integer -index 0 $model]
  set model_tie [$block findNet spare_0_low]
  set width 0
  foreach member $model {
    set width [expr { $width + [[[lindex $member 2] getMaster] getWidth] }]
  }

  # Find the flops
  set flops {}
  foreach inst [$block getInsts] {
    if { [regexp $expression [string map {\\ {}} [$inst getName]]] } {
      lappend flops $inst
    }
  }
  if { [llength $flops] == 0 } {
    utl::error FLW 734 "No cell matches $expression."
  }

  foreach flop $flops {
    set box [$flop getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]

    # Take the row segment nearest to the flop's centre, since macros split
    # rows, and centre the cluster on the flop within it
    set best {}
    set best_distance 1e12
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set low [expr { [$row_box xMin] + $width / 2 }]
      set high [expr { [$row_box xMax] - $width / 2 }]
      if { $high < $low } {
        continue
      }
      set dx [expr { max(0, $low - $x, $x - $high) }]
      set dy [expr { abs(([$row_box yMin] + [$row_box yMax]) / 2 - $y) }]
      if { $dx + $dy < $best_distance } {
        set best_distance [expr { $dx + $dy }]
        set best $row
      }
    }
    set row_box [$best getBBox]
    set left [expr { max([$row_box xMin], min([$row_box xMax] - $width, $x - $width / 2)) }]
    set left [expr { [$row_box xMin] + (($left - [$row_box xMin]) / $site_width) * $site_width }]
    set orient [$best getOrient]

    # Copy cluster 0
    set tie_net [odb::dbNet_create $block "spare_${next}_low"]
    foreach member $model {
      lassign $member - kind source
      set master [$source getMaster]
      set inst [odb::dbInst_create $block $master "spare_${next}_$kind"]
      $inst setOrient $orient
      $inst setLocation $left [$row_box yMin]
      $inst setPlacementStatus PLACED
      set left [expr { $left + [$master getWidth] }]
      foreach iterm [$source getITerms] {
        set net [$iterm getNet]
        set type [[$iterm getMTerm] getSigType]
        if { $net == "NULL" || $type == "POWER" || $type == "GROUND" } {
          continue
        }
        set copy [$inst findITerm [[$iterm getMTerm] getName]]
        if { $net == $model_tie } {
          $copy connect $tie_net
        } else {
          $copy connect $net
        }
      }
      if { [$source isDoNotTouch] } {
        $inst setDoNotTouch 1
      }
    }
    $tie_net setDoNotTouch 1
    puts [format "spares: cluster %d beside %s at (%.2f, %.2f)" $next [$flop getName] \
      [expr { $x / double($dbu) }] [expr { [$row_box yMin] / double($dbu) }]]
    incr next
  }
  global_connect
}
