# Picture of a level

# Read the layout views and the design
set lef_list [open [file rootname $::env(FLOW_DEF)].lefs]
foreach lef [split [string trim [read $lef_list]] "\n"] {
  read_lef $lef
}
close $lef_list
read_def $::env(FLOW_DEF)

# Draw cells, macros, pins and wires without supply straps or names, at 0.25 um
# a pixel unless the caller names another scale
set resolution 0.25
if { [info exists ::env(FLOW_FIGURE_RESOLUTION)] } {
  set resolution $::env(FLOW_FIGURE_RESOLUTION)
}
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(FLOW_FIGURE)
