# Partition outline from the utilization target

source [file join [file dirname [info script]] common.tcl]

# Find the core area that meets CORE_UTILIZATION at a given core height
# Utilization counts standard cells, their scan twins, spares, taps and macros
# over the core, as OpenROAD reports it.
proc hbp_core_area { core_height } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site [hbp_site]
  set row_height [expr { [$site getHeight] / double($dbu) }]
  set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
  set tap_area [expr { [$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu) }]

  # Sum cell and macro areas
  set cell_area 0.0
  set scan_growth 0.0
  set macro_area 0.0
  set macro_endcaps 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
    if { [$master isBlock] } {
      set macro_area [expr { $macro_area + $area }]
      set macro_endcaps [expr { $macro_endcaps + 2 * ceil([$master getHeight] / double([$site getHeight])) }]
      continue
    }
    set cell_area [expr { $cell_area + $area }]
    set twin [hbp_scan_twin [$master getName]]
    if { $twin != "" } {
      set twin_master [[ord::get_db] findMaster $twin]
      set twin_area [expr { [$twin_master getWidth] * [$twin_master getHeight] / double($dbu * $dbu) }]
      set scan_growth [expr { $scan_growth + $twin_area - $area }]
    }
  }

  # Reserve spares a little above their 2% floor
  # The spare script places about 2.5% of these cells, and the difference
  # raises the utilization a little, which keeps the lane inside its locked
  # outline.
  set spare_area [expr { 0.023 * ($cell_area + $scan_growth) }]

  # Solve for the area, with a tap every 25 um of each row and one at each row end
  set rows [expr { round($core_height / $row_height) }]
  set utilization [expr { $::env(CORE_UTILIZATION) / 100.0 }]
  set fixed_area [expr { $cell_area + $scan_growth + $spare_area + $macro_area \
    + ($rows * 2 + $macro_endcaps) * $tap_area }]
  set tap_per_width [expr { $rows * $tap_area / 25.0 }]
  set core_width [expr { $fixed_area / ($utilization * $core_height - $tap_per_width) }]
  set tap_area_total [expr { ($rows * 2 + $macro_endcaps) * $tap_area + $tap_per_width * $core_width }]
  puts [format "outline: cells %.1f um2, scan growth %.1f, spares %.1f, taps %.1f, macros %.1f" \
    $cell_area $scan_growth $spare_area $tap_area_total $macro_area]
  return [expr { $core_width * $core_height }]
}

# Hand a partition outline to the floorplan step
proc hbp_partition_outline { core_width core_height margin } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set site_width [expr { [[hbp_site] getWidth] / double($dbu) }]
  set core_width [expr { ceil($core_width / $site_width - 1e-9) * $site_width }]
  set die_width [expr { $core_width + 2 * $margin }]
  set die_height [expr { $core_height + 2 * $margin }]
  set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr { $margin + $core_width }] [expr { $margin + $core_height }]]
  puts [format "outline: core %.3f x %.3f um at %.1f%% utilization" \
    $core_width $core_height $::env(CORE_UTILIZATION)]
  puts "outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
  unset ::env(CORE_UTILIZATION)
}
