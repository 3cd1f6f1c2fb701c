# Slice hooks after the tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Give the mean clock arrival of a clock's registers, at the slow corner
proc hbp_mean_arrival { clock_name } {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival != "" } {
      set sum [expr { $sum + $arrival }]
      incr count
    }
  }
  return [expr { $sum / $count }]
}

# Delay the AXI4-Lite clock to the core clock's insertion delay
# The two clocks are synchronous, with rising edges aligned at their pins. The
# core clock's tree waits for the lanes' own trees and is about 590 ps deep at
# SS, against 70 ps for axi_clk, so every path from the AXI4-Lite registers
# into the core clock would need some 450 ps of hold buffers. A chain of
# buffers beside the axi_clk pin brings its registers to the core clock's mean
# arrival at SS.
estimate_parasitics -placement
set target [hbp_mean_arrival clk]
set axi_port [$block findBTerm axi_clk]
set pin_box [[lindex [$axi_port getBPins] 0] getBBox]
set core [$block getCoreArea]
set chain_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set x [expr { max([$core xMin], min([$core xMax] - [$chain_master getWidth], [$pin_box xMin])) }]
set y [expr { [$core yMax] - 4 * [$chain_master getHeight] }]
set index 0
while { [hbp_mean_arrival axi_clk] < $target - 10.0 } {
  if { $index >= 60 } {
    utl::error FLW 771 "axi_clk stays [format %.1f [expr { $target - [hbp_mean_arrival axi_clk] }]] ps ahead after 60 buffers."
  }

  # Put one more buffer between the pin and the tree
  set port_net [$axi_port getNet]
  set buffer [odb::dbInst_create $block $chain_master "axi_clk_delay_$index"]
  set net [odb::dbNet_create $block "axi_clk_delay_${index}_net"]
  $net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x [expr { $y - ($index % 8) * [$chain_master getHeight] }]
  $buffer setPlacementStatus PLACED
  global_connect
  estimate_parasitics -placement
  incr index
}
puts [format "cts: axi_clk delayed by %d buffers, its registers at %.1f ps against clk's %.1f ps at SS" \
  $index [hbp_mean_arrival axi_clk] $target]

source [file join [file dirname [info script]] .. scripts post_cts.tcl]
