# Layout flow from floorplan to GDS

FLOW_LEVELS ?= hbp_lane hbp_sched hbp_slice
FLOW_PARTITIONS ?= hbp_lane hbp_sched
FLOW_BUILD ?= $(or $(BUILD),build)
FLOW_THREADS ?= $(or $(TOOL_THREADS),8)
FLOW_FIGURES ?= doc/figures

# Leave out the cells that the kit leaves out, and the flops without a scan twin
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# Fill every row with plain fill cells in each flavour, beside the taps
# Decap cells placed after routing can break the spacing to the wires.
FLOW_FILL_CELLS := $(foreach flavour,R L SL,FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour))

.PHONY: floorplan place place-report figures floorplan-check flow-check test-floorplan-check test-flow-check
.PHONY: cts route final final-report test-route-summary test-targets-check test-leaf-check

# Folders of one level
flow_work = $(FLOW_BUILD)/$(1)/layout
flow_results = $(call flow_work,$(1))/results/asap7/$(1)/base
flow_logs = $(call flow_work,$(1))/logs/asap7/$(1)/base
flow_reports = $(call flow_work,$(1))/reports/asap7/$(1)/base
flow_views = $(FLOW_BUILD)/$(1)/views

# Results of a level in one stepping: $(1) level, $(2) A0 (or empty) or A1
# A1 changes the scheduler and the slice by ECO, in the flow variant a1 beside
# their A0 results, and keeps the lane as it is.
A1_VARIANT := a1
A1_LEVELS := hbp_sched hbp_slice
eco_results = $(call flow_work,$(1))/results/asap7/$(1)/$(A1_VARIANT)
eco_logs = $(call flow_work,$(1))/logs/asap7/$(1)/$(A1_VARIANT)
stepping_results = $(if $(and $(filter A1,$(2)),$(filter $(1),$(A1_LEVELS))),$(call eco_results,$(1)),$(call flow_results,$(1)))

# Netlist and constraints of one level
flow_netlist = $(or $(FLOW_NETLIST_$(1)),$(SYNTH_NETLIST_$(1)),$(FLOW_BUILD)/$(1)/synth/$(1).v)
flow_sdc = $(or $(FLOW_SDC_$(1)),constraints/$(1).sdc)

# Partition views that the top reads
flow_block_views = $(if $(filter hbp_slice,$(1)),$(foreach block,$(FLOW_PARTITIONS),$(foreach view,.lef _slow.lib _fast.lib,$(call flow_views,$(block))/$(block)$(view))))

# Command of the stock flow for one level
# The kit's lists of cells to leave out and of fill cells are set on the
# command line, since its own settings would overwrite or extend a design's.
# The constraints go in twice, since the stock flow drops SDC_FILE before the
# clock tree step, whose hook reads them again.
flow_orfs = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
  WORK_HOME=$(abspath $(call flow_work,$(1))) \
  OPENROAD_EXE=$(OPENROAD_EXE) \
  NUM_CORES=$(FLOW_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(call flow_netlist,$(1))) \
  SDC_FILE=$(abspath $(call flow_sdc,$(1))) \
  FLOW_SDC_FILE=$(abspath $(call flow_sdc,$(1))) \
  FLOW_VIEWS_DIR=$(abspath $(FLOW_BUILD)) \
  ROUTED_REPAIR_HOOK=$(abspath $(ROUTED_REPAIR_HOOK)) \
  'DONT_USE_CELLS=$(FLOW_DONT_USE)' \
  'FILL_CELLS=$(FLOW_FILL_CELLS)'

# Name the router's build in every stage key, so that a new one reruns the flow
FLOW_ROUTER_VERSION = $(if $(OPENROAD_EXE),$(shell $(OPENROAD_EXE) -version 2>&1 | head -1))

# Run the stages of one level up to one stage: $(1) level, $(2) last stage
flow_stages = \
  echo "Running the layout stages of $(1) up to $(2)"; \
  test -n "$(OPENROAD_EXE)" || { echo "error: OPENROAD_EXE is not set; tools/tools.mk names the router"; exit 1; }; \
  FLOW_RESULTS=$(call flow_results,$(1)) \
  FLOW_NETLIST=$(call flow_netlist,$(1)) \
  FLOW_SDC=$(call flow_sdc,$(1)) \
  FLOW_EXTRA_INPUTS='$(call flow_block_views,$(1))' \
  ROUTED_REPAIR_HOOK=$(ROUTED_REPAIR_HOOK) \
  FLOW_SETTINGS='$(FLOW_ROUTER_VERSION) $(FLOW_THREADS) $(FLOW_DONT_USE) $(FLOW_FILL_CELLS) $(FLOW_HOME)' \
  flow/scripts/run_stages.sh $(1) $(2) $(call flow_orfs,$(1))

# Run a script in the stock flow's setting
# $(1) level, $(2) script, $(3) log name, $(4) file that it writes last, $(5) settings.
# The stock flow's run target pipes the script's output through tee, so only
# the file that the script writes at its end shows that it ran through.
flow_run = \
  rm -f $(4); \
  $(call flow_orfs,$(1)) RUN_SCRIPT=$(abspath $(2)) RUN_LOG_NAME_STEM=$(3) $(5) run > /dev/null; \
  test -s $(4) || { grep -E "^check:|ERROR" $(call flow_logs,$(1))/$(3).log; tail -5 $(call flow_logs,$(1))/$(3).log; \
    echo "error: $(2) failed on $(1)"; exit 1; }

define flow_level_rules
.PHONY: floorplan-$(1) gp-$(1) place-$(1) flow-check-$(1) report-$(1) report-shift-$(1) def-$(1) figure-$(1) floorplan-check-$(1)
.PHONY: figure-congestion-$(1) cts-$(1) grt-$(1) route-$(1) final-$(1) final-report-$(1) figure-final-$(1) figure-small-$(1) targets-check-$(1) leaf-check-$(1)
.PHONY: spare-ties-$(1)

# Stages, each rerun only when its inputs' content changes
floorplan-$(1): $(call flow_netlist,$(1)) $(call flow_block_views,$(1))
	@$(call flow_stages,$(1),2_4_floorplan_pdn)

gp-$(1): $(call flow_netlist,$(1)) $(call flow_block_views,$(1))
	@$(call flow_stages,$(1),3_3_place_gp)

place-$(1): $(call flow_netlist,$(1)) $(call flow_block_views,$(1))
	@$(call flow_stages,$(1),3_5_place_dp)

cts-$(1): $(call flow_netlist,$(1)) $(call flow_block_views,$(1))
	@$(call flow_stages,$(1),4_1_cts)

grt-$(1): $(call flow_netlist,$(1)) $(call flow_block_views,$(1))
	@$(call flow_stages,$(1),5_1_grt)

route-$(1): $(call flow_netlist,$(1)) $(call flow_block_views,$(1))
	@$(call flow_stages,$(1),5_3_fillcell)

# Final database, its DEF and netlist, and the GDS
final-$(1): $(call flow_netlist,$(1)) $(call flow_block_views,$(1))
	@$(call flow_stages,$(1),6_gds)

# Figures of each stage from the clock tree on, from the stages' own logs
final-report-$(1): final-$(1)
	@python3 flow/scripts/route_summary.py --logs $(call flow_logs,$(1)) --reports $(call flow_reports,$(1)) \
	  --results $(call flow_results,$(1)) > $(call flow_work,$(1))/route_summary.txt
	@cat $(call flow_work,$(1))/route_summary.txt

# Constraints, clock gates, macros and supplies after global placement
flow-check-$(1): gp-$(1)
	@echo "Checking constraints, clock gates, macros and supplies of $(1) after global placement"
	@$(call flow_run,$(1),flow/scripts/check_flow.tcl,check_flow,$(call flow_results,$(1))/check_flow.pass,\
	  FLOW_CHECK_RESULT=$(abspath $(call flow_results,$(1))/check_flow.pass))
	@grep "^check:" $(call flow_logs,$(1))/check_flow.log

# Cells, utilization, slack at SS, overflow and run times of the placed design
report-$(1): place-$(1)
	@echo "Reporting the placed $(1)"
	@$(call flow_run,$(1),flow/scripts/report.tcl,report,$(call flow_work,$(1))/summary_paths.txt,\
	  FLOW_SUMMARY=$(abspath $(call flow_work,$(1))/summary.txt))
	@cat $(call flow_work,$(1))/summary.txt

# Slack at SS of the placed design in shift mode
report-shift-$(1): place-$(1)
	@echo "Reporting the placed $(1) in shift mode"
	@$(call flow_run,$(1),flow/scripts/report_mode.tcl,report_shift,$(call flow_work,$(1))/summary_shift.txt,\
	  TIMING_MODE=shift FLOW_MODE_SUMMARY=$(abspath $(call flow_work,$(1))/summary_shift.txt))
	@cat $(call flow_work,$(1))/summary_shift.txt

# Placed design as DEF, for the checks and the picture
def-$(1): place-$(1)
	@echo "Writing the placed $(1) as DEF"
	@$(call flow_run,$(1),flow/scripts/write_def.tcl,write_def,$(call flow_results,$(1))/3_place.lefs)

# Floorplan and scan targets on the placed design
floorplan-check-$(1): def-$(1)
	python3 scripts/check_floorplan.py --level $(1) --def $(call flow_results,$(1))/3_place.def \
	  --config flow/$(1)/config.mk

# Layout targets that the sign-off command does not measure, on the final
# layout and on the drop of the level's whole sign-off run
# The top's drop comes from make ir-top, since the sign-off's drop check loads
# each partition at one terminal.
targets-check-$(1): final-$(1)
	@mkdir -p $(FLOW_BUILD)/targets
	FLOW_HOME=$(FLOW_HOME) python3 scripts/check_targets.py all --level $(1) --def $(call flow_results,$(1))/6_final.def \
	  --ir $(if $(filter $(TOP),$(1)),$(FLOW_BUILD)/ir_top/ir,$(FLOW_BUILD)/signoff/$(1)/ir) \
	  > $(FLOW_BUILD)/targets/$(1).log 2>&1 || { cat $(FLOW_BUILD)/targets/$(1).log; exit 1; }
	@cat $(FLOW_BUILD)/targets/$(1).log

# Spare inputs tied through M2 or above, so that a metal-only change can untie them without touching M1
spare-ties-$(1): final-$(1)
	FLOW_HOME=$(FLOW_HOME) python3 scripts/check_spare_ties.py --def $(1)=$(call flow_results,$(1))/6_final.def

# Clock leaves and scan chains of the spare flops and of the flops that the A1 stepping uses
leaf-check-$(1): final-$(1)
	@echo "Checking the clock leaves of the A1 flops of $(1)"
	@$(call flow_run,$(1),flow/scripts/leaf_check.tcl,leaf_check,$(call flow_results,$(1))/leaf_check.pass,\
	  FLOW_LEAF_RESULT=$(abspath $(call flow_results,$(1))/leaf_check.pass) 'FLOW_LEAF_FLOPS=$$(FLOW_LEAF_FLOPS_$(1))' \
	  'FLOW_LEAF_SLACK_FLOPS=$$(FLOW_LEAF_SLACK_FLOPS_$(1))' FLOW_LEAF_SLACK_PS=250)
	@grep "^leaf:" $(call flow_logs,$(1))/leaf_check.log

# Picture of the placed design
figure-$(1): def-$(1)
	@mkdir -p $(FLOW_FIGURES)
	@rm -f $(FLOW_FIGURES)/$(1).png
	@FLOW_DEF=$(abspath $(call flow_results,$(1))/3_place.def) FLOW_FIGURE=$(abspath $(FLOW_FIGURES))/$(1).png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/scripts/figure.tcl \
	  > $(call flow_logs,$(1))/figure.log 2>&1 && test -s $(FLOW_FIGURES)/$(1).png \
	  || { tail -20 $(call flow_logs,$(1))/figure.log; echo "error: no picture of $(1)"; exit 1; }
	@echo "Wrote $(FLOW_FIGURES)/$(1).png"

# Congestion pictures of the placed design: the estimate from placement, and
# the use of each routing cell after a trial global route
figure-congestion-$(1): def-$(1)
	@mkdir -p $(FLOW_FIGURES) $(call flow_work,$(1))/congestion
	@rm -f $(FLOW_FIGURES)/$(1)_congestion_placed.png $(FLOW_FIGURES)/$(1)_congestion_routed.png
	@FLOW_DEF=$(abspath $(call flow_results,$(1))/3_place.def) FLOW_FIGURE_RESOLUTION=$(if $(filter $(TOP),$(1)),1.0,0.5) \
	  FLOW_FIGURE_PLACED=$(abspath $(FLOW_FIGURES))/$(1)_congestion_placed.png \
	  FLOW_FIGURE_ROUTED=$(abspath $(FLOW_FIGURES))/$(1)_congestion_routed.png \
	  FLOW_CONGESTION_REPORT=$(abspath $(call flow_work,$(1)))/congestion/trial.rpt \
	  MIN_ROUTING_LAYER=$$(shell sed -n 's/^export MIN_ROUTING_LAYER *= *//p' flow/$(1)/config.mk) \
	  MAX_ROUTING_LAYER=$$(shell sed -n 's/^export MAX_ROUTING_LAYER *= *//p' flow/$(1)/config.mk) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(FLOW_THREADS) -exit flow/scripts/figure_congestion.tcl \
	  > $(call flow_work,$(1))/congestion/figure.log 2>&1 && test -s $(FLOW_FIGURES)/$(1)_congestion_routed.png \
	  || { tail -20 $(call flow_work,$(1))/congestion/figure.log; echo "error: no congestion picture of $(1)"; exit 1; }
	@grep -A12 "Final congestion report" $(call flow_work,$(1))/congestion/figure.log
	@echo "Wrote $(FLOW_FIGURES)/$(1)_congestion_placed.png and $(1)_congestion_routed.png"

# Picture of the routed design, at 0.4 um a pixel to keep the file small
figure-final-$(1): final-$(1)
	@mkdir -p $(FLOW_FIGURES)
	@rm -f $(FLOW_FIGURES)/$(1)_routed.png
	@FLOW_DEF=$(abspath $(call flow_results,$(1))/6_final.def) FLOW_FIGURE=$(abspath $(FLOW_FIGURES))/$(1)_routed.png \
	  FLOW_FIGURE_RESOLUTION=0.4 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/scripts/figure.tcl \
	  > $(call flow_logs,$(1))/figure_final.log 2>&1 && test -s $(FLOW_FIGURES)/$(1)_routed.png \
	  || { tail -20 $(call flow_logs,$(1))/figure_final.log; echo "error: no picture of the routed $(1)"; exit 1; }
	@echo "Wrote $(FLOW_FIGURES)/$(1)_routed.png"
# Small picture of the routed design for the README, at 1 um a pixel
figure-small-$(1): final-$(1)
	@mkdir -p $(FLOW_FIGURES)
	@rm -f $(FLOW_FIGURES)/$(1)_small.png
	@FLOW_DEF=$(abspath $(call flow_results,$(1))/6_final.def) FLOW_FIGURE=$(abspath $(FLOW_FIGURES))/$(1)_small.png \
	  FLOW_FIGURE_RESOLUTION=1.0 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/scripts/figure.tcl \
	  > $(call flow_logs,$(1))/figure_small.log 2>&1 && test -s $(FLOW_FIGURES)/$(1)_small.png \
	  || { tail -20 $(call flow_logs,$(1))/figure_small.log; echo "error: no small picture of $(1)"; exit 1; }
	@echo "Wrote $(FLOW_FIGURES)/$(1)_small.png"
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level_rules,$(level))))

# Cell libraries of one corner in the three flavours, then the SRAMs, whose only view is typical
sta_corner_libs = $(foreach flavour,RVT LVT SLVT, \
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(flavour)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(flavour)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_$(1)_nldm_220123.lib \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_$(1)_nldm_211120.lib.gz) $(MACRO_LIBS)

# Partition views of one corner, which the top's own clock report reads
sta_view_SS := slow
sta_view_TT := typical
sta_view_FF := fast
sta_block_libs = $(if $(filter $(TOP),$(1)),$(foreach block,$(FLOW_PARTITIONS),$(call flow_views,$(block))/$(block)_$(sta_view_$(2)).lib))

# Views of a partition for the top
# They come from the final layout, or with FLOW_VIEW_STAGE = 3_place from the
# placed one, which lets the top start before its partitions are routed. They
# are written again only when that layout's key has changed, each corner's in
# a session of its own.
FLOW_VIEW_STAGE ?= 6_final
FLOW_VIEW_CORNERS := slow typical fast
flow_view_key = $(call flow_results,$(1))/$(if $(filter 3_place,$(FLOW_VIEW_STAGE)),3_5_place_dp,6_report).key
flow_view_layout = $(if $(filter 3_place,$(FLOW_VIEW_STAGE)),place,final)-$(1)
flow_view_files = $(call flow_views,$(1))/$(1).lef $(foreach corner,$(FLOW_VIEW_CORNERS),$(call flow_views,$(1))/$(1)_$(corner).lib)

# Write one corner's view: $(1) level, $(2) corner
# The top's typical view reads the partitions' typical views, which its
# layout settings do not name.
flow_view = $(call flow_run,$(1),flow/scripts/views.tcl,views_$(2),$(call flow_views,$(1))/$(1)_$(2).lib,\
  FLOW_VIEWS=$(abspath $(call flow_views,$(1))) FLOW_VIEW_CORNER=$(2) FLOW_VIEW_STAGE=$(FLOW_VIEW_STAGE) \
  $(if $(filter $(TOP)-typical,$(1)-$(2)),TYPICAL_LIB_FILES='$(abspath $(call sta_corner_libs,TT) $(call sta_block_libs,$(1),TT))'))

define flow_view_rules
.PHONY: views-$(1)
$(call flow_view_files,$(1)) &: $(call flow_view_layout,$(1))
	@mkdir -p $(call flow_views,$(1))
	@if [ "$$$$(cat $(call flow_views,$(1))/source.key 2>/dev/null)" = "$(FLOW_VIEW_STAGE) $$$$(cat $(call flow_view_key,$(1)))" ]; then \
	  echo "[flow] $(1) views: unchanged, kept"; \
	else \
	  echo "Writing the views of $(1) from $(FLOW_VIEW_STAGE)"; \
	  rm -f $(call flow_views,$(1))/source.key; \
	  $(foreach corner,$(FLOW_VIEW_CORNERS),$(call flow_view,$(1),$(corner)) && ) \
	  echo "$(FLOW_VIEW_STAGE) $$$$(cat $(call flow_view_key,$(1)))" > $(call flow_views,$(1))/source.key; \
	fi

views-$(1): $(call flow_view_files,$(1))
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_view_rules,$(level))))

# Every level
floorplan: $(foreach level,$(FLOW_LEVELS),floorplan-$(level))
place: $(foreach level,$(FLOW_LEVELS),place-$(level))
figures: $(foreach level,$(FLOW_LEVELS),figure-$(level))
floorplan-check: $(foreach level,$(FLOW_LEVELS),floorplan-check-$(level))
place-report: $(foreach level,$(FLOW_LEVELS),report-$(level))
cts: $(foreach level,$(FLOW_LEVELS),cts-$(level))
route: $(foreach level,$(FLOW_LEVELS),route-$(level))
final: $(foreach level,$(FLOW_LEVELS),final-$(level))
final-report: $(foreach level,$(FLOW_LEVELS),final-report-$(level))
flow-check: flow-check-hbp_lane

# Show the floorplan check failing on a placed lane that misses its targets
test-floorplan-check:
	@echo "Checking a bad placed lane, which must fail"
	! python3 scripts/check_floorplan.py --level hbp_lane --def tests/cases/bad_lane.def \
	  --config flow/hbp_lane/config.mk
	@echo "The floorplan check failed on the bad lane, as it must"

# Show the flow checks failing on the same lane with constraints that match nothing
# The later SDC_FILE on the command line replaces the level's own.
test-flow-check:
	@echo "Checking a bad lane with bad constraints, which must fail"
	mkdir -p $(call flow_results,hbp_lane) $(call flow_logs,hbp_lane)
	rm -f $(call flow_results,hbp_lane)/test_check_flow.pass
	-$(call flow_orfs,hbp_lane) RUN_SCRIPT=$(abspath flow/scripts/check_flow.tcl) RUN_LOG_NAME_STEM=test_check_flow \
	  SDC_FILE=$(abspath tests/cases/bad_lane.sdc) FLOW_CHECK_DEF=$(abspath tests/cases/bad_lane.def) \
	  FLOW_CHECK_RESULT=$(abspath $(call flow_results,hbp_lane))/test_check_flow.pass run > /dev/null
	grep "^check:" $(call flow_logs,hbp_lane)/test_check_flow.log
	! test -e $(call flow_results,hbp_lane)/test_check_flow.pass
	grep -q "check: FAILED" $(call flow_logs,hbp_lane)/test_check_flow.log
	@echo "The flow checks failed on the bad lane, as they must"

# Flops that the A1 stepping uses, besides the spare flops of every level
# The scheduler's preference flops and write counts must stay on ungated clk
# leaves, and the preference flops' D paths keep 250 ps of setup slack.
FLOW_LEAF_FLOPS_hbp_sched := *u_eligible.prefer_write* *u_queue.count*
FLOW_LEAF_SLACK_FLOPS_hbp_sched := *u_eligible.prefer_write*

# Show the leaf check failing on the lane's ingress registers, which sit behind clock gates
test-leaf-check: final-hbp_lane
	@echo "Checking gated lane registers as A1 flops, which must fail"
	rm -f $(call flow_results,hbp_lane)/test_leaf_check.pass
	-$(call flow_orfs,hbp_lane) RUN_SCRIPT=$(abspath flow/scripts/leaf_check.tcl) RUN_LOG_NAME_STEM=test_leaf_check \
	  FLOW_LEAF_RESULT=$(abspath $(call flow_results,hbp_lane))/test_leaf_check.pass 'FLOW_LEAF_FLOPS=*u_ingress.g_entry*value*' \
	  FLOW_LEAF_SLACK_FLOPS= FLOW_LEAF_SLACK_PS=250 run > /dev/null
	grep "^leaf:" $(call flow_logs,hbp_lane)/test_leaf_check.log | tail -3
	! test -e $(call flow_results,hbp_lane)/test_leaf_check.pass
	grep -q "leaf: FAILED" $(call flow_logs,hbp_lane)/test_leaf_check.log
	@echo "The leaf check failed on the gated registers, as it must"

# Show the leaf check failing on a scheduler spare flop taken out of its scan chain
.PHONY: test-leaf-scan
test-leaf-scan: final-hbp_sched
	@echo "Checking the scheduler's spare flops with one taken out of its chain, which must fail"
	rm -f $(call flow_results,hbp_sched)/test_leaf_scan.pass
	-$(call flow_orfs,hbp_sched) RUN_SCRIPT=$(abspath flow/scripts/leaf_check.tcl) RUN_LOG_NAME_STEM=test_leaf_scan \
	  FLOW_LEAF_RESULT=$(abspath $(call flow_results,hbp_sched))/test_leaf_scan.pass FLOW_LEAF_FLOPS= \
	  FLOW_LEAF_UNSTITCH=spare_0_flop FLOW_LEAF_SLACK_FLOPS= FLOW_LEAF_SLACK_PS=250 run > /dev/null
	grep "^leaf:" $(call flow_logs,hbp_sched)/test_leaf_scan.log | tail -3
	! test -e $(call flow_results,hbp_sched)/test_leaf_scan.pass
	grep -q "leaf: FAIL spare_0_flop shifts in from nothing" $(call flow_logs,hbp_sched)/test_leaf_scan.log
	@echo "The leaf check failed on the unstitched flop, as it must"

# Show the tie check failing on a spare cluster whose inverter input is tied on M1
.PHONY: test-spare-ties feed-points-check test-feed-points-check
test-spare-ties:
	@echo "Checking a spare cluster tied on M1, which must fail"
	! FLOW_HOME=$(FLOW_HOME) python3 scripts/check_spare_ties.py --def case=tests/cases/spare_tie_m1.def
	@echo "The tie check failed on the M1 tie, as it must"

# Bump feed points of the slice's sign-off configurations against those that
# its power grid script writes for the outline it builds
feed-points-check: final-$(TOP)
	python3 scripts/check_feed_points.py --grid $(call flow_results,$(TOP))/power_sources.toml \
	  signoff/$(TOP).toml signoff/$(TOP)_a1.toml

# Show the feed point check failing on a copy with one point moved off the die
test-feed-points-check: final-$(TOP)
	@echo "Comparing a configuration with one feed point moved, which must fail"
	@mkdir -p $(FLOW_BUILD)/feed-points
	sed '0,/\["M9", \([0-9.]*\), \([0-9.]*\)\]/s//["M9", \1, 9\2]/' signoff/$(TOP).toml > $(FLOW_BUILD)/feed-points/moved.toml
	! cmp -s signoff/$(TOP).toml $(FLOW_BUILD)/feed-points/moved.toml
	! python3 scripts/check_feed_points.py --grid $(call flow_results,$(TOP))/power_sources.toml $(FLOW_BUILD)/feed-points/moved.toml
	@echo "The feed point check failed on the moved point, as it must"

# Show each target check failing on a bad case of its own
test-targets-check:
	FLOW_HOME=$(FLOW_HOME) python3 scripts/check_targets.py --self-test

# Show the route summary failing on a folder without the stages' logs
test-route-summary:
	@echo "Summarizing a level without logs, which must fail"
	! python3 flow/scripts/route_summary.py --logs tests/cases --reports tests/cases --results tests/cases
	@echo "The route summary failed without logs, as it must"

# Timing of the final layouts, one session a corner

STA_BUILD := $(FLOW_BUILD)/sta
STA_CORNERS := SS TT FF
STA_MODES := func shift
STA_THREADS := $(FLOW_THREADS)

# Final netlist and parasitics of one level, in A0 or, with $(2) = A1, in A1
sta_netlist = $(call stepping_results,$(1),$(2))/6_final.v
sta_spef = $(call stepping_results,$(1),$(2))/6_final.spef

# Folder of one stepping's timing runs
sta_folder = $(STA_BUILD)$(if $(filter A1,$(1)),/A1)

# Settings of one session: $(1) level, $(2) corner
sta_settings = STA_DESIGN=$(1) STA_CORNER=$(2) STA_THREADS=$(STA_THREADS) \
  STA_LIBERTY='$(call sta_corner_libs,$(2)) $(call sta_block_libs,$(1),$(2))' \
  STA_SDC=constraints/$(1).sdc

# Run one session and keep its log: $(1) script, $(2) log, $(3) settings, $(4) prefix of the lines to show
sta_run = \
  $(3) $(OPENROAD_EXE) -exit $(1) > $(2).new 2>&1; status=$$?; \
  grep -E '^($(4)|Error)' $(2).new; mv $(2).new $(2); test $$status -eq 0

# Clock report of one level at one corner and mode
define sta_clock_rules
$(STA_BUILD)/clocks/$(1)/$(1).$(3).$(2).log: $(call sta_netlist,$(1)) $(call sta_spef,$(1)) constraints/$(1).sdc \
    flow/scripts/clock_report.tcl flow/scripts/sta_settings.tcl $(call sta_block_libs,$(1),$(2))
	@mkdir -p $$(@D)
	@echo "Reporting the clocks of $(1) in $(3) at $(2)"
	@$$(call sta_run,flow/scripts/clock_report.tcl,$$@,$$(call sta_settings,$(1),$(2)) STA_MODE=$(3) \
	  STA_NETLISTS=$(call sta_netlist,$(1)) STA_SPEF=$(call sta_spef,$(1)) STA_OUT=$$(@D),clock_report:)
endef
$(foreach level,$(FLOW_LEVELS),$(foreach corner,$(STA_CORNERS),$(foreach mode,$(STA_MODES),\
  $(eval $(call sta_clock_rules,$(level),$(corner),$(mode))))))

define sta_clock_level_rules
.PHONY: clocks-$(1)
clocks-$(1): $(foreach corner,$(STA_CORNERS),$(foreach mode,$(STA_MODES),$(STA_BUILD)/clocks/$(1)/$(1).$(mode).$(corner).log))
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call sta_clock_level_rules,$(level))))

# Show the clock report failing on the lane under a limit of 2 ps
.PHONY: test-clock-report
test-clock-report:
	@mkdir -p $(STA_BUILD)/test-clocks
	@echo "Holding the lane's port registers to 2 ps of the mean, which must fail"
	@! ( $(call sta_run,flow/scripts/clock_report.tcl,$(STA_BUILD)/test-clocks/hbp_lane.log,\
	  $(call sta_settings,hbp_lane,SS) STA_MODE=func STA_SKEW_PERCENT=0 STA_SKEW_PS=2 \
	  STA_NETLISTS=$(call sta_netlist,hbp_lane) STA_SPEF=$(call sta_spef,hbp_lane) STA_OUT=$(STA_BUILD)/test-clocks,clock_report:) )
	@echo "The clock report failed on the tight limit, as it must"

# Each partition timed alone with the same script, for the comparison
# $(1) level, $(2) corner, $(3) stepping
define sta_alone_rules
$(call sta_folder,$(3))/alone/$(1)/$(1).$(2).tsv: $(call sta_netlist,$(1),$(3)) $(call sta_spef,$(1),$(3)) constraints/$(1).sdc flow/scripts/flat_timing.tcl flow/scripts/sta_settings.tcl
	@mkdir -p $$(@D)
	@echo "Timing $(1) of $(3) alone at $(2)"
	@rm -f $$@
	@$$(call sta_run,flow/scripts/flat_timing.tcl,$$(@D)/$(1).$(2).log,$$(call sta_settings,$(1),$(2)) \
	  STA_MODES='$(STA_MODES)' STA_NETLISTS=$(call sta_netlist,$(1),$(3)) STA_SPEF=$(call sta_spef,$(1),$(3)) STA_OUT=$$(@D),flat_timing:)
endef
$(foreach stepping,A0 A1,$(foreach level,$(FLOW_PARTITIONS),$(foreach corner,$(STA_CORNERS),\
  $(eval $(call sta_alone_rules,$(level),$(corner),$(stepping))))))

# Flat timing of the top with each partition's netlist and SPEF, one session a corner
# Each placed copy of a partition reads that partition's SPEF under its own instance.
STA_INSTANCES_hbp_lane := u_lane0 u_lane1 u_lane2 u_lane3
STA_INSTANCES_hbp_sched := u_sched
sta_block_spefs = $(foreach block,$(FLOW_PARTITIONS),$(foreach instance,$(STA_INSTANCES_$(block)),$(instance)=$(call sta_spef,$(block),$(1))))
sta_flat_inputs = $(foreach level,$(FLOW_PARTITIONS) $(TOP),$(call sta_netlist,$(level),$(1)) $(call sta_spef,$(level),$(1)))

# The partitions' netlists bring their SRAMs, whose derate the top's constraints lack
STA_FLAT_SDC := constraints/$(TOP)_flat.sdc

# $(1) corner, $(2) stepping
define sta_flat_rules
$(call sta_folder,$(2))/flat/$(TOP).$(1).tsv: $(call sta_flat_inputs,$(2)) constraints/$(TOP).sdc $(STA_FLAT_SDC) flow/scripts/flat_timing.tcl flow/scripts/sta_settings.tcl
	@mkdir -p $$(@D)
	@echo "Timing $(TOP) of $(2) flat at $(1)"
	@rm -f $$@
	@$$(call sta_run,flow/scripts/flat_timing.tcl,$$(@D)/$(TOP).$(1).log,$$(call sta_settings,$(TOP),$(1)) \
	  STA_SDC='constraints/$(TOP).sdc $(STA_FLAT_SDC)' \
	  STA_MODES='$(STA_MODES)' STA_NETLISTS='$(foreach level,$(FLOW_PARTITIONS) $(TOP),$(call sta_netlist,$(level),$(2)))' \
	  STA_SPEF=$(call sta_spef,$(TOP),$(2)) STA_BLOCK_SPEFS='$(call sta_block_spefs,$(2))' STA_OUT=$$(@D),flat_timing:)
endef
$(foreach stepping,A0 A1,$(foreach corner,$(STA_CORNERS),$(eval $(call sta_flat_rules,$(corner),$(stepping)))))

# Summary of one stepping's flat timing: $(1) stepping
sta_flat_summary = python3 flow/scripts/flat_summary.py --design $(TOP) --corners $(STA_CORNERS) --modes $(STA_MODES) \
  --folder $(call sta_folder,$(1))/flat --own $(foreach level,$(FLOW_PARTITIONS),$(call sta_folder,$(1))/alone/$(level)) \
  --output $(call sta_folder,$(1))/flat/summary.tsv
sta_flat_targets = $(foreach corner,$(STA_CORNERS),$(call sta_folder,$(1))/flat/$(TOP).$(corner).tsv) \
  $(foreach level,$(FLOW_PARTITIONS),$(foreach corner,$(STA_CORNERS),$(call sta_folder,$(1))/alone/$(level)/$(level).$(corner).tsv))

.PHONY: flat-timing flat-timing-a1
flat-timing: $(call sta_flat_targets,A0)
	@$(call sta_flat_summary,A0)

flat-timing-a1: $(call sta_flat_targets,A1)
	@$(call sta_flat_summary,A1)

# Show the flat timing failing when one lane copy's SPEF is left out
.PHONY: test-flat-timing
test-flat-timing:
	@mkdir -p $(STA_BUILD)/test-flat
	@echo "Timing $(TOP) flat without the SPEF of u_lane3, which must fail"
	@! ( $(call sta_run,flow/scripts/flat_timing.tcl,$(STA_BUILD)/test-flat/$(TOP).log,$(call sta_settings,$(TOP),SS) \
	  STA_MODES=func STA_NETLISTS='$(foreach level,$(FLOW_PARTITIONS) $(TOP),$(call sta_netlist,$(level)))' \
	  STA_SPEF=$(call sta_spef,$(TOP)) STA_BLOCK_SPEFS='$(filter-out u_lane3=%,$(sta_block_spefs))' \
	  STA_OUT=$(STA_BUILD)/test-flat,flat_timing:) )
	@echo "The flat timing failed without that SPEF, as it must"

# Show the flat timing failing when the SRAM derate is left out
.PHONY: test-flat-timing-derate
test-flat-timing-derate:
	@mkdir -p $(STA_BUILD)/test-flat-derate
	@echo "Timing $(TOP) flat without $(STA_FLAT_SDC), which must fail"
	@! ( $(call sta_run,flow/scripts/flat_timing.tcl,$(STA_BUILD)/test-flat-derate/$(TOP).log,$(call sta_settings,$(TOP),SS) \
	  STA_MODES=func STA_NETLISTS='$(foreach level,$(FLOW_PARTITIONS) $(TOP),$(call sta_netlist,$(level)))' \
	  STA_SPEF=$(call sta_spef,$(TOP)) STA_BLOCK_SPEFS='$(sta_block_spefs)' \
	  STA_OUT=$(STA_BUILD)/test-flat-derate,flat_timing:) )
	@grep -q "the SRAM derate is missing" $(STA_BUILD)/test-flat-derate/$(TOP).log
	@echo "The flat timing failed on the missing SRAM derate, as it must"

# Hand-off views of the slice, for each stepping
# The slice's GDS holds the partitions, and its abstract and Liberty views come
# from the same script as the partitions'. Each level's netlist and parasitics
# go along for flat timing; one set of RC rules serves every corner, so each
# level has one SPEF. The constraints of each mode are written with every
# value resolved on the routed slice. A1's views come from the ECO's layout,
# whose partitions keep A0's abstracts and timing views, since A1 changes no
# pin and only paths inside the scheduler.
HANDOFF := $(FLOW_BUILD)/handoff/A0
handoff_folder = $(FLOW_BUILD)/handoff/$(1)
HANDOFF_A1_VIEWS := $(FLOW_BUILD)/$(TOP)/views-a1

# Write one corner's view of the A1 slice: $(1) corner
eco_view = rm -f $(HANDOFF_A1_VIEWS)/$(TOP)_$(1).lib; \
  $(call eco_orfs,$(TOP)) RUN_SCRIPT=$(abspath flow/scripts/views.tcl) RUN_LOG_NAME_STEM=views_$(1) \
  FLOW_VIEWS=$(abspath $(HANDOFF_A1_VIEWS)) FLOW_VIEW_CORNER=$(1) FLOW_VIEW_STAGE=6_final \
  $(if $(filter typical,$(1)),TYPICAL_LIB_FILES='$(abspath $(call sta_corner_libs,TT) $(call sta_block_libs,$(TOP),TT))') run > /dev/null; \
  test -s $(HANDOFF_A1_VIEWS)/$(TOP)_$(1).lib || { grep -E "ERROR" $(call eco_logs,$(TOP))/views_$(1).log; \
    tail -5 $(call eco_logs,$(TOP))/views_$(1).log; echo "error: the $(1) view of the A1 $(TOP) failed"; exit 1; }

.PHONY: views-a1-$(TOP)
views-a1-$(TOP):
	@echo "Writing the views of the A1 $(TOP), one corner a session"
	@mkdir -p $(HANDOFF_A1_VIEWS)
	@$(foreach corner,$(FLOW_VIEW_CORNERS),$(call eco_view,$(corner)) && ) true

handoff_view_files_A0 = $(call flow_view_files,$(TOP))
handoff_view_files_A1 = $(HANDOFF_A1_VIEWS)/$(TOP).lef $(foreach corner,$(FLOW_VIEW_CORNERS),$(HANDOFF_A1_VIEWS)/$(TOP)_$(corner).lib)

# $(1) mode, $(2) stepping
define handoff_sdc_rules
$(call handoff_folder,$(2))/$(TOP)_$(1).sdc: $(call sta_netlist,$(TOP),$(2)) $(call sta_spef,$(TOP),$(2)) constraints/$(TOP).sdc $(STA_FLAT_SDC) \
    flow/scripts/handoff_sdc.tcl flow/scripts/sta_settings.tcl $(call sta_block_libs,$(TOP),SS)
	@mkdir -p $$(@D) $(call sta_folder,$(2))/handoff
	@echo "Writing the $(1) constraints of the $(2) $(TOP)"
	@$$(call sta_run,flow/scripts/handoff_sdc.tcl,$(call sta_folder,$(2))/handoff/$(TOP).$(1).log,$$(call sta_settings,$(TOP),SS) \
	  STA_MODE=$(1) STA_FLAT_SDC=$(STA_FLAT_SDC) STA_NETLISTS=$(call sta_netlist,$(TOP),$(2)) STA_SPEF=$(call sta_spef,$(TOP),$(2)) STA_OUT=$$(@D),handoff_sdc:)
endef
$(foreach stepping,A0 A1,$(foreach mode,$(STA_MODES),$(eval $(call handoff_sdc_rules,$(mode),$(stepping)))))

# Collect one stepping's set and list what each file is: $(1) stepping
handoff_collect = \
  echo "Collecting the $(1) hand-off views of $(TOP) in $(call handoff_folder,$(1))"; \
  cp $(call stepping_results,$(TOP),$(1))/6_final.gds $(call handoff_folder,$(1))/$(TOP).gds && \
  cp $(handoff_view_files_$(1)) $(call handoff_folder,$(1))/ && \
  $(foreach level,$(FLOW_LEVELS),cp $(call sta_netlist,$(level),$(1)) $(call handoff_folder,$(1))/$(level).v && \
  cp $(call sta_spef,$(level),$(1)) $(call handoff_folder,$(1))/$(level).spef && ) \
  python3 scripts/handoff_manifest.py --stepping $(1) --top $(TOP) --partitions $(FLOW_PARTITIONS) \
    --modes $(STA_MODES) --corners $(FLOW_VIEW_CORNERS) --folder $(call handoff_folder,$(1))

.PHONY: handoff handoff-a1 test-handoff-manifest
handoff: views-$(TOP) $(foreach mode,$(STA_MODES),$(call handoff_folder,A0)/$(TOP)_$(mode).sdc)
	@$(call handoff_collect,A0)

handoff-a1: views-a1-$(TOP) $(foreach mode,$(STA_MODES),$(call handoff_folder,A1)/$(TOP)_$(mode).sdc)
	@$(call handoff_collect,A1)

# Show the list failing on a copy of the A0 set with its fast view left out
test-handoff-manifest:
	@echo "Listing a copy of the A0 set without its fast view, which must fail"
	@rm -rf $(FLOW_BUILD)/handoff/test && mkdir -p $(FLOW_BUILD)/handoff/test
	@cp $(call handoff_folder,A0)/* $(FLOW_BUILD)/handoff/test/ && rm -f $(FLOW_BUILD)/handoff/test/$(TOP)_fast.lib
	@! python3 scripts/handoff_manifest.py --stepping A0 --top $(TOP) --partitions $(FLOW_PARTITIONS) \
	  --modes $(STA_MODES) --corners $(FLOW_VIEW_CORNERS) --folder $(FLOW_BUILD)/handoff/test
	@echo "The list failed without the fast view, as it must"

# A1 stepping
# Each ECO script rewires spare cells of a routed A0 layout and writes the
# flow variant a1 beside the level's own results, whose final report and
# stream then come from the stock flow.
eco_orfs = $(call flow_orfs,$(1)) FLOW_VARIANT=$(A1_VARIANT)

# The slice's A1 stream holds the scheduler's A1 stream in place of its A0 one
ECO_AFTER_hbp_slice := eco-hbp_sched
ECO_SETTINGS_hbp_slice = 'ADDITIONAL_GDS=$(abspath $(call flow_results,hbp_lane)/6_final.gds $(call eco_results,hbp_sched)/6_final.gds)'

define eco_rules
.PHONY: eco-$(1) xor-$(1) test-xor-$(1)

# Rewire the spares and route the changed nets
eco-$(1): final-$(1) $(ECO_AFTER_$(1))
	@echo "Applying the A1 ECO to the routed $(1)"
	@mkdir -p $(call eco_results,$(1)) $(call eco_logs,$(1))
	@rm -f $(call eco_results,$(1))/6_1_fill.odb $(call eco_results,$(1))/6_final.gds
	@$(call eco_orfs,$(1)) RUN_SCRIPT=$(abspath eco/$(1).tcl) RUN_LOG_NAME_STEM=eco run > /dev/null; \
	  test -s $(call eco_results,$(1))/6_1_fill.odb || { grep -E "^eco:|ERROR" $(call eco_logs,$(1))/eco.log | tail -20; \
	  echo "error: the A1 ECO of $(1) failed"; exit 1; }
	@grep -E "^eco: (lane|channel|[0-9]+ wiring)" $(call eco_logs,$(1))/eco.log
	@echo "Writing the final A1 layout and stream of $(1)"
	@$(call eco_orfs,$(1)) $(ECO_SETTINGS_$(1)) do-6_report do-gds > $(call eco_logs,$(1))/final.log 2>&1 \
	  && test -s $(call eco_results,$(1))/6_final.gds || { tail -20 $(call eco_logs,$(1))/final.log; exit 1; }
	@ls -l $(call eco_results,$(1))/6_final.gds

# Compare the A0 and A1 streams on every layer through M1
xor-$(1):
	$(PYTHON_EXE) scripts/xor_layers.py --top M1 --lyp $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	  $(call flow_results,$(1))/6_final.gds $(call eco_results,$(1))/6_final.gds

# Show the comparison failing on a copy of the A0 stream with one cell moved
test-xor-$(1):
	@echo "Comparing $(1) with a copy that has one cell moved, which must fail"
	$(PYTHON_EXE) scripts/xor_layers.py --move-one $(call eco_results,$(1))/moved.gds $(call flow_results,$(1))/6_final.gds
	! $(PYTHON_EXE) scripts/xor_layers.py --top M1 --lyp $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	  $(call flow_results,$(1))/6_final.gds $(call eco_results,$(1))/moved.gds
	@echo "The comparison failed on the moved cell, as it must"
endef
$(foreach level,$(A1_LEVELS),$(eval $(call eco_rules,$(level))))
