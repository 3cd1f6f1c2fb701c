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

# Check that each listed flop hangs on an ungated leaf of clk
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
  puts "leaf: passed, $checked flops on ungated clk leaves"
  set result [open $::env(FLOW_LEAF_RESULT) w]
  puts $result "passed, $checked flops"
  close $result
}
