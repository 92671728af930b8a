MODEL_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
BUILD := $(abspath $(MODEL_DIR)/../build/model)
THREADS := 4
RUN_LIMIT := 900

RUMUR := rumur --threads $(THREADS) --pack-state off
CC_MODEL := cc -O2 -mcx16
MESSAGE := $(MODEL_DIR)sbuf_message.m
PIPELINE := $(MODEL_DIR)sbuf_pipeline.m

.PHONY: model model-message model-pipeline model-variants model-tools model-clean
.DELETE_ON_ERROR:

model: model-message model-pipeline model-variants

model-tools:
	@command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	@command -v rumur >/dev/null || { echo "rumur could not be installed"; exit 1; }
	@command -v cc >/dev/null || { echo "no C compiler"; exit 1; }

# PASSING RUNS

# A passing run must exit 0 and report no error, every cover included.
define check_pass
	@mkdir -p $(BUILD)
	$(RUMUR) --deadlock-detection $(3) $(2) -o $(BUILD)/$(1).c
	$(CC_MODEL) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	@echo "running $(1)"
	@start=$$(date +%s); \
	timeout $(RUN_LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -h "states, .* rules fired" $(BUILD)/$(1).log | tail -1; \
	echo "$(1): exit $$status after $$((end - start)) s"; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$(1).log; then \
	  grep -h -A2 "error trace for\|not hit" $(BUILD)/$(1).log | head -20; \
	  echo "$(1): FAILED, see $(BUILD)/$(1).log"; exit 1; \
	fi
endef

model-message: model-tools
	$(call check_pass,message,$(MESSAGE),stuck)

model-pipeline: model-tools
	$(call check_pass,pipeline,$(PIPELINE),off)

# VARIANTS THAT MUST FAIL

# Each variant must stop with the given message, and its trace stays in the build folder. The
# old acceptance rule runs against a bound of 11 so that its trace is the 12-cycle case.
define check_fail
	@mkdir -p $(BUILD)
	sed $(3) $(2) > $(BUILD)/$(1).m
	@! cmp -s $(2) $(BUILD)/$(1).m || { echo "$(1): the edit changed nothing"; exit 1; }
	$(RUMUR) --deadlock-detection $(4) --counterexample-trace full $(BUILD)/$(1).m -o $(BUILD)/$(1).c
	$(CC_MODEL) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	@timeout $(RUN_LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q $(5) $(BUILD)/$(1).log; then \
	  echo "$(1): fails as expected ($(5))"; \
	else \
	  echo "$(1): did not fail as expected, see $(BUILD)/$(1).log"; exit 1; \
	fi
endef

model-variants: model-tools
	$(call check_fail,message_queued_broadcast,$(MESSAGE),'s/^  QUEUED_BROADCAST : true;/  QUEUED_BROADCAST : false;/',stuck,'active commands hold the table entry')
	$(call check_fail,message_lookup_merge,$(MESSAGE),'s/^  LOOKUP_MERGE : true;/  LOOKUP_MERGE : false;/',stuck,'missed a table write')
	$(call check_fail,message_retire_drain,$(MESSAGE),'s/^  RETIRE_DRAIN : true;/  RETIRE_DRAIN : false;/',stuck,'deadlock')
	$(call check_fail,pipeline_old_accept,$(PIPELINE),'s/^  OLD_ACCEPT_RULE : false;/  OLD_ACCEPT_RULE : true;/; s/^  LATENCY_BOUND : 10;/  LATENCY_BOUND : 11;/',off,'first beat later than the bound')
	$(call check_fail,pipeline_queued_broadcast,$(PIPELINE),'s/^  QUEUED_BROADCAST : true;/  QUEUED_BROADCAST : false;/',off,'held commands see the table entry')
	$(call check_fail,pipeline_at_bound,$(PIPELINE),'s/^  LATENCY_BOUND : 10;/  LATENCY_BOUND : 9;/',off,'first beat later than the bound')

model-clean:
	rm -rf $(BUILD)
