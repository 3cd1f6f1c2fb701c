# Synthesis of one level

# Settings from the make include
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# Read the standard cells, RVT first, then the macros
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_CELL_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
foreach view $::env(SYNTH_BLOCK_LIBS) {
  puts "Reading the hardened block view $view"
  read_liberty $view
}

# Read the layout views for the wire estimate
read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef -library {*}$::env(SYNTH_CELL_LEFS)
flow_source $::env(SYNTH_WIRE_RC)

# Derate register paths by 5% beyond the constraints, as room for what placement and routing lose
set_layout_estimate -figures {derate 0.05}

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Name the resets
if {[llength $::env(SYNTH_RESETS)]} {
  set_reset_inputs $::env(SYNTH_RESETS)
}

# Read the sources, with the hardened blocks as black boxes
set options [list -top $top]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $module
}
read_rtl {*}$options {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Build, keeping the stages for the equivalence check
synthesize -stages $out/stages

# Write the netlist, its constraints and the reports
write_netlist $out/$top.v
file copy -force $::env(SYNTH_SDC) $out/$top.sdc
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
report_self_check > $out/self_check.txt
