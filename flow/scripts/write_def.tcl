# Placed design as DEF

# Write the DEF and the LEF files that it needs, for other tools
read_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
set lef_list [open $::env(RESULTS_DIR)/3_place.lefs w]
puts $lef_list [join $lefs "\n"]
close $lef_list
puts "def: wrote $::env(RESULTS_DIR)/3_place.def"
