# Clock report of one level

# Read the session's settings
set ::sta_script clock_report
source [file join [file dirname [info script]] sta_settings.tcl]

set start [clock milliseconds]
set design [setting STA_DESIGN]
set corner [setting STA_CORNER]
set mode [setting STA_MODE func]
set out [setting STA_OUT]
file mkdir $out
set_thread_count [setting STA_THREADS 8]
puts "clock_report: $design, corner $corner, mode $mode"

# Libraries of this corner alone, and the netlist linked from Liberty alone
load_corner $design $corner

# Extracted wires
read_spef -corner $corner [readable [setting STA_SPEF]]

# Count the drivers that have loads but no parasitics
# Spare gates and unused adder outputs drive nets without loads, and those
# have nothing to annotate.
set unannotated_most [setting STA_UNANNOTATED_MOST 5]
tee -variable annotation -quiet { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if { $name == "" || [string match "Found *" $name] } {
    continue
  }
  set driver [get_pins -quiet $name]
  if { $driver == "" } {
    set driver [get_ports -quiet $name]
  }
  if { $driver == "" } {
    continue
  }
  set driver_cell [get_cells -quiet -of_objects $driver]
  foreach load [get_fanout -from $driver -pin_levels 1] {
    if { $load != $driver && [get_cells -quiet -of_objects $load] != $driver_cell } {
      incr unannotated
      break
    }
  }
}
puts "clock_report: $unannotated loaded nets without parasitics (at most $unannotated_most)"
if { $unannotated > $unannotated_most } {
  error "clock_report: the SPEF leaves $unannotated loaded nets unannotated"
}

# Constraints of the mode, with the clocks propagated as after the tree
set ::clock_tree_built 1
set ::env(TIMING_MODE) $mode
read_sdc [readable [setting STA_SDC]]
set_propagated_clock [all_clocks]

# Limit of the spread, the larger of a share of the period and a fixed time
set skew_percent [setting STA_SKEW_PERCENT 5]
set skew_ps [setting STA_SKEW_PS 30]

# Ports whose registers are listed apart
set scan_patterns {scan_* test_mode}

# Summarize a list of arrivals as min, mean and max
proc spread { times } {
  set sum 0.0
  foreach time $times {
    set sum [expr { $sum + $time }]
  }
  return [list [tcl::mathfunc::min {*}$times] [expr { $sum / [llength $times] }] [tcl::mathfunc::max {*}$times]]
}

# Clock arrival of each register and macro clock pin
# The arrival is midway between the early and late latency of the active
# edge, as the port budgets count it. SRAMs are kept apart from the registers
# and their mean, like every macro.
tee -variable clock_table -quiet { report_clock_properties }
set edges [dict create]
foreach line [split $clock_table "\n"] {
  if { [llength $line] == 4 && [string is double [lindex $line 1]] } {
    dict set edges [lindex $line 0] [lrange $line 2 3]
  }
}
set arrivals [dict create]
set macro_pins [dict create]
set registers [dict create]
set macro_clock [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [dict get $edges $name] rise_time fall_time
  foreach edge {rise fall} edge_time [list $rise_time $fall_time] {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      set early [get_property $pin arrival_min_$edge]
      set late [get_property $pin arrival_max_$edge]
      if { $early == "" || $late == "" } {
        continue
      }
      set time [expr { ($early + $late) / 2.0 - $edge_time }]
      set instance [get_cells -of_objects $pin]
      set pin_name [get_full_name $pin]
      if { [get_property $instance is_memory] || [get_property $instance is_macro] } {
        dict set macro_pins $name $pin_name $time
        dict set macro_clock $pin_name $name
      } else {
        dict set arrivals $name $pin_name $time
        dict set registers $pin_name $name
      }
    }
  }
}

# Find the registers on each port's paths
# An input's registers capture the timed paths that start at it, and an
# output's are the startpoints in its fanin. Clock ports and paths under
# set_max_delay alone, such as asynchronous resets, are left out, and scan
# ports are kept apart.
set port_registers [dict create]
set scan_registers [dict create]
set port_macros [dict create]
proc note_register { pin port } {
  upvar #0 registers registers port_registers port_registers scan_registers scan_registers
  upvar #0 port_macros port_macros scan_patterns scan_patterns macro_clock macro_clock
  set pin_name [get_full_name $pin]
  set scan 0
  foreach pattern $scan_patterns {
    if { [string match $pattern $port] } {
      set scan 1
    }
  }
  if { [dict exists $registers $pin_name] } {
    set clock [dict get $registers $pin_name]
    if { $scan } {
      dict set scan_registers $clock $pin_name $port
    } else {
      dict set port_registers $clock $pin_name $port
    }
  } elseif { [dict exists $macro_clock $pin_name] } {
    dict set port_macros $pin_name $port
  }
}

# Trace the inputs
set inputs [all_inputs -no_clocks]
foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000000] {
  if { [$path_end is_path_delay] } {
    continue
  }
  set clock_pin [get_property $path_end endpoint_clock_pin]
  if { $clock_pin != "" } {
    note_register $clock_pin [get_full_name [get_property $path_end startpoint]]
  }
}

# Trace the outputs
set outputs [all_outputs]
foreach port $outputs {
  foreach pin [get_fanin -to $port -startpoints_only] {
    if { [get_ports -quiet [get_full_name $pin]] == "" } {
      note_register $pin [get_full_name $port]
    }
  }
}
puts "clock_report: traced [llength $inputs] inputs and [llength $outputs] outputs"

# Judge one group of registers against the mean of all registers
# Prints min, mean and max arrival and the largest offset from the mean, adds
# a row for each register to the table, and gives 1 if the offset is over the
# limit.
proc judge { clock kind group all mean limit } {
  upvar #0 table table mode mode corner corner
  set times {}
  set worst 0.0
  set worst_pin ""
  dict for {pin port} $group {
    set time [dict get $all $pin]
    lappend times $time
    set offset [expr { $time - $mean }]
    puts $table [format "%s\t%s\t%s\t%.2f\t%.2f\t%s" $clock $kind $pin $time $offset $port]
    if { abs($offset) >= abs($worst) } {
      set worst $offset
      set worst_pin $pin
    }
  }
  lassign [spread $times] low group_mean high
  set verdict pass
  if { abs($worst) > $limit } {
    set verdict FAIL
  }
  puts [format "clock_report: %s %s %s: %d %s registers, arrival min %.1f mean %.1f max %.1f ps" \
    $clock $mode $corner [llength $times] $kind $low $group_mean $high]
  puts [format "clock_report: %s %s %s: %s registers %+.1f ps from the mean at %s, limit %.1f ps: %s" \
    $clock $mode $corner $kind $worst $worst_pin $limit $verdict]
  return [expr { $verdict == "FAIL" }]
}

# Report each clock
# Scan registers are listed apart, but held to the same limit, since the
# port budgets of the scan ports count from the same mean.
set missed 0
set table [open $out/$design.$mode.$corner.clocks.tsv w]
puts $table "clock\tkind\tpin\tarrival_ps\tfrom_mean_ps\tport"
foreach clock [all_clocks] {
  set name [get_name $clock]
  if { ![dict exists $arrivals $name] } {
    puts "clock_report: $name reaches no register"
    continue
  }
  set period [get_property $clock period]
  set limit [expr { max($period * $skew_percent / 100.0, $skew_ps) }]
  puts [format "clock_report: %s %s %s: limit %.1f ps, the larger of %s%% of %.0f ps and %s ps" \
    $name $mode $corner $limit $skew_percent $period $skew_ps]

  # Insertion delay of all registers
  set all [dict get $arrivals $name]
  lassign [spread [dict values $all]] low mean high
  puts [format "clock_report: %s %s %s: %d registers, insertion delay min %.1f mean %.1f max %.1f ps" \
    $name $mode $corner [dict size $all] $low $mean $high]

  # Registers on port paths
  if { [dict exists $port_registers $name] } {
    incr missed [judge $name port [dict get $port_registers $name] $all $mean $limit]
  } else {
    puts "clock_report: $name clocks no register on a port path"
  }

  # Registers on scan port paths
  if { [dict exists $scan_registers $name] } {
    incr missed [judge $name scan [dict get $scan_registers $name] $all $mean $limit]
  }

  # Macro clock pins
  if { [dict exists $macro_pins $name] } {
    dict for {pin time} [dict get $macro_pins $name] {
      set port ""
      if { [dict exists $port_macros $pin] } {
        set port [dict get $port_macros $pin]
      }
      puts $table [format "%s\tmacro\t%s\t%.2f\t%.2f\t%s" $name $pin $time [expr { $time - $mean }] $port]
      puts [format "clock_report: %s %s %s: macro clock pin %s at %.1f ps, %+.1f ps from the mean%s" \
        $name $mode $corner $pin $time [expr { $time - $mean }] [expr { $port == "" ? "" : ", on the path of $port" }]]
    }
  }
}
close $table

puts [format "clock_report: %s %s %s took %.1f s" $design $mode $corner [expr { ([clock milliseconds] - $start) / 1000.0 }]]
if { $missed > 0 } {
  puts "clock_report: FAILED, $missed groups of registers miss the limit"
  exit 1
}
puts "clock_report: passed"
