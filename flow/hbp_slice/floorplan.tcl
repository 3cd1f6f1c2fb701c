# Slice outline

source [file join [file dirname [info script]] plan.tcl]

# Size the die around the partition rows and the column
set widest 0.0
set height [expr { $plan_south + $plan_north - $plan_channel }]
foreach row $plan_rows {
  set row_width 0.0
  set row_height 0.0
  foreach name $row {
    lassign [plan_size $name] width tall
    set row_width [expr { $row_width + $width }]
    set row_height [expr { max($row_height, $tall) }]
  }
  set widest [expr { max($widest, $row_width) }]
  set height [expr { $height + [plan_snap $row_height $plan_step_y] + $plan_channel }]
}
set die_width [plan_snap [expr { $plan_west + $widest + $plan_channel + $plan_column }] $plan_step_x]
set die_height [plan_snap $height $plan_step_y]

# Hand the outline to the floorplan step
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $plan_core_inset $plan_core_inset \
  [expr { $die_width - $plan_core_inset }] [expr { $die_height - $plan_core_inset }]]
puts "outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
puts [format "outline: %.2f x %.2f um, aspect %.2f" $die_width $die_height [expr { $die_height / $die_width }]]

# Keep the nets that the A1 stepping taps
set ::keep_nets {u_xbar.no_credit_return* u_regs.reserved_clear* u_regs.status_read u_regs.read_data_low*}
source [file join [file dirname [info script]] .. scripts keep_nets.tcl]
