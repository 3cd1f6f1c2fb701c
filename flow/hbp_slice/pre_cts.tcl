# Slice hooks before the tree

source [file join [file dirname [info script]] .. scripts pre_cts.tcl]

# Give each port's name back to the net on the port
# The shared hook leaves the port's name on the net into the new buffer, so
# the written netlist renames that net and no longer matches the parasitics.
set renamed 0
foreach inst [$block getInsts] {
  if { ![string match port_buffer_* [$inst getName]] } {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set port_name [[lindex [$output getBTerms] 0] getName]
  if { [$input getName] != $port_name } {
    continue
  }
  $input rename "[$inst getName]_input"
  $output rename $port_name
  incr renamed
}
puts "cts: $renamed port nets named after their ports again"

# Buffer each input port
# Every input that switches gets a buffer beside its pin that drives all of
# the port's loads, whether they are the top's own logic or a partition's
# pins, and the port keeps its own net and name. The clock pins are left to
# the tree builder.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set input_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] != "INPUT" || $net == "NULL" || [lsearch -exact $clock_ports [$bterm getName]] >= 0 } {
    continue
  }
  set loads [$net getITerms]
  if { [llength $loads] == 0 } {
    continue
  }
  set buffer [odb::dbInst_create $block $input_master "input_buffer_$buffered"]
  set buffered_net [odb::dbNet_create $block "input_buffer_${buffered}_net"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered_net
  hbp_beside_pin $buffer $bterm
  incr buffered
}
global_connect
puts "cts: $buffered input ports buffered"

# Put the partitions back on the clock
# The shared hook takes every macro off the clock, which suits SRAMs. The
# slice has only partitions, and the tree builder drives each of them ahead of
# the registers by the insertion delay that its timing view gives.
foreach pin $::hbp_macro_clock_pins {
  lassign $pin iterm net
  $iterm connect $net
}
puts "cts: [llength $::hbp_macro_clock_pins] partition clock pins back on their clocks"
set ::hbp_macro_clock_pins {}
