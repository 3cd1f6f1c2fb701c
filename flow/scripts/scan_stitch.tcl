# Scan chain stitch by location

# Stitch the scan flops of each clock into its chains
# The plan pairs each clock name with the indexes of the scan_in and scan_out
# bits that its chains use. Seen with the scan pins' edge turned to the east,
# the flops of one clock are cut into bands by height, one chain a band, and
# each band runs west along its upper half and back east along its lower half,
# column by column, so that both ends of a chain lie near its pins.
proc hbp_stitch_chains { plan } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set scan_enable [hbp_port_net scan_en]

  # Refuse flops on a falling edge, which would need a lockup latch
  set falling [all_registers -fall_clock [all_clocks] -edge_triggered]
  if { [llength $falling] > 0 } {
    utl::error FLW 741 "[llength $falling] registers on a falling edge need their own chains."
  }

  # Refuse a scan flop that no chain's clock reaches
  set planned 0
  foreach {clock_name indexes} $plan {
    incr planned [llength [hbp_scan_flops $clock_name]]
  }
  set every 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] findMTerm SI] != "NULL" } {
      incr every
    }
  }
  if { $planned != $every } {
    utl::error FLW 742 "$every scan flops, but the chains' clocks reach $planned."
  }

  foreach {clock_name indexes} $plan {
    set edge [hbp_port_edge "scan_in\[[lindex $indexes 0]\]"]
    set flops [hbp_turn_east [hbp_scan_flops $clock_name] $edge]
    set chains [llength $indexes]

    # Cut the flops into bands of equal count by height
    set by_height [lsort -real -index 2 $flops]
    set per_chain [expr { int(ceil([llength $by_height] / double($chains))) }]
    for { set chain 0 } { $chain < $chains } { incr chain } {
      set band [lrange $by_height [expr { $chain * $per_chain }] [expr { ($chain + 1) * $per_chain - 1 }]]
      set order [hbp_band_order $band [expr { 10.0 * $dbu }]]
      set order [hbp_choose_chain_end $order]
      set index [lindex $indexes $chain]
      hbp_stitch_one $order "scan_in\[$index\]" "scan_out\[$index\]" $scan_enable
      puts "scan: chain $index on $clock_name, [llength $order] flops, pins on the $edge edge"
    }
  }
}

# List the scan flops of a clock as {instance x y}
proc hbp_scan_flops { clock_name } {
  set block [ord::get_db_block]
  set flops {}
  foreach cell [all_registers -rise_clock [get_clocks $clock_name] -edge_triggered] {
    set inst [$block findInst [get_full_name $cell]]
    if { [[$inst getMaster] findMTerm SI] == "NULL" } {
      continue
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  return $flops
}

# Name the die edge nearest to a placed port
proc hbp_port_edge { port_name } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set bterm [$block findBTerm $port_name]
  if { $bterm == "NULL" || [llength [$bterm getBPins]] == 0 } {
    utl::error FLW 746 "Port $port_name is not placed."
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set distances [list \
    west [expr { $x - [$die xMin] }] east [expr { [$die xMax] - $x }] \
    south [expr { $y - [$die yMin] }] north [expr { [$die yMax] - $y }]]
  set nearest {}
  foreach {edge distance} $distances {
    if { $nearest == {} || $distance < $best } {
      set nearest $edge
      set best $distance
    }
  }
  return $nearest
}

# Turn the flops' coordinates so that a given edge lies east
proc hbp_turn_east { flops edge } {
  set turned {}
  foreach flop $flops {
    lassign $flop inst x y
    switch $edge {
      east { lappend turned [list $inst $x $y] }
      north { lappend turned [list $inst $y [expr { -$x }]] }
      west { lappend turned [list $inst [expr { -$x }] [expr { -$y }]] }
      south { lappend turned [list $inst [expr { -$y }] $x] }
    }
  }
  return $turned
}

# Order one band: west along the upper half, east along the lower half
proc hbp_band_order { band column_width } {
  set half [expr { [llength $band] / 2 }]
  set by_height [lsort -real -index 2 $band]
  set lower [lrange $by_height 0 [expr { $half - 1 }]]
  set upper [lrange $by_height $half end]
  set order {}
  foreach {part direction} [list $upper -decreasing $lower -increasing] {
    set columns [dict create]
    foreach flop $part {
      dict lappend columns [expr { int(floor([lindex $flop 1] / $column_width)) }] $flop
    }
    set turn 0
    foreach column [lsort -integer $direction [dict keys $columns]] {
      set sense [expr { $turn % 2 ? "-increasing" : "-decreasing" }]
      foreach flop [lsort -real $sense -index 2 [dict get $columns $column]] {
        lappend order [lindex $flop 0]
      }
      incr turn
    }
  }
  return $order
}

# End a chain on a flop that is no synchronizer's first stage and drives no port
# A first stage samples a pin through buffers alone and feeds one flop only.
proc hbp_choose_chain_end { order } {
  for { set position [expr { [llength $order] - 1 }] } { $position >= 0 } { incr position -1 } {
    set inst [lindex $order $position]
    set output [[$inst findITerm QN] getNet]
    if { [hbp_is_first_stage $inst] } {
      continue
    }
    if { $output != "NULL" && [llength [$output getBTerms]] > 0 } {
      continue
    }
    return [concat [lreplace $order $position $position] [list $inst]]
  }
  utl::error FLW 745 "No flop of the chain can end it."
}

# Tell whether a flop is a synchronizer's first stage
# Buffers and inverters may stand on its way from the pin and to the next flop.
proc hbp_is_first_stage { inst } {
  set net [[$inst findITerm D] getNet]
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set driver [hbp_single_input_driver $net]
    if { $driver == {} } {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  if { $net == "NULL" } {
    return 0
  }
  set output [[$inst findITerm QN] getNet]
  while { $output != "NULL" } {
    set loads {}
    foreach iterm [$output getITerms] {
      if { [$iterm getInst] != [hbp_net_driver $output] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 || [llength [$output getBTerms]] > 0 } {
      return 0
    }
    set load [lindex $loads 0]
    if { [[$load getMTerm] getName] == "D" } {
      return 1
    }
    if { ![regexp {^(BUF|HB|INV)} [[[$load getInst] getMaster] getName]] } {
      return 0
    }
    set output [[[$load getInst] findITerm Y] getNet]
  }
  return 0
}

# Find the instance that drives a net, or nothing
proc hbp_net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return {}
}

# Find a net's driver if it is a buffer or an inverter, or nothing
proc hbp_single_input_driver { net } {
  set driver [hbp_net_driver $net]
  if { $driver == {} || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]] } {
    return {}
  }
  return $driver
}

# Find or make the net of a port
proc hbp_port_net { port_name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if { $bterm == "NULL" } {
    utl::error FLW 743 "No port $port_name."
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

# Stitch one chain from its scan input to its scan output
proc hbp_stitch_one { order in_name out_name scan_enable } {
  set block [ord::get_db_block]
  set previous [hbp_port_net $in_name]
  foreach inst $order {
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }

  # Move the scan output from its tie cell to the chain's last flop
  set out_port [$block findBTerm $out_name]
  if { $out_port == "NULL" } {
    utl::error FLW 744 "No port $out_name."
  }
  set old [$out_port getNet]
  if { $old != "NULL" } {
    $out_port disconnect

    # Rename the old net if other loads keep it, since it bears the port's name
    # and a netlist written from the DEF would join it to the port again
    if { [llength [$old getITerms]] > 1 } {
      $old rename "[string map {[ _ ] _} $out_name]_former"
    }
    hbp_remove_dead_drivers $old
  }
  $out_port connect $previous
}

# Remove the cells that drove a net that nothing reads any more, and so on back
# A scan output was tied low, perhaps through a port buffer.
proc hbp_remove_dead_drivers { net } {
  set nets [list $net]
  while { $nets != {} } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1 } {
      continue
    }
    set driver [[lindex [$net getITerms] 0] getInst]
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        set input [$iterm getNet]
        $iterm disconnect
        lappend nets $input
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}
