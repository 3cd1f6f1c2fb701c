# Picture of a placed level

# Read the layout views and the placed design
set lef_list [open [file rootname $::env(FLOW_DEF)].lefs]
foreach lef [split [string trim [read $lef_list]] "\n"] {
  read_lef $lef
}
close $lef_list
read_def $::env(FLOW_DEF)

# Draw cells, macros and pins at 0.25 um a pixel, without supply
# straps or names
save_image -resolution 0.25 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(FLOW_FIGURE)
