# Slice partition placement

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set top [expr { [$die yMax] / double($dbu) - $plan_north }]

# Place each row below the last, from the north, every partition R0
foreach row $plan_rows {
  set x $plan_west
  set row_height 0.0
  foreach name $row {
    lassign [plan_size $name] width tall
    set row_height [expr { max($row_height, $tall) }]
  }
  set y [expr { floor(($top - $row_height) / $plan_step_y + 1e-6) * $plan_step_y }]
  foreach name $row {
    lassign [plan_size $name] width tall
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    puts [format "macros: %s R0 at (%.3f, %.3f)" $name $x $y]
    set x [plan_snap [expr { $x + $width + $plan_channel }] $plan_step_x]
  }
  set top [expr { $y - $plan_channel }]
}
