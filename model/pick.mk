# Pick pipeline model checks

BUILD ?= build
MODEL_DIR ?= model
PICK_BUILD := $(BUILD)/model/pick
RUMUR_THREADS ?= 4

# The safety run takes about 4 minutes on four threads and 6 on three; the limit leaves room for a
# loaded machine
PICK_TIME_LIMIT ?= 600

# The first urgent candidate claims its channel at once. The rules that the
# safety run checks hold whatever candidate owns a channel, and the turn claim
# of the RTL more than triples the run, so it has a slow run of its own.
PICK_FIRST_CLAIM := -e 's/^  CLAIM: 1;/  CLAIM: 0;/'

# Three lanes reading one channel, whose waits are bounded by the turn claim
# at (4 x 3 + 1) bank times of 5 cycles. tRRD stands at 3 cycles, which keeps
# the channel closed while a claim is taken, as the design's 4 cycles do.
PICK_THREE_LANES := -e 's/^  LANES: 2;/  LANES: 3;/' \
	-e 's/^  CHANNELS: 2;/  CHANNELS: 1;/' \
	-e 's/^  T_RRD: 2;/  T_RRD: 3;/' \
	-e 's/^  MAX_WAIT: 28;/  MAX_WAIT: 66;/' \
	-e 's/^  WATCH: 0;/  WATCH: 1;/' \
	-e 's/^  MONITORS: 1;/  MONITORS: 0;/' \
	-e 's/^  T_FAW: 5;/  T_FAW: 2;/' \
	-e 's/^  CREDIT_DELAY: 3;/  CREDIT_DELAY: 2;/'

# Liveness run: watch reads, leave the rules to the safety run, and turn off tFAW and credit stalls
PICK_LIVENESS := -e 's/^  WATCH: 0;/  WATCH: 1;/' \
	-e 's/^  MONITORS: 1;/  MONITORS: 0;/' \
	-e 's/^  T_FAW: 5;/  T_FAW: 2;/' \
	-e 's/^  CREDIT_DELAY: 3;/  CREDIT_DELAY: 2;/'

# Configurations that must pass
PICK_PASS := safety three_lanes
PICK_safety_EDITS := $(PICK_FIRST_CLAIM)
PICK_three_lanes_EDITS := $(PICK_THREE_LANES)

# Configurations that must fail, each with its expected error. They run on one thread, so that the
# search order, and with it the first rule broken, is the same in every run.
PICK_FAIL := no_grant_mask no_completion_mask prefer_toggled three_lanes_first_claim
PICK_no_grant_mask_EDITS := $(PICK_FIRST_CLAIM) -e 's/^  GRANT_MASK: 1;/  GRANT_MASK: 0;/'
PICK_no_grant_mask_ERROR := tRRD broken
PICK_no_grant_mask_THREADS := 1
PICK_no_completion_mask_EDITS := $(PICK_FIRST_CLAIM) -e 's/^  COMPLETION_MASK: 1;/  COMPLETION_MASK: 0;/'
PICK_no_completion_mask_ERROR := completion queue overflow
PICK_no_completion_mask_THREADS := 1
PICK_prefer_toggled_EDITS := $(PICK_FIRST_CLAIM) -e 's/^  PREFER_OPPOSITE: 1;/  PREFER_OPPOSITE: 0;/'
PICK_prefer_toggled_ERROR := reads and writes do not alternate
PICK_prefer_toggled_THREADS := 1
PICK_three_lanes_first_claim_EDITS := $(PICK_THREE_LANES) $(PICK_FIRST_CLAIM)
PICK_three_lanes_first_claim_ERROR := a waiting request is not granted
PICK_three_lanes_first_claim_THREADS := 1

# The claim's closed cycle and the write's claim after a read grant are checked only with the turn
# claim and the rule monitors, but their faults show within seconds
PICK_FAIL += no_claim_close claim_lag
PICK_no_claim_close_EDITS := -e 's/^  CLAIM_CLOSE: 1;/  CLAIM_CLOSE: 0;/'
PICK_no_claim_close_ERROR := a channel is granted to a candidate other than its owner
PICK_no_claim_close_THREADS := 1
PICK_claim_lag_EDITS := -e 's/^  CLAIM_NEXT: 1;/  CLAIM_NEXT: 0;/'
PICK_claim_lag_ERROR := an urgent write does not claim after a read grant
PICK_claim_lag_THREADS := 1

# Runs of 5 minutes and more, outside make model: the full liveness watch, the safety run with the
# turn claim, and the guard's two faults, whose counterexamples lie deep
PICK_SLOW_TIME_LIMIT ?= 2700
PICK_SLOW_PASS := liveness safety_turn
PICK_liveness_EDITS := $(PICK_LIVENESS) $(PICK_FIRST_CLAIM)
PICK_safety_turn_EDITS :=
PICK_SLOW_FAIL := no_owner no_urgency
PICK_no_owner_EDITS := $(PICK_FIRST_CLAIM) -e 's/^  OWNER: 1;/  OWNER: 0;/'
PICK_no_owner_ERROR := an owner is not granted
PICK_no_urgency_EDITS := $(PICK_FIRST_CLAIM) -e 's/^  URGENCY: 1;/  URGENCY: 0;/'
PICK_no_urgency_ERROR := an owner is not granted

MODEL_RUNS += pick-check pick-counterexamples

.PHONY: model pick-check pick-counterexamples pick-slow pick-tools
.PRECIOUS: $(PICK_BUILD)/%.m $(PICK_BUILD)/%.c $(PICK_BUILD)/%.verifier

model: pick-check pick-counterexamples

pick-check: $(addprefix pick-check-,$(PICK_PASS))

pick-counterexamples: $(addprefix pick-counterexample-,$(PICK_FAIL))

pick-slow:
	$(MAKE) --no-print-directory PICK_TIME_LIMIT=$(PICK_SLOW_TIME_LIMIT) \
	  $(addprefix pick-check-,$(PICK_SLOW_PASS)) $(addprefix pick-counterexample-,$(PICK_SLOW_FAIL))

pick-tools:
	@command -v rumur > /dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	@command -v $(CC) > /dev/null || { echo "model: C compiler $(CC) not found"; exit 1; }

# Edit the constants of one configuration
$(PICK_BUILD)/%.m: $(MODEL_DIR)/pick.m | pick-tools
	@mkdir -p $(PICK_BUILD)
	sed -e '' $(PICK_$*_EDITS) $< > $@
	@if cmp -s $< $@ && [ -n "$(PICK_$*_EDITS)" ]; then echo "model: pick $*: the edits changed nothing"; exit 1; fi

# Generate and compile the verifier
$(PICK_BUILD)/%.c: $(PICK_BUILD)/%.m
	rumur --quiet --threads $(or $(PICK_$*_THREADS),$(RUMUR_THREADS)) --deadlock-detection off --pack-state off --output $@ $<

$(PICK_BUILD)/%.verifier: $(PICK_BUILD)/%.c
	$(CC) -std=c11 -O2 -mcx16 -DNDEBUG -fwhole-program -o $@ $< -lpthread

pick-check-%: $(PICK_BUILD)/%.verifier
	@echo "model: pick $*: exploring every state, limit $(PICK_TIME_LIMIT) s"
	@status=0; timeout $(PICK_TIME_LIMIT) $< > $(PICK_BUILD)/$*.log 2>&1 || status=$$?; \
	grep -E "states, .*rules fired|No error found|error\(s\) found" $(PICK_BUILD)/$*.log | sed 's/^[[:space:]]*/  /'; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(PICK_BUILD)/$*.log; then \
	  echo "model: pick $*: FAIL (exit $$status, log $(PICK_BUILD)/$*.log)"; exit 1; \
	fi; \
	echo "model: pick $*: pass"

pick-counterexample-%: $(PICK_BUILD)/%.verifier
	@echo "model: pick $*: expecting \"$(PICK_$*_ERROR)\", limit $(PICK_TIME_LIMIT) s"
	@status=0; timeout $(PICK_TIME_LIMIT) $< > $(PICK_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -qF "$(PICK_$*_ERROR)" $(PICK_BUILD)/$*.log; then \
	  echo "model: pick $*: FAIL, the expected counterexample did not appear (exit $$status, log $(PICK_BUILD)/$*.log)"; exit 1; \
	fi; \
	grep -E "states, .*rules fired" $(PICK_BUILD)/$*.log | sed 's/^[[:space:]]*/  /'; \
	echo "model: pick $*: counterexample found as expected"
