# Fornacite-HBP build

# Levels, partitions first
PARTITIONS := hbp_lane hbp_sched
TOP := hbp_slice
LEVELS := $(PARTITIONS) $(TOP)
BUILD ?= build
SIGNOFF ?= signoff

.PHONY: all ci coverage mutants early-placed-hbp_lane synth early equiv equiv-placed bench model test-slvt-check test-equiv test-equiv-placed FORCE
.DELETE_ON_ERROR:

all: synth

# Tool commands
include tools/tools.mk

# Read a list from a level's design description: $(1) level, $(2) key path
design_list = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1])); [value := value[key] for key in sys.argv[2:]]; print(" ".join(value))' designs/$(1).json $(2))

# Sources, bench files and settings of each level
$(foreach level,$(LEVELS),$(eval SOURCES_$(level) := $(call design_list,$(level),files)))
$(foreach level,$(LEVELS),$(eval BENCH_FILES_$(level) := $(call design_list,$(level),bench files)))
RESETS_hbp_lane := rst_n
RESETS_hbp_sched := rst_n
RESETS_hbp_slice := rst_n axi_rst_n

# Scan outputs, which the stitched chains drive in the layout and the RTL ties low
$(foreach level,$(LEVELS),$(eval SCAN_OUTPUTS_$(level) := scan_out))

# Keep the partitions as black boxes at the top, timed by their slow views once the flow has written them
BLACKBOXES_hbp_slice := $(PARTITIONS)
BLOCK_VIEWS_hbp_slice = $(wildcard $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/views/$(block)_slow.lib))

# Synthesized netlist of each level, for the flow
$(foreach level,$(LEVELS),$(eval SYNTH_NETLIST_$(level) := $(BUILD)/$(level)/synth/$(level).v))

# Rewrite a record of a stage's inputs only when their content changes: $(1) files, $(2) settings
define record_inputs
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $@ changed"; fi
endef

# Stages of one level
define level_rules
.PHONY: synth-$(1) early-$(1) equiv-$(1) bench-$(1)

# Synthesis
$(BUILD)/$(1)/synth/inputs.sha256: FORCE
	$$(call record_inputs,$$(SOURCES_$(1)) constraints/$(1).sdc $$(SYNTH_SCRIPT) tools/synth_summary.py $$(BLOCK_VIEWS_$(1)),$$(SYNTH_SETTINGS) | $$(BLACKBOXES_$(1)) | $$(RESETS_$(1)))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.sha256
	@echo "Synthesizing $(1) into $$(@D)"
	@rm -rf $$(@D)/stages
	@$$(call synthesize,$(1),$$(SOURCES_$(1)),constraints/$(1).sdc,$$(@D),$$(BLACKBOXES_$(1)),$$(BLOCK_VIEWS_$(1)),$$(RESETS_$(1))) \
	  || { tail -30 $$(@D)/synth.log; exit 1; }
	$$(call synthesis_summary,$$(@D),$(1))

synth-$(1): $(BUILD)/$(1)/synth/$(1).v

# Constraints and taps on the synthesized netlist
$(BUILD)/$(1)/early/inputs.sha256: FORCE | $(BUILD)/$(1)/synth/$(1).v
	$$(call record_inputs,$(BUILD)/$(1)/synth/$(1).v $$(BLOCK_VIEWS_$(1)) signoff/$(1).toml signoff/$(1).limits.toml designs/$(1).json constraints/$(1).sdc,$$(shell $$(SIGNOFF) --version 2>&1))

$(BUILD)/$(1)/early/verdict.txt: $(BUILD)/$(1)/early/inputs.sha256
	@echo "Checking the constraints of $(1) on its synthesized netlist"
	$$(SIGNOFF) run -j $$(TOOL_THREADS) signoff/$(1).toml --early $(BUILD)/$(1)/synth/$(1).v --out $(BUILD)/signoff/early-$(1) > $$(@D)/signoff.log 2>&1 || { tail -40 $$(@D)/signoff.log; exit 1; }
	tail -1 $$(@D)/signoff.log > $$@
	cat $$@

early-$(1): $(BUILD)/$(1)/early/verdict.txt

# Equivalence of the synthesized netlist with the RTL
$(BUILD)/$(1)/equiv/inputs.sha256: FORCE | $(BUILD)/$(1)/synth/$(1).v
	$$(call record_inputs,$$(SOURCES_$(1)) $(BUILD)/$(1)/synth/$(1).v $$(EQUIVALENCE_JOB),$$(EQUIVALENCE_SETTINGS) | $$(BLACKBOXES_$(1)))

$(BUILD)/$(1)/equiv/verdict.txt: $(BUILD)/$(1)/equiv/inputs.sha256
	@echo "Proving the synthesized $(1) equal to its RTL"
	rm -rf $$(@D)/inputs
	mkdir -p $$(@D)/inputs
	@$$(call equivalence_reference,$(1),$$(SOURCES_$(1)),$$(@D)/inputs/reference.v,$$(BLACKBOXES_$(1))) \
	  || { tail -30 $$(@D)/inputs/reference.v.log; exit 1; }
	cp $(BUILD)/$(1)/synth/$(1).v $$(@D)/inputs/netlist.v
	cp -r $(BUILD)/$(1)/synth/stages $$(@D)/inputs/stages
	@$$(call equivalence_job,$(1),$$(@D)/job.yaml,$$(@D)/inputs/reference.v.findings)
	start=$$$$(date +%s); ( $$(call equivalence_check,$$(@D)) ) || { tail -20 $$(@D)/$$(EQUIVALENCE_LOG); exit 1; }; \
	  echo "$$$$($$(call equivalence_verdict,$$(@D))) in $$$$(( $$$$(date +%s) - start )) s" > $$@
	cat $$@

equiv-$(1): $(BUILD)/$(1)/equiv/verdict.txt

# Bench on the RTL, through the sign-off command
$(BUILD)/$(1)/bench/inputs.sha256: FORCE
	$$(call record_inputs,$$(SOURCES_$(1)) $$(BENCH_FILES_$(1)) signoff/$(1).toml signoff/$(1).limits.toml designs/$(1).json,$$(shell $$(SIGNOFF) --version 2>&1))

$(BUILD)/$(1)/bench/verdict.txt: $(BUILD)/$(1)/bench/inputs.sha256
	@echo "Running the bench of $(1)"
	$$(SIGNOFF) run -j $$(TOOL_THREADS) signoff/$(1).toml --only lock,design,bench --out $(BUILD)/signoff/bench-$(1) > $$(@D)/signoff.log 2>&1 || { tail -40 $$(@D)/signoff.log; exit 1; }
	tail -1 $$(@D)/signoff.log > $$@
	cat $$@

bench-$(1): $(BUILD)/$(1)/bench/verdict.txt

# Line and branch coverage of the RTL under the bench, through the sign-off command
$(BUILD)/$(1)/coverage/inputs.sha256: FORCE
	$$(call record_inputs,$$(SOURCES_$(1)) $$(BENCH_FILES_$(1)) signoff/$(1).toml signoff/$(1).limits.toml designs/$(1).json,$$(shell $$(SIGNOFF) --version 2>&1))

$(BUILD)/$(1)/coverage/verdict.txt: $(BUILD)/$(1)/coverage/inputs.sha256
	@echo "Measuring the coverage of $(1)"
	$$(SIGNOFF) run -j $$(TOOL_THREADS) signoff/$(1).toml --only coverage --out $(BUILD)/signoff/coverage-$(1) > $$(@D)/signoff.log 2>&1 || { tail -40 $$(@D)/signoff.log; exit 1; }
	grep -E "^(PASS|FAIL|ERROR) +coverage" -A3 $$(@D)/signoff.log || true
	tail -1 $$(@D)/signoff.log > $$@
	cat $$@

coverage-$(1): $(BUILD)/$(1)/coverage/verdict.txt
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Layout flow and models
-include flow/flow.mk
-include $(wildcard model/*.mk)

# Equivalence of a layout stage's netlist with the RTL
# $(1) level, $(2) name of the check, $(3) flow target that ends with the stage, $(4) stage database.
# The chains are stitched after global placement, so the scan outputs come off
# the reference and off a copy of the netlist, and the job holds scan_en low.
define layout_equivalence_rules
.PHONY: equiv-$(2)-$(1)

# Write the stage's netlist without taps and fill, and its copy without scan outputs
$(BUILD)/$(1)/netlist-$(4)/inputs.sha256: FORCE | $(3)-$(1)
	$$(call record_inputs,$$(call flow_results,$(1))/$(4).odb flow/scripts/write_netlist.tcl,$$(FLOW_ROUTER_VERSION) | $$(SCAN_OUTPUTS_$(1)))

$(BUILD)/$(1)/netlist-$(4)/$(1).v $(BUILD)/$(1)/netlist-$(4)/$(1)_without_scan.v &: $(BUILD)/$(1)/netlist-$(4)/inputs.sha256
	@echo "Writing the netlist of $(1) from $(4).odb"
	@rm -f $$(@D)/$(1).v
	@$$(call flow_run,$(1),flow/scripts/write_netlist.tcl,netlist_$(4),$$(@D)/$(1)_without_scan.v,\
	  FLOW_NETLIST_STAGE=$(4) FLOW_NETLIST_FILE=$$(abspath $$(@D)/$(1).v) \
	  FLOW_NETLIST_COPY=$$(abspath $$(@D)/$(1)_without_scan.v) 'FLOW_NETLIST_PORTS_OFF=$$(SCAN_OUTPUTS_$(1))')
	@grep "^netlist:" $$(call flow_logs,$(1))/netlist_$(4).log

# Prove the copy equal to the RTL
$(BUILD)/$(1)/equiv-$(2)/inputs.sha256: FORCE | $(BUILD)/$(1)/netlist-$(4)/$(1)_without_scan.v
	$$(call record_inputs,$$(SOURCES_$(1)) $(BUILD)/$(1)/netlist-$(4)/$(1)_without_scan.v $$(EQUIVALENCE_JOB),$$(EQUIVALENCE_SETTINGS) | $$(BLACKBOXES_$(1)) | $$(SCAN_OUTPUTS_$(1)))

$(BUILD)/$(1)/equiv-$(2)/verdict.txt: $(BUILD)/$(1)/equiv-$(2)/inputs.sha256
	@echo "Proving the netlist of $(1) at $(4) equal to its RTL"
	rm -rf $$(@D)/inputs $$@
	mkdir -p $$(@D)/inputs
	@$$(call equivalence_reference,$(1),$$(SOURCES_$(1)),$$(@D)/inputs/reference.v,$$(BLACKBOXES_$(1)),$$(SCAN_OUTPUTS_$(1))) \
	  || { tail -30 $$(@D)/inputs/reference.v.log; exit 1; }
	cp $(BUILD)/$(1)/netlist-$(4)/$(1)_without_scan.v $$(@D)/inputs/netlist.v
	cp -r $(BUILD)/$(1)/synth/stages $$(@D)/inputs/stages
	@$$(call equivalence_job,$(1),$$(@D)/job.yaml,$$(@D)/inputs/reference.v.findings)
	start=$$$$(date +%s); ( $$(call equivalence_check,$$(@D)) ) \
	  || { tail -20 $$(@D)/$$(EQUIVALENCE_LOG); echo "error: the equivalence check of $(1) at $(4) did not pass"; exit 1; }; \
	  verdict=$$$$($$(call equivalence_verdict,$$(@D))) || { echo "error: the equivalence check of $(1) gave no verdict"; exit 1; }; \
	  echo "$$$$verdict in $$$$(( $$$$(date +%s) - start )) s" > $$@

# Print the verdict, also when it was kept
equiv-$(2)-$(1): $(BUILD)/$(1)/equiv-$(2)/verdict.txt
	@cat $$<
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call layout_equivalence_rules,$(level),gp,gp,3_3_place_gp)))
$(foreach level,$(FLOW_LEVELS),$(eval $(call layout_equivalence_rules,$(level),placed,place,3_place)))

# Every level
synth: $(foreach level,$(LEVELS),synth-$(level))
early: $(foreach level,$(LEVELS),early-$(level))
equiv: $(foreach level,$(LEVELS),equiv-$(level))
bench: $(foreach level,$(LEVELS),bench-$(level))
coverage: $(foreach level,$(LEVELS),coverage-$(level))
equiv-placed: $(foreach level,$(FLOW_LEVELS),equiv-placed-$(level))

# Mutants of each level's RTL, caught by the bench
define mutant_rules
.PHONY: mutants-$(1)
$(BUILD)/$(1)/mutants/inputs.sha256: FORCE
	$$(call record_inputs,$$(SOURCES_$(1)) $$(BENCH_FILES_$(1)) signoff/$(1).toml signoff/$(1).limits.toml designs/$(1).json,$$(shell $$(SIGNOFF) --version 2>&1))

$(BUILD)/$(1)/mutants/verdict.txt: $(BUILD)/$(1)/mutants/inputs.sha256
	@echo "Running the mutants of $(1)"
	rm -f $$@
	$$(SIGNOFF) run -j $$(TOOL_THREADS) signoff/$(1).toml --only mutants --out $(BUILD)/signoff/mutants-$(1) > $$(@D)/signoff.log 2>&1 || { tail -40 $$(@D)/signoff.log; exit 1; }
	grep -E "^(PASS|FAIL|ERROR) +mutants|survivor" $$(@D)/signoff.log || true
	tail -1 $$(@D)/signoff.log > $$@
	cat $$@

mutants-$(1): $(BUILD)/$(1)/mutants/verdict.txt
endef
$(foreach level,$(LEVELS),$(eval $(call mutant_rules,$(level))))
mutants: $(foreach level,$(LEVELS),mutants-$(level))

# Constraints and taps of the placed lane, on the DEF that the flow placed
$(BUILD)/hbp_lane/early-placed/inputs.sha256: FORCE | def-hbp_lane
	$(call record_inputs,$(call flow_results,hbp_lane)/3_place.def signoff/hbp_lane.toml signoff/hbp_lane.limits.toml designs/hbp_lane.json constraints/hbp_lane.sdc,$(shell $(SIGNOFF) --version 2>&1))

$(BUILD)/hbp_lane/early-placed/verdict.txt: $(BUILD)/hbp_lane/early-placed/inputs.sha256
	@echo "Checking the constraints and taps of the placed hbp_lane"
	rm -f $@
	$(SIGNOFF) run -j $(TOOL_THREADS) signoff/hbp_lane.toml --early $(call flow_results,hbp_lane)/3_place.def --out $(BUILD)/signoff/early-placed-hbp_lane > $(@D)/signoff.log 2>&1 || { tail -40 $(@D)/signoff.log; exit 1; }
	tail -1 $(@D)/signoff.log > $@
	cat $@

early-placed-hbp_lane: $(BUILD)/hbp_lane/early-placed/verdict.txt

# Scan shift through every chain of each routed level, and the reset check of each level
define dft_rules
.PHONY: scan-shift-$(1) reset-check-$(1) reset-check-routed-$(1)
scan-shift-$(1):
	python3 scripts/scan_shift.py $(1) --build $(BUILD) --simulator '$(SIMULATOR)'

reset-check-$(1):
	python3 scripts/reset_xcheck.py $(1) --build $(BUILD) --simulator '$(SIMULATOR)'

reset-check-routed-$(1):
	python3 scripts/reset_xcheck.py $(1) --routed --build $(BUILD) --simulator '$(SIMULATOR)'
endef
$(foreach level,$(LEVELS),$(eval $(call dft_rules,$(level))))

.PHONY: scan-shift reset-check reset-check-routed test-scan-shift test-reset-check test-reset-check-routed
scan-shift: $(foreach level,$(LEVELS),scan-shift-$(level))
reset-check: $(foreach level,$(LEVELS),reset-check-$(level))
reset-check-routed: $(foreach level,$(LEVELS),reset-check-routed-$(level))

# The same checks on the A1 netlists, which the ECO writes beside A0's
A1_DFT_OPTIONS = --variant $(A1_VARIANT) --variant-levels $(A1_LEVELS)

define dft_a1_rules
.PHONY: scan-shift-a1-$(1) reset-check-routed-a1-$(1)
scan-shift-a1-$(1):
	python3 scripts/scan_shift.py $(1) $(A1_DFT_OPTIONS) --build $(BUILD) --simulator '$(SIMULATOR)'

reset-check-routed-a1-$(1):
	python3 scripts/reset_xcheck.py $(1) --routed $(A1_DFT_OPTIONS) --build $(BUILD) --simulator '$(SIMULATOR)'
endef
$(foreach level,$(A1_LEVELS),$(eval $(call dft_a1_rules,$(level))))

.PHONY: scan-shift-a1 reset-check-routed-a1
scan-shift-a1: $(foreach level,$(A1_LEVELS),scan-shift-a1-$(level))
reset-check-routed-a1: $(foreach level,$(A1_LEVELS),reset-check-routed-a1-$(level))

# Show the scan check failing on damaged copies of the lane's routed netlist
test-scan-shift:
	python3 scripts/scan_shift.py hbp_lane --self-test --build $(BUILD) --simulator '$(SIMULATOR)'

# Show the reset check failing with resets skipped and with one register's reset removed
test-reset-check:
	python3 scripts/reset_xcheck.py hbp_slice --self-test --build $(BUILD) --simulator '$(SIMULATOR)'

test-reset-check-routed:
	python3 scripts/reset_xcheck.py hbp_lane --routed --self-test --build $(BUILD) --simulator '$(SIMULATOR)'

# Static drop of the slice's top grid, M6 to M9, with scipy
# By default it takes the kit's resistances and loads each partition at one
# terminal on the centre of every pin shape, as the sign-off does, and compares
# the partitions' terminals with the sign-off's run on the same DEF. Give
# IR_TOP_OPTIONS="--resistance flow --load spread" for the flow's resistances
# with each partition's power spread over its pins.
IR_TOP_OPTIONS ?=
IR_TOP_SIGNOFF = $(wildcard $(BUILD)/signoff/hbp_slice/ir)
.PHONY: ir-top test-ir-top
ir-top: scipy
	python3 scripts/ir_top.py --build $(BUILD) --flow-home $(FLOW_HOME) $(if $(IR_TOP_SIGNOFF),--signoff-ir $(IR_TOP_SIGNOFF)) $(IR_TOP_OPTIONS)

# Install NumPy and SciPy for the drop analysis where they are missing
.PHONY: scipy
scipy:
	@python3 -c "import numpy, scipy" 2> /dev/null || python3 -m pip install --quiet numpy scipy

# Show the drop check failing with ten times the current, without the M8 straps and with the feed points off their straps
test-ir-top: scipy
	python3 scripts/ir_top.py --self-test --build $(BUILD) --flow-home $(FLOW_HOME) $(IR_TOP_OPTIONS)

# A1 stepping
# The frozen A0 RTL and bench stay as they are. The patches in eco/ apply to a
# copy of rtl/ and tb/ under $(A1_BUILD), and each A1 level's design
# description points to that copy and names the A1 bench cases. The copy is
# synthesized into the A1 reference netlist, and the ECO scripts in eco/
# change the routed A0 layouts (flow/flow.mk).
A1_BUILD := $(BUILD)/a1
A1_PATCHES := eco/status_rtl.patch eco/status_bench.patch eco/pick_rtl.patch eco/pick_bench.patch
# The A1 cases come first, then those of A0's cases that A1 must pass too,
# all of them or the named ones. The sign-off takes 12 runs at most, so the
# slice leaves out A0's random run and the lane's slot reuse, which A1 does
# not touch, and the scheduler runs the slot reuse after its priority case in
# one run (a comma joins the two plusargs of a run). The scheduler's mutants
# need A0's cases: with three of them its A1 run caught 20 of 30 against A0's
# 26, and without the slot reuse it missed the notice list mutant that A0's
# slot reuse catches.
A1_BENCH_TESTS_hbp_slice := +test=no_credit +test=priority
A1_BENCH_TESTS_hbp_sched := +test=priority,+then=slot_reuse
A1_A0_TESTS_hbp_slice := workload,reset_clk,reset_axi,one_channel,returns,egress_block,status_clear,registers,protocol,pick
A1_A0_TESTS_hbp_sched := workload,random,reset_clk,reset_axi,one_channel,returns,egress_block,status_clear,registers,protocol,pick

.PHONY: a1-sources $(foreach level,$(A1_LEVELS),a1-synth-$(level) a1-signoff-$(level))

# Copy the RTL and bench and apply the patches
$(A1_BUILD)/inputs.sha256: FORCE
	$(call record_inputs,$(wildcard rtl/*.sv tb/*.sv tb/*/*.sv designs/*.json) $(A1_PATCHES),$(A1_PATCHES) | $(foreach level,$(A1_LEVELS),$(A1_BENCH_TESTS_$(level)) $(A1_A0_TESTS_$(level))))

$(A1_BUILD)/sources.done: $(A1_BUILD)/inputs.sha256
	@echo "Applying $(A1_PATCHES) to a copy of the A0 RTL and bench in $(A1_BUILD)"
	rm -rf $(A1_BUILD)/rtl $(A1_BUILD)/tb $(A1_BUILD)/designs $@
	mkdir -p $(A1_BUILD)/designs
	cp -r rtl tb $(A1_BUILD)/
	@for patch in $(A1_PATCHES); do \
	  echo "Applying $$patch"; \
	  patch -p1 --batch --no-backup-if-mismatch -d $(A1_BUILD) < $$patch || exit 1; \
	done
	@$(foreach level,$(A1_LEVELS),python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  move = lambda path: sys.argv[3] + "/" + path if path.startswith(("rtl/", "tb/")) else path; \
	  design["files"] = [move(path) for path in design["files"]]; \
	  design["bench"]["files"] = [move(path) for path in design["bench"]["files"]]; \
	  kept = [run for run in design["bench"]["plusargs"] if sys.argv[4] == "all" or run.split()[0][6:] in sys.argv[4].split(",")]; \
	  design["bench"]["plusargs"] = [run.replace(",", " ") for run in sys.argv[5:]] + kept; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' \
	  designs/$(level).json $(A1_BUILD)/designs/$(level).json $(A1_BUILD) $(A1_A0_TESTS_$(level)) $(A1_BENCH_TESTS_$(level)) && ) true
	touch $@

a1-sources: $(A1_BUILD)/sources.done

# Synthesize the A1 reference netlist of one level from the copy
define a1_rules
$(A1_BUILD)/$(1)/synth/$(1).v: $(A1_BUILD)/sources.done constraints/$(1).sdc $$(SYNTH_SCRIPT) $$(BLOCK_VIEWS_$(1))
	@echo "Synthesizing the A1 reference of $(1) into $$(@D)"
	@mkdir -p $$(@D)
	@rm -rf $$(@D)/stages
	@$$(call synthesize,$(1),$$(patsubst rtl/%,$(A1_BUILD)/rtl/%,$$(SOURCES_$(1))),constraints/$(1).sdc,$$(@D),$$(BLACKBOXES_$(1)),$$(BLOCK_VIEWS_$(1)),$$(RESETS_$(1))) \
	  || { tail -30 $$(@D)/synth.log; exit 1; }
	$$(call synthesis_summary,$$(@D),$(1))

a1-synth-$(1): $(A1_BUILD)/$(1)/synth/$(1).v

# Sign-off of the A1 layout, after its ECO; A1_SIGNOFF_ONLY narrows the checks
# A whole run records its figures in runs/signoff.csv, as the A0 runs do
a1-signoff-$(1): a1-synth-$(1)
	@echo "Running the A1 sign-off of $(1)"
	@mkdir -p $(BUILD)/signoff
	$(SIGNOFF) run -j $$(or $$(SIGNOFF_JOBS_$(1)_a1),$(TOOL_THREADS)) signoff/$(1)_a1.toml \
	  $$(if $$(A1_SIGNOFF_ONLY),--only $$(A1_SIGNOFF_ONLY),$$(SIGNOFF_RECORD)) \
	  --out $(BUILD)/signoff/$(1)_a1$$(if $$(A1_SIGNOFF_ONLY),-$$(subst $$(comma),-,$$(A1_SIGNOFF_ONLY))) \
	  > $(BUILD)/signoff/$(1)_a1.log 2>&1; status=$$$$?; grep -E "^(PASS|FAIL|OPEN|ERROR|SIGNOFF)" $(BUILD)/signoff/$(1)_a1.log; exit $$$$status
endef
$(foreach level,$(A1_LEVELS),$(eval $(call a1_rules,$(level))))

# Sign-off of every level from the committed files
# Each level is built to GDS, partitions first, so that the top reads the
# partitions' final views, and each whole sign-off run writes to
# build/signoff/LEVEL. The project's own checks of the routed layouts and the
# hand-off views follow.
# Every step runs even after one fails, and the target fails if any did.
SIGNOFF_STEPS := signoff-finals-partitions $(foreach level,$(PARTITIONS),views-$(level)) final-$(TOP) feed-points-check test-feed-points-check $(foreach level,$(A1_LEVELS),eco-$(level) xor-$(level)) \
  signoff-run-partitions signoff-run-tops \
  scan-shift reset-check-routed ir-top $(foreach level,$(LEVELS),clocks-$(level) targets-check-$(level) leaf-check-$(level)) \
  flat-timing test-scan-shift test-reset-check-routed test-ir-top test-clock-report test-flat-timing test-flat-timing-derate test-targets-check \
  test-leaf-check test-leaf-scan $(foreach level,$(LEVELS),spare-ties-$(level)) test-spare-ties handoff test-xor-hbp_sched \
  scan-shift-a1 reset-check-routed-a1 flat-timing-a1 handoff-a1 test-handoff-manifest

# Jobs of each whole run
# The partitions' runs of both steppings go side by side, ahead of the tops',
# whose drop and levels checks read their results. The two tops then run side
# by side, each about four hours.
SIGNOFF_JOBS_hbp_lane ?= 7
SIGNOFF_JOBS_hbp_sched ?= 4
SIGNOFF_JOBS_hbp_sched_a1 ?= 4
SIGNOFF_JOBS_hbp_slice ?= 7
SIGNOFF_JOBS_hbp_slice_a1 ?= 7
SIGNOFF_RECORD ?= --record

define signoff_rules
.PHONY: signoff-run-$(1)
signoff-run-$(1):
	@echo "Running the whole sign-off of $(1)"
	@mkdir -p $(BUILD)/signoff
	$(SIGNOFF) run -j $(SIGNOFF_JOBS_$(1)) signoff/$(1).toml $(SIGNOFF_RECORD) --out $(BUILD)/signoff/$(1) > $(BUILD)/signoff/$(1).log 2>&1; \
	  status=$$$$?; grep -E "^(PASS|FAIL|OPEN|ERROR|SIGNOFF)" $(BUILD)/signoff/$(1).log; exit $$$$status
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_rules,$(level))))

# The partitions' layouts go side by side, each on the tools' own threads
.PHONY: signoff-finals-partitions
signoff-finals-partitions:
	$(MAKE) --no-print-directory -j 2 $(foreach level,$(PARTITIONS),final-$(level))

.PHONY: signoff-run-partitions
signoff-run-partitions:
	$(MAKE) --no-print-directory -j 3 $(foreach level,$(PARTITIONS),signoff-run-$(level)) a1-signoff-hbp_sched

.PHONY: signoff-run-tops
signoff-run-tops:
	$(MAKE) --no-print-directory -j 2 signoff-run-$(TOP) a1-signoff-$(TOP)

.PHONY: signoff
signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level signed off and every own check passed"

# Checks of every landing: the bench and coverage on each level, the mutants
# of the slice, whose draw covers every module, the lane's layout through
# placement with its checks and equivalence, and the constraints of every level
# The steps come in groups that share no files. A group runs its steps in
# order, CI_JOBS groups run side by side, longest first, and each tool takes
# CI_THREADS threads; .ci/run sets CI_JOBS from the machine's cores.
CI_THREADS := 4
CI_JOBS ?= 1
CI_LOGS := $(BUILD)/ci
CI_GROUPS := mutants lane early-hbp_slice $(foreach level,$(LEVELS),coverage-$(level) bench-$(level)) early-hbp_sched scripts
CI_GROUP_mutants := mutants-hbp_slice
CI_GROUP_lane := flow-check floorplan-check-hbp_lane equiv-placed-hbp_lane early-placed-hbp_lane \
  test-flow-check test-floorplan-check test-equiv-placed test-slvt-check
CI_GROUP_scripts := reset-check test-reset-check test-targets-check model-python
ci_group_steps = $(or $(CI_GROUP_$(1)),$(1))
CI_STEPS := $(foreach group,$(CI_GROUPS),$(call ci_group_steps,$(group)))

# Run the groups, then report every step
.PHONY: $(addprefix ci-group-,$(CI_GROUPS))
ci: tools-check
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@date +%s > $(CI_LOGS)/start
	@echo "ci: $(words $(CI_STEPS)) steps in $(words $(CI_GROUPS)) groups, $(CI_JOBS) side by side, $(CI_THREADS) threads each"
	@$(MAKE) --no-print-directory -k -j $(CI_JOBS) TOOL_THREADS=$(CI_THREADS) $(addprefix ci-group-,$(CI_GROUPS)) || true
	@.ci/steps report $(CI_LOGS) $(CI_STEPS)

# A step's make gets the command line's variables alone, so that it runs one job at a time
CI_MAKE := $(MAKE)
$(addprefix ci-group-,$(CI_GROUPS)): ci-group-%:
	@MAKE='$(CI_MAKE)' MAKEFLAGS='$(MAKEOVERRIDES)' .ci/steps run $(CI_LOGS) $(call ci_group_steps,$*)

# Models, whose make files add their runs to MODEL_RUNS
model: $(MODEL_RUNS)
	@test -n "$(strip $(MODEL_RUNS))" || { echo "error: no model/*.mk adds a run to MODEL_RUNS"; exit 1; }
	@echo "Model runs passed: $(MODEL_RUNS)"

# Show the SLVT check failing on the lane under a limit of 0%
test-slvt-check: synth-hbp_lane
	@echo "Holding the lane's SLVT share to 0%, which must fail"
	! python3 tools/synth_summary.py --most-slvt 0 $(BUILD)/hbp_lane/synth hbp_lane
	@echo "The SLVT check failed, as it must"

# Show the equivalence check failing on the lane's netlist with one AND gate made an OR gate
test-equiv: equiv-hbp_lane
	@echo "Proving a damaged lane netlist, which must fail"
	rm -rf $(BUILD)/hbp_lane/equiv-damaged
	cp -r $(BUILD)/hbp_lane/equiv $(BUILD)/hbp_lane/equiv-damaged
	sed -i '0,/AND2x2_ASAP7_75t_R /s//OR2x2_ASAP7_75t_R /' $(BUILD)/hbp_lane/equiv-damaged/inputs/netlist.v
	! cmp -s $(BUILD)/hbp_lane/equiv/inputs/netlist.v $(BUILD)/hbp_lane/equiv-damaged/inputs/netlist.v
	( $(call equivalence_check,$(BUILD)/hbp_lane/equiv-damaged) ); test $$? -eq 1
	$(call equivalence_verdict,$(BUILD)/hbp_lane/equiv-damaged)
	@echo "The equivalence check failed on the damaged netlist, as it must"

# Show the equivalence check failing on the placed lane's netlist with one of the placer's buffers made an inverter
test-equiv-placed: equiv-placed-hbp_lane
	@echo "Proving a damaged placed lane netlist, which must fail"
	rm -rf $(BUILD)/hbp_lane/equiv-placed-damaged
	cp -r $(BUILD)/hbp_lane/equiv-placed $(BUILD)/hbp_lane/equiv-placed-damaged
	rm -f $(BUILD)/hbp_lane/equiv-placed-damaged/verdict.txt $(BUILD)/hbp_lane/equiv-placed-damaged/$(EQUIVALENCE_LOG)
	sed -i -E '0,/^ BUFx[0-9]+f?_(ASAP7_75t_[RLS]+) (rebuffer[0-9]+) /s// INVx2_\1 \2 /' $(BUILD)/hbp_lane/equiv-placed-damaged/inputs/netlist.v
	! cmp -s $(BUILD)/hbp_lane/equiv-placed/inputs/netlist.v $(BUILD)/hbp_lane/equiv-placed-damaged/inputs/netlist.v
	diff $(BUILD)/hbp_lane/equiv-placed/inputs/netlist.v $(BUILD)/hbp_lane/equiv-placed-damaged/inputs/netlist.v || true
	( $(call equivalence_check,$(BUILD)/hbp_lane/equiv-placed-damaged) ); test $$? -eq $(EQUIVALENCE_DIFFERENT)
	$(call equivalence_verdict,$(BUILD)/hbp_lane/equiv-placed-damaged)
	@echo "The equivalence check failed on the damaged placed netlist, as it must"

FORCE:
