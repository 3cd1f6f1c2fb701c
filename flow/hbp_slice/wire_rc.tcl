# Slice wire values

source $::env(PLATFORM_DIR)/setRC.tcl

# Price clock wires as M5, where the tree's trunks run
set_wire_rc -clock -layer M5

# Give M8 and M9 the extraction rules' resistance, which the kit leaves out,
# since the slice's grid uses them and the drop analysis stops without it
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
