# Scheduler outline

source [file join [file dirname [info script]] .. scripts outline.tcl]
source [file join [file dirname [info script]] .. hbp_slice plan.tcl]

# Fix the height by the list memories
# Each 256x32 memory stands 42 um tall; the plan's rows leave room for a spare
# row and the halos above and below, and the width follows the utilization.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set height [expr { $plan_sched_rows * [[hbp_site] getHeight] / double($dbu) }]
set area [hbp_core_area $height]
hbp_partition_outline [expr { $area / $height }] $height $plan_partition_margin
