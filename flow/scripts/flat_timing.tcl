# Flat timing across the hierarchy

# Read the session's settings
set ::sta_script flat_timing
source [file join [file dirname [info script]] sta_settings.tcl]

set start [clock milliseconds]
set design [setting STA_DESIGN]
set corner [setting STA_CORNER]
set modes [setting STA_MODES func]
set out [setting STA_OUT]
set path_count [setting STA_PATHS 5]
file mkdir $out
set_thread_count [setting STA_THREADS 8]
puts "flat_timing: $design, corner $corner, modes $modes"

# Parasitics of the top nets, and of each partition instance
# STA_BLOCK_SPEFS holds INSTANCE=FILE words, one for each placed copy.
set top_spef ""
if { [info exists ::env(STA_SPEF)] && $::env(STA_SPEF) != "" } {
  set top_spef [readable $::env(STA_SPEF)]
}
set block_spefs [dict create]
if { [info exists ::env(STA_BLOCK_SPEFS)] } {
  foreach word $::env(STA_BLOCK_SPEFS) {
    lassign [split $word =] instance file
    dict set block_spefs $instance [readable $file]
  }
}
if { $top_spef == "" } {
  puts "flat_timing: no SPEF for the nets of $design itself"
}

# Libraries of this corner alone
define_corners $corner
foreach library [setting STA_LIBERTY] {
  read_liberty -corner $corner [readable $library]
}

# Netlists of the top and of each partition
foreach netlist [setting STA_NETLISTS] {
  read_verilog [readable $netlist]
}

# Count the drivers that have loads but no parasitics
# Spare gates and unused adder outputs drive nets without loads, and those
# have nothing to annotate.
proc unannotated_drivers { } {
  tee -variable annotation -quiet { report_parasitic_annotation -report_unannotated }
  set count 0
  set examples {}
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
        incr count
        if { [llength $examples] < 5 } {
          lappend examples $name
        }
        break
      }
    }
  }
  return [list $count $examples]
}

# Tell which partition instance a pin or cell name lies in, or top
proc scope_of { name } {
  upvar #0 block_spefs block_spefs
  foreach instance [dict keys $block_spefs] {
    if { [string match $instance/* $name] } {
      return $instance
    }
  }
  return top
}

# Write one path as a table row
proc path_row { table mode check kind path_end } {
  upvar #0 corner corner
  set begin [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  puts $table [format "%s\t%s\t%s\t%s\t%.2f\t%s\t%s" $mode $corner $check $kind $slack $begin $end]
  return [format "%+.1f ps %s -> %s" $slack $begin $end]
}

# Sort path ends of several path groups by slack
proc by_slack { paths } {
  set ranked [lmap path_end $paths { list [get_property $path_end slack] $path_end }]
  return [lmap pair [lsort -real -index 0 $ranked] { lindex $pair 1 }]
}

# Tell whether every pin of a path lies in one scope
proc stays_in { path_end scope } {
  foreach point [get_property $path_end points] {
    if { [scope_of [get_full_name [get_property $point pin]]] != $scope } {
      return 0
    }
  }
  return 1
}

# Check that the SRAMs' arcs carry their derate
# The first SRAM of each scope is timed from a clock pin as constrained, and
# again with the plain on-chip variation on the SRAM cells, so the ratio of the
# two clock-to-output delays must be the SRAM derate's over the plain one's.
proc check_sram_derate { mode } {
  upvar #0 corner corner
  set srams [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram* || ref_name =~ fakeregfile*"]
  if { ![llength $srams] } {
    error "flat_timing: no SRAM found, so their derate can't be checked"
  }
  set scopes [dict create]
  set checked [dict create]
  foreach sram $srams {
    set scope [scope_of [get_full_name $sram]]
    dict set scopes $scope 1
    if { [dict exists $checked $scope] } {
      continue
    }
    set lib_cell [get_lib_cells -of_objects $sram]
    foreach clock_pin [get_pins -of_objects $sram] {
      if { ![get_property $clock_pin is_register_clock] || [sram_arc_delay $clock_pin max] <= 0 } {
        continue
      }
      set ratios {}
      foreach side {max min} early_late {-late -early} plain {1.05 0.95} derate {1.10 0.90} {
        set derated [sram_arc_delay $clock_pin $side]
        set_timing_derate $early_late -cell_delay $plain $lib_cell
        set plain_delay [sram_arc_delay $clock_pin $side]
        set_timing_derate $early_late -cell_delay $derate $lib_cell
        set ratio [expr { $plain_delay > 0 ? $derated / $plain_delay : 0 }]
        set expected [expr { $derate / $plain }]
        lappend ratios [format "%s %.4f" $side $ratio]
        if { abs($ratio - $expected) > 0.002 } {
          error [format "flat_timing: %s %s: the %s arc of %s is %.4f of its plain value, not %.4f; the SRAM derate is missing" \
            $mode $corner $side [get_full_name $clock_pin] $ratio $expected]
        }
      }
      dict set checked $scope 1
      puts "flat_timing: $mode $corner SRAM derate in $scope at [get_full_name $clock_pin] ([get_name $lib_cell]): [join $ratios {, }]"
      break
    }
  }
  foreach scope [dict keys $scopes] {
    if { ![dict exists $checked $scope] } {
      error "flat_timing: $mode $corner: no SRAM in $scope launches a timed path, so its derate can't be checked"
    }
  }
}

# Clock-to-output delay of an SRAM on its worst path from one clock pin
# A path's first point is the SRAM's output, so the arc is its arrival less the clock pin's.
proc sram_arc_delay { clock_pin side } {
  if { [catch { find_timing_paths -from $clock_pin -path_delay $side -group_path_count 1 } path_end] || $path_end == "" } {
    return 0
  }
  set output [lindex [get_property $path_end points] 0]
  return [expr { [get_property $output arrival] - [get_property $clock_pin arrival_${side}_rise] }]
}

set unannotated_most [setting STA_UNANNOTATED_MOST 5]
# Write the table under a passing name, so that a run that stops leaves none
set table_file $out/$design.$corner.tsv
file delete $table_file
set table [open $table_file.part w]
puts $table "mode\tcorner\tcheck\tkind\tslack_ps\tstart\tend"

# Time each mode on a design linked afresh
# Linking again drops the constraints and the parasitics of the mode before,
# so the SPEF files are read again for each mode.
foreach mode $modes {
  set mode_start [clock milliseconds]

  # Link the top with the partitions' netlists as its modules
  # A cell or module that nothing defines stops the link, rather than becoming an empty box.
  if { ![link_design -no_black_boxes $design] } {
    error "flat_timing: $design does not link; a cell or module is defined nowhere"
  }
  foreach instance [dict keys $block_spefs] {
    if { [get_cells -quiet $instance] == "" } {
      error "flat_timing: $design has no instance $instance"
    }
  }

  # Read the parasitics, the partitions' under their instance paths
  if { $top_spef != "" } {
    read_spef -corner $corner $top_spef
  }
  dict for {instance file} $block_spefs {
    read_spef -corner $corner -path $instance $file
  }
  lassign [unannotated_drivers] unannotated examples
  puts "flat_timing: $mode $corner: $unannotated loaded nets without parasitics (at most $unannotated_most) $examples"
  if { $unannotated > $unannotated_most } {
    error "flat_timing: $unannotated loaded nets have no parasitics; a SPEF is missing or does not fit its netlist"
  }

  # Read the mode's constraints with the clocks propagated as after the tree
  set ::clock_tree_built 1
  set ::env(TIMING_MODE) $mode
  foreach constraints [setting STA_SDC] {
    read_sdc [readable $constraints]
  }
  set_propagated_clock [all_clocks]
  check_sram_derate $mode

  # Worst slack and total negative slack
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set setup_tns [sta::total_negative_slack -max]
  set hold_tns [sta::total_negative_slack -min]
  puts $table [format "%s\t%s\tsetup\tworst\t%.2f\t\t" $mode $corner $setup]
  puts $table [format "%s\t%s\thold\tworst\t%.2f\t\t" $mode $corner $hold]
  puts $table [format "%s\t%s\tsetup\ttns\t%.2f\t\t" $mode $corner $setup_tns]
  puts $table [format "%s\t%s\thold\ttns\t%.2f\t\t" $mode $corner $hold_tns]
  puts [format "flat_timing: %s %s: setup %+.1f ps (TNS %.1f ps), hold %+.1f ps (TNS %.1f ps)" \
    $mode $corner $setup $setup_tns $hold $hold_tns]

  # Write the worst path of each group, wherever it lies
  foreach check {setup hold} side {max min} {
    report_checks -path_delay $side -group_path_count 1 -fields {slew cap fanout} \
      > $out/$design.$mode.$corner.worst_$check.rpt
  }

  # Worst path between each ordered pair of clocks, which bounds the skew
  # that the chip may leave between their pins
  set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
  foreach launch $clocks {
    foreach capture $clocks {
      if { $launch == $capture } {
        continue
      }
      foreach check {setup hold} side {max min} {
        set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
          -path_delay $side -group_path_count 1]
        if { [llength $paths] } {
          puts "flat_timing: $mode $corner clocks $launch -> $capture $check [path_row $table $mode $check clocks [lindex $paths 0]]"
        }
      }
    }
  }

  # Boundary pins of every partition instance
  set boundary {}
  foreach instance [dict keys $block_spefs] {
    set pins [get_pins $instance/*]
    dict set boundary $instance $pins
  }
  set all_boundary [concat {*}[dict values $boundary]]

  # Worst paths across a partition boundary
  foreach check {setup hold} side {max min} {
    if { ![llength $all_boundary] } {
      break
    }
    set paths [find_timing_paths -through $all_boundary -path_delay $side \
      -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
    foreach path_end [lrange [by_slack $paths] 0 [expr { $path_count - 1 }]] {
      puts "flat_timing: $mode $corner crossing $check [path_row $table $mode $check crossing $path_end]"
    }
    report_checks -through $all_boundary -path_delay $side -group_path_count $path_count \
      -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} > $out/$design.$mode.$corner.crossing_$check.rpt
  }

  # Worst paths across each instance's own boundary
  dict for {instance pins} $boundary {
    foreach check {setup hold} side {max min} {
      set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
      foreach path_end [lrange [by_slack $paths] 0 0] {
        puts "flat_timing: $mode $corner crossing $instance $check [path_row $table $mode $check crossing:$instance $path_end]"
      }
    }
  }

  # Worst paths inside each partition instance and inside the top
  # A path that leaves the instance and comes back is not counted as inside.
  set top_cells {}
  foreach cell [get_cells *] {
    if { ![get_property $cell is_hierarchical] } {
      lappend top_cells $cell
    }
  }
  foreach scope [concat [dict keys $block_spefs] top] {
    if { $scope == "top" } {
      set cells $top_cells
      set module $design
    } else {
      set cells [get_cells $scope/*]
      set module [get_property [get_cells $scope] ref_name]
    }
    if { ![llength $cells] } {
      continue
    }
    foreach check {setup hold} side {max min} {
      set found 0
      set paths [find_timing_paths -from $cells -to $cells -path_delay $side \
        -group_path_count [expr { 4 * $path_count }] -endpoint_path_count 1 -sort_by_slack]
      foreach path_end [by_slack $paths] {
        if { [stays_in $path_end $scope] } {
          puts "flat_timing: $mode $corner inside $scope ($module) $check [path_row $table $mode $check inside:$scope:$module $path_end]"
          set found 1
          break
        }
      }
      if { !$found } {
        puts "flat_timing: $mode $corner inside $scope ($module) $check: no timed path stays inside"
      }
    }
  }

  puts [format "flat_timing: %s %s took %.1f s" $mode $corner [expr { ([clock milliseconds] - $mode_start) / 1000.0 }]]
}

# Run time of the corner
set seconds [expr { ([clock milliseconds] - $start) / 1000.0 }]
puts $table [format "all\t%s\ttime\tseconds\t%.1f\t\t" $corner $seconds]
close $table
file rename -force $table_file.part $table_file
puts [format "flat_timing: %s %s took %.1f s in all" $design $corner $seconds]
