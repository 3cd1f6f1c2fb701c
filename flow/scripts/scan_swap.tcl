# Scan flop swap

source [file join [file dirname [info script]] common.tcl]

# Swap each plain flop for its scan twin, keeping its name and connections
# The twin has two more pins, so a new instance takes the old one's place. The
# scan and enable inputs stay open until the chains are stitched after global
# placement.
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  set twin [hbp_scan_twin [[$inst getMaster] getName]]
  if { $twin == "" } {
    continue
  }
  set twin_master [[ord::get_db] findMaster $twin]
  if { $twin_master == "NULL" } {
    utl::error FLW 721 "No scan flop $twin for [$inst getName]."
  }

  # Note the nets on each pin
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK} } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }

  # Replace the flop
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin_master $name]
  foreach {pin net} $connections {
    set iterm [$scan_flop findITerm $pin]
    if { $iterm == "NULL" } {
      utl::error FLW 722 "Scan flop $twin has no pin $pin for $name."
    }
    $iterm connect $net
  }
  incr swapped
}

# Refuse any register left without scan
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [regexp {^(DFF|DHL|DLL)} $name] } {
    utl::error FLW 723 "Register [$inst getName] ($name) has no scan twin."
  }
}
puts "scan: $swapped flops swapped to scan flops"
