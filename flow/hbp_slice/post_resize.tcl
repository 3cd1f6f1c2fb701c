# Slice hook after the placement's repair of slews and loads

# Repair setup on the placed design
# The stock placement repairs only slews and loads, and left the long scan
# wires from the southern lanes to the north edge on weak buffers: the placed
# slice missed setup by 79 ps at SS on lane 3's scan output, which the tree
# step's repair then met. Repairing here makes the placed timing a fair
# estimate and hands the tree a placement that meets.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
