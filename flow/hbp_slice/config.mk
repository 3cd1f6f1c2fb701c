# Slice top layout settings

LEVEL_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME = hbp_slice
export DESIGN_NICKNAME = hbp_slice
export PLATFORM = asap7

# Partitions, from their placed layouts
PARTITION_VIEWS = $(FLOW_VIEWS_DIR)/hbp_lane/views/hbp_lane$(1) $(FLOW_VIEWS_DIR)/hbp_sched/views/hbp_sched$(1)
export ADDITIONAL_LEFS = $(call PARTITION_VIEWS,.lef)
export ADDITIONAL_LIBS = $(call PARTITION_VIEWS,_slow.lib)

# Corners, each with its own partition views, and wire values
include $(LEVEL_DIR)/../scripts/corners.mk
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(call PARTITION_VIEWS,_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(call PARTITION_VIEWS,_fast.lib)
export LAYER_PARASITICS_FILE = $(LEVEL_DIR)/wire_rc.tcl

# Floorplan
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(LEVEL_DIR)/footprint.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/../scripts/scan_swap.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/../scripts/spares.tcl

# Placement
# Leave the ports unbuffered: each west port runs straight into a partition
# that registers it, each east port meets its register at the edge, and the
# rows beside the partitions' west edges are too far from the pins for a buffer.
export DONT_BUFFER_PORTS = 1
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/scan.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
