# Lane partition layout settings

LEVEL_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME = hbp_lane
export DESIGN_NICKNAME = hbp_lane
export PLATFORM = asap7

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Corners
include $(LEVEL_DIR)/../scripts/corners.mk

# Wire values, with clock wires priced as M5
export LAYER_PARASITICS_FILE = $(LEVEL_DIR)/wire_rc.tcl

# Floorplan
export CORE_UTILIZATION = 54
# The core outline of the slice's plan, in um, which the lane keeps as its cells grow
export LANE_CORE_OUTLINE = 313.630 109.080
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/../scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(LEVEL_DIR)/../scripts/pdn_partition.tcl
# M5 straps at half the partitions' pitch, so that two of each supply cross every register file
export PDN_M5_PITCH = 2.7
export POST_PDN_TCL = $(LEVEL_DIR)/../scripts/spares.tcl

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/scan.tcl

# Clock tree
# The hook before the tree buffers the scan outputs and takes the SRAMs off
# the clock. The hook after it hangs the SRAMs on the register tree, orders
# the scan chains by clock leaf, reads the constraints again so that the port
# budgets count from the built tree, and only then repairs. Strong LVT
# buffers keep the insertion delay near 350 ps at SS.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = $(LEVEL_DIR)/../scripts/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/../scripts/post_cts.tcl

# Repair margins, in ps
# Hold is repaired on both corners, without margin after the clock tree and
# with this one on the global routes. The worst hold slack fell by 14 ps from
# the global routes to the extracted layout, and hold inside the lane reads 4
# to 6 ps worse once the slice is timed flat, so 20 ps leave about 6 at the
# lane's own sign-off.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 20

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Global route
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/../scripts/post_grt.tcl

# Detailed route, with hold mended on the routed layout
export POST_DETAIL_ROUTE_TCL = $(LEVEL_DIR)/post_route.tcl

# Final layout
# The register files ship no GDS, so the merge leaves them empty.
export GDS_ALLOW_EMPTY = fake.*
export POST_FINAL_REPORT_TCL = $(LEVEL_DIR)/../scripts/post_final.tcl
