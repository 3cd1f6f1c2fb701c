# Slice plan

# Lay the partitions out as rows on the west, with the crossbar column east
# of them. Positions snap to 2.16 um in height, where rows and M4 tracks meet,
# and to 0.432 um in width, where sites and M5 tracks meet, so the partitions'
# pins stay on the slice's tracks. The west strip leaves about 6 um of rows
# beside each partition for the hold buffers of its west outputs, and the
# north margin then keeps the die's aspect at 1.4.
set plan_aspect 1.4
set plan_channel 10.8
set plan_column 70.0
set plan_west 8.64
set plan_south 4.32
set plan_north 15.12
set plan_core_inset 1.08
set plan_step_y 2.16
set plan_step_x 0.432

# Give the partitions a margin of two rows around their cores
set plan_partition_margin 0.54

# Stand the scheduler 204 rows tall, its list memories' 42 um plus the halos and a spare row
set plan_sched_rows 204

# List the partition rows from north to south, each row's instances west to east
set plan_rows {
  {u_lane0}
  {u_lane1}
  {u_sched}
  {u_lane2}
  {u_lane3}
}

# Round a length up to a step
proc plan_snap { length step } {
  return [expr { ceil($length / $step - 1e-9) * $step }]
}

# Width and height of an instance's master, in microns
proc plan_size { name } {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 751 "No partition $name."
  }
  set dbu [$block getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr { [$master getWidth] / double($dbu) }] [expr { [$master getHeight] / double($dbu) }]]
}
