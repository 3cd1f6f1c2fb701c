# A1 stepping of the scheduler: reads first below three waiting writes

# Load the routed A0 layout
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc
source [file join [file dirname [info script]] spares.tcl]
set block [ord::get_db_block]

# Take the AO22 from spares this close to the preference flop, so that its D path stays short
set reach_um 10.0

# Open the global routes for the edits
global_route -start_incremental

# Rewire each pseudo-channel's preference flop
# A0 keeps the count flops' QN nets (count_low) and the preference flops' D
# nets (prefer_write_load) under the RTL's names. The count bits arrive inverted:
#   backlog = OAI22(~count1, ~count0, ~count2, ~count2), count of three or more
#   D       = AO22(A0's D, backlog), with the second pair left on its tie
for { set channel 0 } { $channel < 4 } { incr channel } {
  set prefer [eco_instance_matching "^u_eligible\\.prefer_write\\\[$channel\\\]"]
  for { set bit 0 } { $bit < 3 } { incr bit } {
    set count_low($bit) [eco_net "g_write\\\[$channel\\\].u_queue.count_low\\\[$bit\\\]"]
  }
  set alternate [eco_net "u_eligible.prefer_write_load\\\[$channel\\\]"]
  if { [eco_pin_net $prefer D] != $alternate } {
    utl::error ECO 121 "[$prefer getName]/D is not on [$alternate getName], the net that A0 keeps for it."
  }

  # Compare the count beside the count flops, and gate the alternation beside
  # the preference flop
  # The count flops' outputs lie on the scheduler's worst paths, so a long
  # branch to a compare by the preference flop cost the A1 layout 68 ps of
  # setup slack at SS. The compare's output has over 500 ps to spare.
  set count_x 0.0
  set count_y 0.0
  for { set bit 0 } { $bit < 3 } { incr bit } {
    lassign [eco_location [eco_driver $count_low($bit)]] x y
    set count_x [expr { $count_x + $x / 3.0 }]
    set count_y [expr { $count_y + $y / 3.0 }]
  }
  lassign [eco_nearest_cluster $count_x $count_y {oai}] index distance
  puts [format "eco: channel %d compares its count in spare cluster %d, %.1f um from its count flops' centre" \
    $channel $index $distance]
  set oai [eco_take $index oai]
  lassign [eco_location $prefer] x y
  lassign [eco_nearest_cluster $x $y {ao}] index distance
  puts [format "eco: channel %d gates its preference with spare cluster %d, %.1f um from its preference flop" \
    $channel $index $distance]
  if { $distance > $reach_um } {
    utl::error ECO 120 [format "The nearest free AO22 for channel %d is %.1f um away, beyond %.1f um." \
      $channel $distance $reach_um]
  }
  set ao [eco_take $index ao]

  # Compare the count against three
  set backlog [eco_output $oai Y "a1_write_backlog_$channel"]
  eco_connect $oai A1 $count_low(1)
  eco_connect $oai A2 $count_low(0)
  eco_connect $oai B1 $count_low(2)
  eco_connect $oai B2 $count_low(2)

  # Let the alternation through only with the backlog
  set next [eco_output $ao Y "a1_prefer_write_next_$channel"]
  eco_connect $ao A1 $alternate
  eco_connect $ao A2 $backlog
  eco_connect $prefer D $next
}

# Route the changed nets
eco_route

# Check the wiring
set opens [check_wiring]
puts "eco: $opens wiring faults after routing"
if { $opens > 0 } {
  utl::error ECO 110 "The ECO's wiring has $opens faults."
}

# Write the A1 layout for the final report and the stream
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach name {6_1_fill.sdc 6_final.sdc} {
  file copy -force $::env(RESULTS_DIR)/../base/6_final.sdc $::env(RESULTS_DIR)/$name
}
puts "eco: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
