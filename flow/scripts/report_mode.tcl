# Placed timing in one mode

# Load the placed design with the slow corner alone and the mode's constraints
# The placed SDC holds the mode that the flow ran in, so the level's own
# constraints are read again with TIMING_MODE set, by a path from the
# results folder, where the loader looks.
source $::env(SCRIPTS_DIR)/load.tcl
set ::env(CORNERS) slow
set sdc [exec realpath --relative-to=$::env(RESULTS_DIR) $::env(FLOW_SDC_FILE)]
load_design 3_place.odb $sdc
estimate_parasitics -placement

# Write the slack figures and the worst paths
set summary [open $::env(FLOW_MODE_SUMMARY) w]
puts $summary [format "%-22s %s" mode $::env(TIMING_MODE)]
puts $summary [format "%-22s %.1f" wns_ps [expr { min(0.0, [sta::worst_slack -max]) }]]
puts $summary [format "%-22s %.1f" tns_ps [sta::total_negative_slack -max]]
puts $summary [format "%-22s %.1f" worst_slack_ps [sta::worst_slack -max]]
close $summary
report_checks -path_delay max -group_path_count 5 -format end > [file rootname $::env(FLOW_MODE_SUMMARY)]_paths.txt
puts "report: placed timing of $::env(TIMING_MODE) mode in $::env(FLOW_MODE_SUMMARY)"
