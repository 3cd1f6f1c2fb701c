# Partition views for the top

# Load the partition with one corner alone
# With several corners in one session, a view can take another corner's
# clock-to-output, which hides hold misses at the top.
source $::env(SCRIPTS_DIR)/load.tcl
set corner $::env(FLOW_VIEW_CORNER)
set stage $::env(FLOW_VIEW_STAGE)
set ::env(CORNERS) $corner

# Leave out the port drivers, which name the slow library and which the timing
# model would count into every arc
set source [open $::env(RESULTS_DIR)/$stage.sdc]
set filtered [open $::env(RESULTS_DIR)/${stage}_views_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if { ![string match set_driving_cell* $line] } {
    puts $filtered $line
  }
}
close $source
close $filtered
load_design $stage.odb ${stage}_views_$corner.sdc

# Time a routed layout on its extracted wires and its built tree
if { $stage != "3_place" } {
  set_propagated_clock [all_clocks]
  read_spef $::env(RESULTS_DIR)/$stage.spef
}

# Write the abstract with every used layer blocked, once, and the corner's timing view
set name $::env(DESIGN_NAME)
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_VIEWS)/$name.lef
}
write_timing_model -library_name ${name}_$corner -cell_name $name $::env(FLOW_VIEWS)/${name}_$corner.lib
puts "views: wrote the $corner view of $name from $stage in $::env(FLOW_VIEWS)"
