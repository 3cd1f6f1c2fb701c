# Timing repair of a routed layout, with the router's own command

# Repair setup and hold on the extracted routed layout at both corners
# The router extracts the routed wires with the kit's rules, repairs, routes
# the changed nets again and keeps a round only if it gains. The margins come
# from the level's own hook.
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
