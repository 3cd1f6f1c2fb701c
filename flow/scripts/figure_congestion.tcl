# Congestion pictures of a placed level

# Read the layout views and the placed design
set lef_list [open [file rootname $::env(FLOW_DEF)].lefs]
foreach lef [split [string trim [read $lef_list]] "\n"] {
  read_lef $lef
}
close $lef_list
read_def $::env(FLOW_DEF)

# Draw the congestion that the placement alone predicts
set hidden [list -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false}]
save_image -resolution $::env(FLOW_FIGURE_RESOLUTION) {*}$hidden \
  -display_option [list {Heat Maps/Estimated Congestion (RUDY)} true] $::env(FLOW_FIGURE_PLACED)

# Route globally with the flow's layers and adjustment, and draw the use of each routing cell
# This trial route is only for the picture and its table, and is not kept.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -allow_congestion -verbose -congestion_report_file $::env(FLOW_CONGESTION_REPORT)
save_image -resolution $::env(FLOW_FIGURE_RESOLUTION) {*}$hidden \
  -display_option [list {Heat Maps/Routing Congestion} true] $::env(FLOW_FIGURE_ROUTED)
puts "congestion: wrote $::env(FLOW_FIGURE_PLACED) and $::env(FLOW_FIGURE_ROUTED)"
