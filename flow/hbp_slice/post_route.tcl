# Slice hook after detailed routing

# Mend the last timing misses on the routed layout
# Hold buffers put in on the global routes for the fast corner can cost setup
# at the slow corner once the wires are routed: the first routed slice missed
# setup by 39 ps on AXI4-Lite paths into core clock registers, each carrying
# about 25 such buffers. The repair keeps 5 ps of margin each way, for the few
# picoseconds that sign-off's own extraction moves.
set ::env(ROUTED_SETUP_MARGIN) 5
set ::env(ROUTED_HOLD_MARGIN) 5
source $::env(ROUTED_REPAIR_HOOK)
