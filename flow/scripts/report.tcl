# Placed level summary

# Load the placed design with the slow corner alone
source $::env(SCRIPTS_DIR)/load.tcl
set ::env(CORNERS) slow
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary [open $::env(FLOW_SUMMARY) w]

# Count the cells by kind
set counts [dict create cells 0 flops 0 clock_gates 0 spares 0 taps 0 macros 0]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] } {
    dict incr counts macros
  } elseif { [$master getType] == "CORE_WELLTAP" } {
    dict incr counts taps
  } else {
    dict incr counts cells
    set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
    if { [regexp {^SDF} $name] } {
      dict incr counts flops
    }
    if { [regexp {^ICG} $name] } {
      dict incr counts clock_gates
    }
    if { [string match spare_* [$inst getName]] } {
      dict incr counts spares
    }
  }
}
dict for {kind count} $counts {
  puts $summary [format "%-22s %d" $kind $count]
}
puts $summary [format "%-22s %.1f" cell_area_um2 $cell_area]

# Report the utilization and the slack at the slow corner
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr { $used + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
}
set core_area [expr { [$core dx] * [$core dy] / double($dbu * $dbu) }]
puts $summary [format "%-22s %.1f" utilization_pct [expr { 100.0 * $used / $core_area }]]
puts $summary [format "%-22s %.1f" wns_ps [expr { min(0.0, [sta::worst_slack -max]) }]]
puts $summary [format "%-22s %.1f" tns_ps [sta::total_negative_slack -max]]
puts $summary [format "%-22s %.1f" worst_slack_ps [sta::worst_slack -max]]

# Estimate routing congestion with a trial global route that is not kept
source $::env(FASTROUTE_TCL)
set congestion_file [file rootname $::env(FLOW_SUMMARY)]_congestion.rpt

# Start from an empty report, since the router writes none when no edge is congested
close [open $congestion_file w]
global_route -allow_congestion -congestion_report_file $congestion_file
set file [open $congestion_file]
set congested_edges 0
set overflow 0
foreach line [split [read $file] "\n"] {
  if { [regexp {congestion:([0-9]+)} $line -> amount] } {
    incr congested_edges
    incr overflow $amount
  }
}
close $file
puts $summary [format "%-22s %d" route_overflow_edges $congested_edges]
puts $summary [format "%-22s %d" route_overflow_tracks $overflow]

# Note the outline, pin and spare figures of the floorplan, and each stage's
# global placement overflow and run time
foreach log [lsort [glob $::env(LOG_DIR)/\[123\]_*.log]] {
  set file [open $log]
  set text [read $file]
  close $file
  set stage [file rootname [file tail $log]]
  foreach line [split $text "\n"] {
    if { [regexp {^(outline|pins|spares|scan): } $line] } {
      puts $summary $line
    }
  }
  if { [regexp {Final overflow: ([0-9.]+)} $text -> overflow] } {
    puts $summary [format "%-22s %s" overflow_$stage $overflow]
  }
  if { [regexp {Elapsed time: ([0-9:.]+)} $text -> elapsed] } {
    puts $summary [format "%-22s %s" time_$stage $elapsed]
  }
}
close $summary

# Keep the worst paths beside the summary
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} \
  > [file rootname $::env(FLOW_SUMMARY)]_paths.txt
puts "report: wrote $::env(FLOW_SUMMARY)"
