# Netlist of a layout stage

# Read the stage's database
set stage $::env(FLOW_NETLIST_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]
puts "netlist: read $stage.odb, [llength [$block getInsts]] instances"

# List the masters without signal pins
# Taps, fill and decaps have no function, and no timing view to read one from.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] in {SIGNAL CLOCK} } {
        incr signal_pins
      }
    }
    if { $signal_pins == 0 } {
      lappend physical_only [$master getName]
    }
  }
}

# Count the instances left out
set left_out [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { $name in $physical_only } {
    dict incr left_out $name
  }
}
dict for {name count} $left_out {
  puts "netlist: left out $count instances of $name"
}

# Write the whole netlist
write_verilog -remove_cells $physical_only $::env(FLOW_NETLIST_FILE)
puts "netlist: wrote $::env(FLOW_NETLIST_FILE)"

# Take the named ports off, each bit of a bus included
# The nets stay, so the cells that drove a removed output keep their loads.
set removed 0
foreach port_name $::env(FLOW_NETLIST_PORTS_OFF) {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { $name == $port_name || [string match "$port_name\\\[*\\\]" $name] } {
      odb::dbBTerm_destroy $bterm
      incr removed
    }
  }
}
if { $removed == 0 && [llength $::env(FLOW_NETLIST_PORTS_OFF)] > 0 } {
  utl::error FLW 761 "No port named $::env(FLOW_NETLIST_PORTS_OFF)."
}
puts "netlist: took $removed ports off ($::env(FLOW_NETLIST_PORTS_OFF))"

# Write the copy without those ports, last, since the caller waits for it
write_verilog -remove_cells $physical_only $::env(FLOW_NETLIST_COPY)
puts "netlist: wrote $::env(FLOW_NETLIST_COPY)"
