# Tool commands and options

# Threads for every tool
TOOL_THREADS := 8

# Kit views
FLOW_HOME ?= /opt/orfs/flow
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(KIT_DIR)/lib/NLDM
KIT_LEF_DIR := $(KIT_DIR)/lef

# Slow-corner cell libraries of one threshold flavour
kit_cell_libs = \
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz

# RVT comes first, since the first library sets the units and the flops' flavour
CELL_LIBS := $(call kit_cell_libs,RVT) $(call kit_cell_libs,LVT) $(call kit_cell_libs,SLVT)
MACRO_NAMES := fakeram_256x128 fakeram7_64x256 fakeregfile_64x64 fakeram7_256x32
MACRO_LIBS := $(foreach macro,$(MACRO_NAMES),$(KIT_LIB_DIR)/$(macro).lib)
TECH_LEF := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach flavour,R L SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
WIRE_RC := $(KIT_DIR)/setRC.tcl

# Router, which the layout flow runs in place of OpenROAD
OPENROAD_EXE := $(shell command -v laypnr)

# Router's own repair of a routed layout, which a level's hook after detailed routing sources
ROUTED_REPAIR_HOOK := tools/routed_repair.tcl

# Simulator of the scan shift and reset checks, on four threads; the scripts fill in {top} and {files}
SIMULATOR := poppy sim --threads 4 --build-threads 4 -nospecify --top {top} -f {files}

# Synthesis
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_SDC_DIR := /opt/signoff

# Keep DFFHQx4 and DFFLQx4 out, since they have no scan twin; the rest follows the platform's own list
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ASYNC_* DFFHQx4* DFFLQx4*

# Largest SLVT share of the standard cells, in percent
SLVT_MOST_PERCENT := 32

# Everything that decides a netlist besides the sources and the constraints
SYNTH_SETTINGS = $(shell $(SYNTH_TOOL) --version) | $(TOOL_THREADS) | $(SYNTH_DONT_USE) | $(CELL_LIBS) $(MACRO_LIBS) | $(TECH_LEF) $(CELL_LEFS) $(WIRE_RC) | $(SLVT_MOST_PERCENT)

# Synthesize one level: $(1) top, $(2) sources, $(3) constraints, $(4) output folder, $(5) black boxes, $(6) their Liberty, $(7) resets
synthesize = \
  SYNTH_TOP='$(1)' SYNTH_SOURCES='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' \
  SYNTH_BLACKBOXES='$(5)' SYNTH_BLOCK_LIBS='$(6)' SYNTH_RESETS='$(7)' \
  SYNTH_THREADS='$(TOOL_THREADS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
  SYNTH_CELL_LIBS='$(CELL_LIBS)' SYNTH_MACRO_LIBS='$(MACRO_LIBS)' \
  SYNTH_TECH_LEF='$(TECH_LEF)' SYNTH_CELL_LEFS='$(CELL_LEFS)' SYNTH_WIRE_RC='$(WIRE_RC)' \
  SYNTH_SDC_DIR='$(SYNTH_SDC_DIR)' TIMING_MODE=func \
  $(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(4)/synth.log 2>&1

# Summarize a synthesis run: $(1) output folder, $(2) top
synthesis_summary = python3 tools/synth_summary.py --most-slvt $(SLVT_MOST_PERCENT) $(1) $(2)

# Equivalence
empty :=
space := $(empty) $(empty)
comma := ,
EQCHECK_TOOL := eqcheck
EQCHECK_WALL_SECONDS := 3600
EQUIVALENCE_JOB := tools/eqcheck.job

# Write the reference from the RTL: $(1) top, $(2) sources, $(3) file, $(4) black boxes, $(5) outputs to take off
equivalence_reference = \
  $(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),--lib $(lib)) \
  $(foreach box,$(4),--blackbox $(box)) $(foreach port,$(5),--remove-port $(port)) --threads $(TOOL_THREADS) \
  --findings $(3).findings -o $(3) $(2) > $(3).log 2>&1

# Keys of each level's job; a level with two clocks can't keep the pulse rule
EQCHECK_CLOCKS_hbp_lane := 'clk'
EQCHECK_CLOCKS_hbp_sched := 'clk'
EQCHECK_CLOCKS_hbp_slice := 'clk', 'axi_clk'
EQCHECK_CONSTANTS_hbp_lane := scan_en: 0
EQCHECK_CONSTANTS_hbp_sched := scan_en: 0
EQCHECK_CONSTANTS_hbp_slice := scan_en: 0, test_mode: 0
EQCHECK_CONTROL_RULE_hbp_lane := on
EQCHECK_CONTROL_RULE_hbp_sched := on
EQCHECK_CONTROL_RULE_hbp_slice := off

# Write the job of a level: $(1) level, $(2) job file, $(3) findings of the reference
# An x in the RTL lets the netlist take any value there, so such findings need dont_care.
equivalence_job = \
  golden_x=free; grep -qE '^(x|undriven|full_case|parallel_case) ' $(3) && golden_x=dont_care; \
  sed -e "s|@TOP@|$(1)|g" -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@CLOCKS@|$(EQCHECK_CLOCKS_$(1))|" \
      -e "s|@CONSTANTS@|$(EQCHECK_CONSTANTS_$(1))|" -e "s|@CONTROL_RULE@|$(EQCHECK_CONTROL_RULE_$(1))|" \
      -e "s|@LIBS@|$(subst '$(space)','$(comma)$(space)',$(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),'$(lib)'))|" \
      -e "s|@THREADS@|$(TOOL_THREADS)|" -e "s|@WALL@|$(EQCHECK_WALL_SECONDS)|" $(EQUIVALENCE_JOB) > $(2)

# Run the job in its own folder: $(1) real folder
EQUIVALENCE_LOG := eqcheck.log
equivalence_check = cd "$$(readlink -f $(1))" && $(EQCHECK_TOOL) --config job.yaml > $(EQUIVALENCE_LOG) 2>&1

# The verdict line of a finished check: $(1) its folder
equivalence_verdict = grep -h 'Verdict' $(1)/$(EQUIVALENCE_LOG)

# Exit status of a check that found a difference; 0 is a proof, and any other is no answer
EQUIVALENCE_DIFFERENT := 1

# Settings that decide an equivalence run
EQUIVALENCE_SETTINGS = $(shell $(EQCHECK_TOOL) --version) | $(EQCHECK_WALL_SECONDS)

# Fail early when a tool of the flow is missing
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH_TOOL) router:$(OPENROAD_EXE) poppy $(EQCHECK_TOOL); do \
	  command -v $${tool#router:} > /dev/null 2>&1 || { echo "tools: missing $$tool"; exit 1; }; \
	done
	@echo "tools: synthesis, router, simulator and equivalence checker found"
