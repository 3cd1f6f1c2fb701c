# Message model and reference model checks

BUILD ?= build
MODEL_DIR ?= model
MESSAGES_BUILD := $(BUILD)/model/messages
RUMUR_THREADS ?= 4
MESSAGES_TIME_LIMIT ?= 300
COUNTEREXAMPLE_TIME_LIMIT ?= 120

# Configurations that must pass
MESSAGES_PASS := split_ports shared_port
MESSAGES_split_ports_EDITS :=
MESSAGES_shared_port_EDITS := -e 's/^  SHARED_PORT: false;/  SHARED_PORT: true;/'

# Configurations that must fail, each with its expected error
MESSAGES_FAIL := no_skid ready_two_stages unpack_any_order release_unordered reuse_at_request port_data_free
MESSAGES_no_skid_EDITS := -e 's/^  SKID: 1;/  SKID: 0;/'
MESSAGES_no_skid_ERROR := return beat lost: port register and skid are full
MESSAGES_ready_two_stages_EDITS := -e 's/^  READY_STAGES: 1;/  READY_STAGES: 2;/' -e 's/^  BEATS: 2;/  BEATS: 3;/'
MESSAGES_ready_two_stages_ERROR := return beat lost: port register and skid are full
MESSAGES_unpack_any_order_EDITS := -e 's/^  UNPACK_IN_ORDER: true;/  UNPACK_IN_ORDER: false;/'
MESSAGES_unpack_any_order_ERROR := egress out of request order
MESSAGES_release_unordered_EDITS := -e 's/^  RELEASE_ORDERED: true;/  RELEASE_ORDERED: false;/'
MESSAGES_release_unordered_ERROR := return dropped: lane has no return credit
MESSAGES_reuse_at_request_EDITS := -e 's/^  REUSE_AFTER_EGRESS: true;/  REUSE_AFTER_EGRESS: false;/'
MESSAGES_reuse_at_request_ERROR := egress data is not the bundle whose completion preceded the read
MESSAGES_port_data_free_EDITS := -e 's/^  PORT_DATA_WAIT: true;/  PORT_DATA_WAIT: false;/' \
	-e 's/^  SHARED_PORT: false;/  SHARED_PORT: true;/'
MESSAGES_port_data_free_ERROR := write data does not belong to the command at the head

MODEL_RUNS += model-python messages-check messages-counterexamples

.PHONY: model model-python messages-check messages-counterexamples messages-tools
.PRECIOUS: $(MESSAGES_BUILD)/%.m $(MESSAGES_BUILD)/%.c $(MESSAGES_BUILD)/%.verifier

model: model-python messages-check messages-counterexamples

model-python:
	@echo "model: Python reference model tests"
	cd $(MODEL_DIR) && python3 -m unittest -v

messages-check: $(addprefix messages-check-,$(MESSAGES_PASS))

messages-counterexamples: $(addprefix messages-counterexample-,$(MESSAGES_FAIL))

messages-tools:
	@command -v rumur > /dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	@command -v $(CC) > /dev/null || { echo "model: C compiler $(CC) not found"; exit 1; }

# Edit the constants of one configuration
$(MESSAGES_BUILD)/%.m: $(MODEL_DIR)/messages.m | messages-tools
	@mkdir -p $(MESSAGES_BUILD)
	sed -e '' $(MESSAGES_$*_EDITS) $< > $@
	@if cmp -s $< $@ && [ -n "$(MESSAGES_$*_EDITS)" ]; then echo "model: $*: the edits changed nothing"; exit 1; fi

# Generate and compile the verifier
$(MESSAGES_BUILD)/%.c: $(MESSAGES_BUILD)/%.m
	rumur --quiet --threads $(RUMUR_THREADS) --deadlock-detection stuttering --output $@ $<

$(MESSAGES_BUILD)/%.verifier: $(MESSAGES_BUILD)/%.c
	$(CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

messages-check-%: $(MESSAGES_BUILD)/%.verifier
	@echo "model: $*: exploring every state, limit $(MESSAGES_TIME_LIMIT) s"
	@status=0; timeout $(MESSAGES_TIME_LIMIT) $< > $(MESSAGES_BUILD)/$*.log 2>&1 || status=$$?; \
	grep -E "states, .*rules fired|No error found|error\(s\) found" $(MESSAGES_BUILD)/$*.log | sed 's/^[[:space:]]*/  /'; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MESSAGES_BUILD)/$*.log; then \
	  echo "model: $*: FAIL (exit $$status, log $(MESSAGES_BUILD)/$*.log)"; exit 1; \
	fi; \
	echo "model: $*: pass"

messages-counterexample-%: $(MESSAGES_BUILD)/%.verifier
	@echo "model: $*: expecting \"$(MESSAGES_$*_ERROR)\""
	@status=0; timeout $(COUNTEREXAMPLE_TIME_LIMIT) $< > $(MESSAGES_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -qF "$(MESSAGES_$*_ERROR)" $(MESSAGES_BUILD)/$*.log; then \
	  echo "model: $*: FAIL, the expected counterexample did not appear (exit $$status, log $(MESSAGES_BUILD)/$*.log)"; exit 1; \
	fi; \
	grep '^Rule' $(MESSAGES_BUILD)/$*.log | sed 's/^Rule /  /; s/ fired\.$$//'; \
	echo "model: $*: counterexample found as expected"
