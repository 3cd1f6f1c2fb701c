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
# Leave the ports to the hook before the tree, which puts one buffer beside
# each port's pin, also where the port runs straight to a partition's pin, and
# keeps the port's own net name for the parasitics.
export DONT_BUFFER_PORTS = 1
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/scan.tcl
export POST_RESIZE_TCL = $(LEVEL_DIR)/post_resize.tcl

# Clock tree
# The hook before the tree buffers every port and leaves the partitions
# on the clock, so that the tree builder drives each one ahead of the
# registers by the insertion delay of its timing view. The hook after it
# delays axi_clk to the core clock's insertion delay, orders the top's chains
# by clock leaf, reads the constraints again so that the port budgets count
# from the built tree, and only then repairs.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = $(LEVEL_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/post_cts.tcl

# Repair margins, in ps
# The partitions' views come from their final layouts, and about 14 ps of
# hold is lost from the global routes to the extracted layout.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 20

# Extra hold asked of the core clock's output ports from the tree on, in ps,
# so that the A1 stepping, which can add no buffer, keeps hold at FF on them
# in flat timing
export OUTPUT_HOLD_MARGIN = 15

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Global route
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/../scripts/post_grt.tcl

# Detailed route, with the last timing misses mended on the routed layout
export POST_DETAIL_ROUTE_TCL = $(LEVEL_DIR)/post_route.tcl

# Final layout
export POST_FINAL_REPORT_TCL = $(LEVEL_DIR)/../scripts/post_final.tcl

# Streams of the partitions, merged into the slice's
# The lanes' register files ship no GDS, so the merge leaves them empty.
export ADDITIONAL_GDS = $(FLOW_VIEWS_DIR)/hbp_lane/layout/results/asap7/hbp_lane/base/6_final.gds \
                        $(FLOW_VIEWS_DIR)/hbp_sched/layout/results/asap7/hbp_sched/base/6_final.gds
export GDS_ALLOW_EMPTY = fake.*
