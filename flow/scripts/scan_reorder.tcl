# Scan chain order by clock leaf

source [file join [file dirname [info script]] scan_stitch.tcl]

# List the scan inputs that a net feeds, directly or through buffers
proc hbp_scan_loads { net } {
  set found {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] == "SI" } {
        lappend found $iterm
      } elseif { [regexp {^BUF} [[$inst getMaster] getName]] } {
        set output [[$inst findITerm Y] getNet]
        if { $output != "NULL" } {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

# List a chain's flops from its scan input port to its end
proc hbp_chain_flops { port_name } {
  set flops {}
  set loads [hbp_scan_loads [hbp_port_net $port_name]]
  while { [llength $loads] == 1 } {
    set flop [[lindex $loads 0] getInst]
    lappend flops $flop
    set output [[$flop findITerm QN] getNet]
    if { $output == "NULL" } {
      break
    }
    set loads [hbp_scan_loads $output]
  }
  if { [llength $loads] > 1 } {
    utl::error FLW 761 "Chain of $port_name forks after [llength $flops] flops."
  }
  return $flops
}

# Remove the buffers whose outputs no longer reach anything, and so on back
proc hbp_remove_idle_buffers { nets } {
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1 } {
      continue
    }
    set driver [[lindex [$net getITerms] 0] getInst]
    if { ![regexp {^BUF} [[$driver getMaster] getName]] } {
      continue
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if { $input != "NULL" } {
      lappend nets $input
    }
  }
}

# Count the places where a chain passes from one clock net to another
proc hbp_clock_changes { flops } {
  set changes 0
  set previous {}
  foreach flop $flops {
    set clock [[$flop findITerm CLK] getNet]
    if { $previous != {} && $clock != $previous } {
      incr changes
    }
    set previous $clock
  }
  return $changes
}

# Reorder each chain so that the flops of one clock leaf follow each other
# A shift path between two leaves sees their skew, and within one leaf it sees
# almost none, so most shift paths then meet hold without a buffer. The leaves
# keep the order in which the chain first reached them, which was by place, and
# the chain keeps its first net and its last flop, which the stitch chose.
proc hbp_reorder_chains { } {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set port_name [$bterm getName]
    if { ![string match {scan_in*} $port_name] } {
      continue
    }
    set flops [hbp_chain_flops $port_name]
    if { [llength $flops] < 2 } {
      continue
    }
    set before [hbp_clock_changes $flops]

    # Group the flops by leaf, the last one aside
    set last [lindex $flops end]
    set leaves [dict create]
    foreach flop [lrange $flops 0 end-1] {
      dict lappend leaves [[$flop findITerm CLK] getNet] $flop
    }
    set order {}
    foreach leaf [dict keys $leaves] {
      set order [concat $order [dict get $leaves $leaf]]
    }
    lappend order $last

    # Wire each scan input to its new predecessor
    set previous [[[lindex $flops 0] findITerm SI] getNet]
    set old_nets {}
    foreach flop $order {
      set scan_input [$flop findITerm SI]
      set old [$scan_input getNet]
      if { $old != $previous } {
        $scan_input disconnect
        $scan_input connect $previous
        lappend old_nets $old
      }
      set previous [[$flop findITerm QN] getNet]
    }
    hbp_remove_idle_buffers $old_nets
    puts "scan: $port_name chain of [llength $order] flops changes clock net $before times, now [hbp_clock_changes $order]"
  }
}
