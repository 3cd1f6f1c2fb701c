# Constraints of one mode for the hand-off

# Read the session's settings
set ::sta_script handoff_sdc
source [file join [file dirname [info script]] sta_settings.tcl]

set design [setting STA_DESIGN]
set corner [setting STA_CORNER]
set mode [setting STA_MODE]
set out [setting STA_OUT]
file mkdir $out
set_thread_count [setting STA_THREADS 8]
puts "handoff_sdc: $design, mode $mode, budgets at $corner"

# Load the routed design at the corner that sets the budgets
load_corner $design $corner
read_spef -corner $corner [readable [setting STA_SPEF]]

# Read the mode's constraints on the built trees
# The port budgets count from the registers' mean clock arrival, which the
# constraints compute on read, so the written file holds plain numbers.
set ::clock_tree_built 1
set ::env(TIMING_MODE) $mode
read_sdc [readable [setting STA_SDC]]
set_propagated_clock [all_clocks]

# Write them with every value resolved
set file $out/${design}_$mode.sdc
write_sdc -no_timestamp $file
set stream [open $file]
set text [read $stream]
close $stream
foreach command {create_clock set_input_delay set_output_delay} {
  if { [regexp -all "\n$command " "\n$text"] == 0 } {
    error "handoff_sdc: $file has no $command"
  }
}
if { [string first at_mean_arrival $text] >= 0 } {
  error "handoff_sdc: $file still calls at_mean_arrival"
}

# Append the partitions' SRAM derate for flat timing
# A chip that times the slice with its timing views gets the derate from them.
# One that loads the partitions' netlists meets the SRAM cells, and the guard
# keeps the derate from applying to the whole design where they are absent.
set stream [open [readable [setting STA_FLAT_SDC]]]
set flat_text [string trimright [read $stream]]
close $stream
regsub {^#[^\n]*\n\n} $flat_text "" flat_text
if { [string first "set_timing_derate" $flat_text] < 0 } {
  error "handoff_sdc: [setting STA_FLAT_SDC] holds no derate"
}
set guard {if {[llength [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram* || ref_name =~ fakeregfile*"]]}}
set stream [open $file a]
puts $stream "\n# SRAMs inside the partitions, where their netlists are loaded"
puts $stream "$guard \{"
puts $stream [regsub -all -line {^(?=.)} $flat_text "  "]
puts $stream "\}"
close $stream
puts "handoff_sdc: wrote $file"
