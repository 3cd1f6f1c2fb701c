# Ports and macro clocks before the tree

set block [ord::get_db_block]

# Name the driver of a net, or nothing
proc hbp_driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return {}
}

# Place a port's buffer in the core beside the port's first pin
proc hbp_beside_pin { buffer bterm } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [$buffer getMaster]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr { max([$core xMin], min([$core xMax] - [$master getWidth], [$box xMin])) }]
  set y [expr { max([$core yMin], min([$core yMax] - [$master getHeight], [$box yMin])) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Find the output ports that a logic cell drives without a buffer
# The scan outputs reach their chains only after the ports were buffered, and
# every port that switches needs a buffer of its own. Constant ports keep
# their tie cells.
set port_buffers [dict create]
set unbuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] != "OUTPUT" || $net == "NULL" } {
    continue
  }
  set driver [hbp_driver_of $net]
  if { $driver == {} } {
    continue
  }
  set master_name [[$driver getMaster] getName]
  if { [regexp {^BUF} $master_name] } {
    dict incr port_buffers $master_name
  } elseif { ![regexp {^TIE} $master_name] } {
    lappend unbuffered $bterm
  }
}

# Buffer them with the kind that most other outputs have, beside their pins
set buffer_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $port_buffers] 0]
set buffer_master [[ord::get_db] findMaster $buffer_name]
set index 0
foreach bterm $unbuffered {
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block $buffer_master "port_buffer_$index"]

  # Hand a net's name to the new net on the pin where it is the port's
  # A net inside that kept the port's name would join the port in a netlist
  # written from the DEF, which closes a loop through the buffer.
  set port_net_name "port_buffer_${index}_net"
  if { [$net getName] == [$bterm getName] } {
    set port_net_name [$net getName]
    $net rename "port_buffer_${index}_input"
  }
  set port_net [odb::dbNet_create $block $port_net_name]
  $bterm disconnect
  $bterm connect $port_net
  foreach iterm [$buffer getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $net
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect $port_net
    }
  }
  hbp_beside_pin $buffer $bterm
  puts "cts: [$bterm getName] buffered by port_buffer_$index ($buffer_name)"
  incr index
}
global_connect

# Put each output port's own buffer beside its pin
# The placer leaves a port buffer anywhere between its driver and the pin, and
# in the lane it sat up to 200 um inside, so the wire to the pin loaded it
# with about 50 fF: the pin's slew at SS reached 446 ps in the lane, and the
# lane's timing view then gave the top 392 ps with no load at all, over the
# 320 ps limit. Beside its pin the buffer drives only the port, and the wire
# from its driver is the one that the repairs after the tree buffer.
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] != "OUTPUT" || $net == "NULL" || [llength [$net getBTerms]] != 1 } {
    continue
  }
  set iterms [$net getITerms]
  set buffer [hbp_driver_of $net]
  if { [llength $iterms] != 1 || $buffer == {} || ![regexp {^BUF} [[$buffer getMaster] getName]] } {
    continue
  }
  hbp_beside_pin $buffer $bterm
  incr moved
}
puts "cts: $moved output port buffers put beside their pins"

# Take every macro clock pin off its clock source
# Left on, the tree builder gives the SRAMs a tree of their own that clocks
# them well ahead of the registers, and hold repair then pays for the gap. The
# pins are hung on the register tree once it is built.
set ::hbp_macro_clock_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    foreach iterm [$net getITerms] {
      if { [[[$iterm getInst] getMaster] isBlock] } {
        lappend ::hbp_macro_clock_pins [list $iterm $net]
      }
    }
  }
}
foreach pin $::hbp_macro_clock_pins {
  [lindex $pin 0] disconnect
}
puts "cts: [llength $::hbp_macro_clock_pins] macro clock pins taken off their clocks"
