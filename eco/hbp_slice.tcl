# A1 stepping of the slice: sticky no-credit bits in STATUS

# Load the routed A0 layout
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc
source [file join [file dirname [info script]] spares.tcl]
set block [ord::get_db_block]

# Repeat a long net through two spare gates near the middle of its run
# Every spare gate has the drive of a single-strength cell, and one such gate
# over the 100 to 130 um from a drop or clear driver to the bit left 12 input
# pins with 330 to 364 ps of slew at SS against the 320 ps limit. An inverter
# and a NAND2 with both inputs on its output make a buffer halfway, and the
# net's far load takes the returned net.
proc eco_repeat { net from to name } {
  lassign $from from_x from_y
  lassign $to to_x to_y
  set length [expr { abs($from_x - $to_x) + abs($from_y - $to_y) }]
  if { $length < 60.0 } {
    return $net
  }
  lassign [eco_nearest_cluster [expr { ($from_x + $to_x) / 2.0 }] [expr { ($from_y + $to_y) / 2.0 }] {inv nand}] index distance
  puts [format "eco: %s runs %.1f um and is repeated in spare cluster %d, %.1f um from its middle" [$net getName] $length $index $distance]
  set inv [eco_take $index inv]
  set nand [eco_take $index nand]
  set inverted [eco_output $inv Y "${name}_inverted"]
  eco_connect $inv A $net
  set repeated [eco_output $nand Y "${name}_repeated"]
  eco_connect $nand A $inverted
  eco_connect $nand B $inverted
  return $repeated
}

# Find the nets that A0 keeps for this change
# Each clear is high in reset too, so the bits need no reset net of their own.
set select [eco_net u_regs.status_read]
for { set lane 0 } { $lane < 4 } { incr lane } {
  set drop($lane) [eco_net "u_xbar.no_credit_return\\\[$lane\\\]"]
  set clear($lane) [eco_net "u_regs.reserved_clear\\\[$lane\\\]"]
  set read_low($lane) [eco_net "u_regs.read_data_low\\\[$lane\\\]"]
}

# Open the global routes for the edits
global_route -start_incremental

# Build each lane's bit in the cluster nearest to the midpoint of its drop and
# clear drivers, and gate it into the read data with the AO22 nearest to the
# read data driver
# The drop nets come from single-strength gates in the crossbar, about 250 um
# from the clears' single-strength gates in the register block. With the bit
# by the read data, the drop drove the whole distance and missed setup at SS
# by 47.7 ps; with the bit by the drop, the clear did and missed by 5.6 ps.
#   kept = NOR2(QN, clear)            the bit, unless cleared
#   idle = AOI22(drop, drop, kept, kept)
#   D    = NAND2(idle, idle), so a drop wins over the clear
#   bit  = INV(QN)
#   read = AO22(select, bit, low, low), in place of the low read data bit
for { set lane 0 } { $lane < 4 } { incr lane } {
  lassign [eco_location [eco_driver $drop($lane)]] drop_x drop_y
  lassign [eco_location [eco_driver $clear($lane)]] clear_x clear_y
  set x [expr { ($drop_x + $clear_x) / 2.0 }]
  set y [expr { ($drop_y + $clear_y) / 2.0 }]
  lassign [eco_nearest_cluster $x $y {flop nor aoi nand inv}] index distance
  puts [format "eco: lane %d builds its bit in spare cluster %d, %.1f um from the midpoint of its drop and clear drivers at most, which lie %.1f um apart" \
    $lane $index $distance [expr { hypot($drop_x - $clear_x, $drop_y - $clear_y) }]]
  set flop [eco_take $index flop]
  set nor [eco_take $index nor]
  set aoi [eco_take $index aoi]
  set nand [eco_take $index nand]
  set inv [eco_take $index inv]
  lassign [eco_location [eco_driver $read_low($lane)]] x y
  lassign [eco_nearest_cluster $x $y {ao}] index distance
  puts [format "eco: lane %d gates its bit with spare cluster %d, %.1f um from its read data driver" $lane $index $distance]
  set ao [eco_take $index ao]
  set state [eco_pin_net $flop QN]

  # Keep the bit unless it is cleared
  set clear_here [eco_repeat $clear($lane) [list $clear_x $clear_y] [eco_location $nor] "a1_no_credit_${lane}_clear"]
  set kept [eco_output $nor Y "a1_no_credit_${lane}_kept"]
  eco_connect $nor A $state
  eco_connect $nor B $clear_here

  # Set it on a drop
  set drop_here [eco_repeat $drop($lane) [list $drop_x $drop_y] [eco_location $aoi] "a1_no_credit_${lane}_drop"]
  set idle [eco_output $aoi Y "a1_no_credit_${lane}_idle"]
  eco_connect $aoi A1 $drop_here
  eco_connect $aoi A2 $drop_here
  eco_connect $aoi B1 $kept
  eco_connect $aoi B2 $kept

  # Load the flop
  set next [eco_output $nand Y "a1_no_credit_${lane}_next"]
  eco_connect $nand A $idle
  eco_connect $nand B $idle
  eco_connect $flop D $next

  # Gate the bit into the read data while STATUS is read
  set bit [eco_output $inv Y "a1_no_credit_${lane}"]
  eco_connect $inv A $state
  set loads {}
  foreach iterm [$read_low($lane) getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  set read [eco_output $ao Y "a1_read_data_low_${lane}"]
  foreach load $loads {
    eco_connect {*}$load $read
  }
  eco_connect $ao A1 $select
  eco_connect $ao A2 [eco_repeat $bit [eco_location $inv] [eco_location $ao] "a1_no_credit_${lane}_bit"]
  eco_connect $ao B1 $read_low($lane)
  eco_connect $ao B2 $read_low($lane)
}

# Route the changed nets
eco_route

# Check the wiring and the cells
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
