# Scheduler partition layout settings

LEVEL_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME = hbp_sched
export DESIGN_NICKNAME = hbp_sched
export PLATFORM = asap7

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Corners
include $(LEVEL_DIR)/../scripts/corners.mk

# Wire values, with clock wires priced as M5
export LAYER_PARASITICS_FILE = $(LEVEL_DIR)/wire_rc.tcl

# Floorplan
export CORE_UTILIZATION = 54
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/../scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(LEVEL_DIR)/../scripts/pdn_partition.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/../scripts/spares.tcl

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/scan.tcl

# Clock tree
# The hooks are the lane's: the SRAMs leave the clock for the tree and join
# the register tree after it, the chains are ordered by clock leaf, and the
# constraints are read again before repair so that the port budgets count
# from the built tree.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = $(LEVEL_DIR)/../scripts/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/../scripts/post_cts.tcl

# Repair margins, in ps
# Hold inside a partition reads 4 to 6 ps worse once the slice is timed flat,
# and about 14 ps is lost from the global routes to the extracted layout.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 20

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Global route
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/../scripts/post_grt.tcl

# Final layout
export POST_FINAL_REPORT_TCL = $(LEVEL_DIR)/../scripts/post_final.tcl
