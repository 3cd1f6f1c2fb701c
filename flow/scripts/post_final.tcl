# Final layout figures

source [file join [file dirname [info script]] timing_summary.tcl]

# List the LEF files that the final DEF needs, beside it
set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
set lef_list [open $::env(RESULTS_DIR)/6_final.lefs w]
puts $lef_list [join $lefs "\n"]
close $lef_list

# Read the extracted parasitics into each corner and report the timing
# The stock report reads them once, which leaves the fast corner a few
# picoseconds off the sign-off figures.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
hbp_timing_summary final
report_design_area
