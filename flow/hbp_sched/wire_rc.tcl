# Scheduler wire values

source $::env(PLATFORM_DIR)/setRC.tcl

# Price clock wires as M5, where the tree's trunks run
# The kit's clock value of 51 ohm/um is far above M5's 19, and overstates the
# tree's insertion delay before routing.
set_wire_rc -clock -layer M5
