# Slice pins

source [file join [file dirname [info script]] .. scripts pins.tcl]
source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set bottom [expr { [$core yMin] / double($dbu) }]
set top [expr { [$core yMax] / double($dbu) }]
set layer [[ord::get_db_tech] findLayer M4]
set length [expr { 4 * [$layer getPitch] / double($dbu) }]
set width [expr { [$layer getWidth] / double($dbu) }]

# Line each west pin up with the partition pin that it feeds
# The queue manager abuts, so its wires run straight in on M4.
set aligned 0
foreach port [hbp_ports {w_*}] {
  set net [[$block findBTerm $port] getNet]
  set partner {}
  if { $net != "NULL" } {
    foreach iterm [$net getITerms] {
      if { [[[$iterm getInst] getMaster] isBlock] } {
        set partner $iterm
      }
    }
  }
  if { $partner == {} } {
    utl::error FLW 752 "West port $port feeds no partition pin."
  }
  set box [$partner getBBox]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  place_pin -pin_name $port -layer M4 -location [list 0 $y] -pin_size [list $length $width] -force_to_die_boundary
  incr aligned
}
puts "pins: west edge, M4, $aligned pins in line with the partitions' pins"

# Give each pseudo-channel port a quarter of the east edge, pc0 at the north
set quarter [expr { ($top - $bottom) / 4.0 }]
for { set port 0 } { $port < 4 } { incr port } {
  set high [expr { $top - $port * $quarter }]
  hbp_edge_pins east M4 [hbp_ports [list "e_pc${port}_cmd*" "e_pc${port}_w*" "e_pc${port}_r*"]] \
    [expr { $high - $quarter }] $high
}

# Put the scheduler's chain pins on the north edge straight above its east edge
# Above the column they were about 500 um of wire from the scheduler, which
# missed the functional setup on scan_in by 95 ps at placement. From here the
# wire runs down over the two northern lanes on M7 and lands beside the
# scheduler's own scan pins.
set sched_box [[$block findInst u_sched] getBBox]
set sched_east [expr { [$sched_box xMax] / double($dbu) }]
set sched_chain_ports [hbp_ports {{scan_in\[1[6-9]\]} {scan_out\[1[6-9]\]}}]
hbp_edge_pins north M5 $sched_chain_ports [expr { $sched_east + 2.0 }] [expr { $sched_east + 22.0 }]

# Put the other AXI4-Lite, clock, reset and scan pins on the north edge above the column
# The clocks enter there and run down the column.
set column_left [expr { ([$die xMax] / double($dbu)) - $plan_column - $plan_channel }]
set right [expr { ([$die xMax] / double($dbu)) - $plan_core_inset }]
set north_ports {}
foreach port [hbp_ports {
  scan_in* scan_out* scan_en test_mode rst_n clk axi_clk axi_rst_n s_axi_*
}] {
  if { [lsearch -exact $sched_chain_ports $port] < 0 } {
    lappend north_ports $port
  }
}
hbp_edge_pins north M5 $north_ports $column_left $right

# Check that every port found its edge
hbp_check_all_pins_placed
