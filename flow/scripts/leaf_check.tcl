# Clock leaves of the flops that the A1 stepping uses

# Load the final layout at the slow corner with its extracted wires
source $::env(SCRIPTS_DIR)/load.tcl
set ::env(CORNERS) slow
load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set block [ord::get_db_block]

# Name the root port of a clock pin, or the first clock gate on its way there
# The walk passes buffers and inverters of the tree and stops at anything else.
proc hbp_clock_root { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    if { [llength [$net getBTerms]] > 0 } {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set driver {}
    foreach pin [$net getITerms] {
      if { [$pin isOutputSignal] } {
        set driver [$pin getInst]
      }
    }
    if { $driver == {} } {
      return "no driver"
    }
    set master [[$driver getMaster] getName]
    if { ![regexp {^(BUF|HB|INV|CKINV)} $master] } {
      return "cell [$driver getName] ($master)"
    }
    set net "NULL"
    foreach pin [$driver getITerms] {
      if { [$pin isInputSignal] } {
        set net [$pin getNet]
      }
    }
  }
  return "no net"
}

# Name the port or cell output that drives a pin, through buffers and inverters, with the count of inverters passed
proc hbp_source { iterm } {
  set net [$iterm getNet]
  set inversions 0
  while { $net != "NULL" } {
    if { [llength [$net getBTerms]] > 0 } {
      return [list "port [[lindex [$net getBTerms] 0] getName]" $inversions]
    }
    set driver {}
    foreach pin [$net getITerms] {
      if { [$pin isOutputSignal] } {
        set driver [$pin getInst]
      }
    }
    if { $driver == {} } {
      return [list nothing $inversions]
    }
    set master [[$driver getMaster] getName]
    if { ![regexp {^(BUF|HB|INV)} $master] } {
      return [list "cell $master" $inversions]
    }
    if { [string match INV* $master] } {
      incr inversions
    }
    set net "NULL"
    foreach pin [$driver getITerms] {
      if { [$pin isInputSignal] } {
        set net [$pin getNet]
      }
    }
  }
  return [list nothing $inversions]
}

# Tell whether a flop's output reaches a scan input or a scan output port, through buffers and inverters
proc hbp_scan_next { iterm } {
  set nets [list [$iterm getNet]]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    if { $net == "NULL" } {
      continue
    }
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        return 1
      }
    }
    foreach pin [$net getITerms] {
      if { ![$pin isInputSignal] } {
        continue
      }
      if { [[$pin getMTerm] getName] == "SI" } {
        return 1
      }
      if { [regexp {^(BUF|HB|INV)} [[[$pin getInst] getMaster] getName]] } {
        foreach out [[$pin getInst] getITerms] {
          if { [$out isOutputSignal] } {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return 0
}

# Take a flop out of its chain in memory for the check's own test; the layout is not written
if { [info exists ::env(FLOW_LEAF_UNSTITCH)] && $::env(FLOW_LEAF_UNSTITCH) != "" } {
  [[$block findInst $::env(FLOW_LEAF_UNSTITCH)] findITerm SI] disconnect
  puts "leaf: took $::env(FLOW_LEAF_UNSTITCH) out of its scan chain for the test"
}

# Check that each listed flop hangs on an ungated leaf of clk and sits in a scan chain
set failures 0
set checked 0
foreach pattern [concat spare_*_flop $::env(FLOW_LEAF_FLOPS)] {
  set matched 0
  foreach inst [$block getInsts] {
    if { ![string match $pattern [$inst getName]] } {
      continue
    }
    incr matched
    incr checked
    set root [hbp_clock_root [$inst findITerm CLK]]
    if { $root != "port clk" } {
      puts "leaf: FAIL [$inst getName] is clocked from $root, not straight from port clk"
      incr failures
    }
    set enable [$inst findITerm SE]
    set shift_in [$inst findITerm SI]
    set output [$inst findITerm QN]
    if { $enable == "NULL" || $shift_in == "NULL" || $output == "NULL" } {
      puts "leaf: FAIL [$inst getName] ([[$inst getMaster] getName]) is no scan flop"
      incr failures
      continue
    }
    lassign [hbp_source $enable] source inversions
    if { $source != "port scan_en" || $inversions % 2 != 0 } {
      puts "leaf: FAIL [$inst getName] takes its scan enable from $source through $inversions inverters, not from port scan_en"
      incr failures
    }
    set source [lindex [hbp_source $shift_in] 0]
    if { ![regexp {^(port scan_in|cell SDF)} $source] } {
      puts "leaf: FAIL [$inst getName] shifts in from $source, not from a chain"
      incr failures
    }
    if { ![hbp_scan_next $output] } {
      puts "leaf: FAIL [$inst getName] shifts out to no scan input and no scan_out port"
      incr failures
    }
  }
  puts "leaf: $matched flops match $pattern"
  if { $matched == 0 && $pattern != "spare_*_flop" } {
    puts "leaf: FAIL no flop matches $pattern"
    incr failures
  }
}

# Check the setup slack at the D pins that the A1 stepping rewires
foreach pattern $::env(FLOW_LEAF_SLACK_FLOPS) {
  foreach pin [get_pins -quiet $pattern/D] {
    set slack [get_property $pin slack_max]
    if { $slack < $::env(FLOW_LEAF_SLACK_PS) } {
      puts [format "leaf: FAIL %s has %.1f ps of setup slack at SS, under %s" [get_full_name $pin] $slack $::env(FLOW_LEAF_SLACK_PS)]
      incr failures
    } else {
      puts [format "leaf: %s has %.1f ps of setup slack at SS" [get_full_name $pin] $slack]
    }
  }
}

# Write the verdict
if { $failures > 0 } {
  puts "leaf: FAILED, $failures problems among $checked flops"
} else {
  puts "leaf: passed, $checked flops on ungated clk leaves and in scan chains"
  set result [open $::env(FLOW_LEAF_RESULT) w]
  puts $result "passed, $checked flops"
  close $result
}
