# Lane outline

source [file join [file dirname [info script]] .. scripts outline.tcl]
source [file join [file dirname [info script]] .. hbp_slice plan.tcl]

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set row_height [expr { [[hbp_site] getHeight] / double($dbu) }]
set margin $plan_partition_margin

# Choose the lane's height so that the slice comes out as tall as its aspect asks
# Four lanes, the scheduler's row, the channels and the margins make the slice's
# height; a lane, a channel and the column make its width. With the lane's core
# area A set by its utilization, its core height h solves
#   4 h + tall = aspect (A / h + wide)
# and A moves a little with h through the taps, so the solution is repeated.
set tall [expr { $plan_south + $plan_north + 8 * $margin + $plan_sched_rows * $row_height \
  + 2 * $margin + 4 * $plan_channel }]
set wide [expr { $plan_west + 2 * $margin + $plan_channel + $plan_column }]
set height 96.0
for { set round 0 } { $round < 3 } { incr round } {
  set area [hbp_core_area $height]
  set b [expr { $tall - $plan_aspect * $wide }]
  set height [expr { (-$b + sqrt($b * $b + 16.0 * $plan_aspect * $area)) / 8.0 }]
}

# Keep the lane's height on the slice's 2.16 um steps, and above the return buffers
# Two 64x256 buffers stack to 93.6 um, so 356 rows (96.12 um) are the least.
set rows [expr { max(356, 8 * round(($height / $row_height - 4) / 8.0) + 4) }]
set height [expr { $rows * $row_height }]
set area [hbp_core_area $height]

# Hold the core at a given outline, where one is set, so that the slice's floorplan
# and its supply feed points stay as they are; the utilization then follows the cells
if { [info exists ::env(LANE_CORE_OUTLINE)] } {
  lassign $::env(LANE_CORE_OUTLINE) held_width held_height
  set area [hbp_core_area $held_height]
  set ::env(CORE_UTILIZATION) [expr { $::env(CORE_UTILIZATION) * $area / ($held_width * $held_height) }]
  puts [format "outline: core held at %.3f x %.3f um, where the cells ask for %.1f um2 at the set utilization" \
    $held_width $held_height $area]
  set height $held_height
  set area [expr { $held_width * $held_height }]
}
hbp_partition_outline [expr { $area / $height }] $height $margin
