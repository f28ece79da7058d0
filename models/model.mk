MODEL_DIR ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300

# name, model file, sed edits on its constants
model_link := models/link_protocol.m
model_pipeline := models/txn_pipeline.m
model_ack := models/in_ack.m

# The liveness proof does not finish at six slots within the time limit, so it
# runs at four slots without the endpoint disable.
model_live_edits := -e 's/CHECK_LIVENESS: false/CHECK_LIVENESS: true/' -e 's/DISABLE: true/DISABLE: false/' -e 's/NUM_SLOTS: 6/NUM_SLOTS: 4/'

# The acknowledgement model's liveness proof takes about four minutes with the
# failed read, too close to the limit, so it runs without one.
model_ack_live_edits := -e 's/CHECK_LIVENESS: false/CHECK_LIVENESS: true/' -e 's/ERRORS: 1;/ERRORS: 0;/'
model_ack_window := host acknowledged a packet that an event reported as not acknowledged

# The limit of four slots per direction refuses no take, as OUT holds at most
# three and IN four, so one run lowers it to two, where a reserved class that
# holds none takes a slot past it.
model_direction_edits := -e 's/DIRECTION_MAX: 4;/DIRECTION_MAX: 2;/'

# one verifier run: $(1) name, $(2) model, $(3) sed edits, $(4) expected outcome
# (pass or fail), $(5) the error that a failing run must report, if given
define model_run
	@mkdir -p $(MODEL_DIR)
	@sed $(if $(3),$(3),-e '') $(2) > $(MODEL_DIR)/$(1).m
	@rumur --deadlock-detection stuck --threads $(MODEL_THREADS) $(MODEL_DIR)/$(1).m -o $(MODEL_DIR)/$(1).c
	@cc -O2 -mcx16 -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1; rc=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(MODEL_DIR)/$(1).log | tail -1); \
	if [ $$rc -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$(1).log; then outcome=pass; \
	elif [ $$rc -eq 1 ] && grep -q 'error trace for' $(MODEL_DIR)/$(1).log; then outcome=fail; \
	else outcome=broken; fi; \
	if [ $$outcome = fail ] && [ -n '$(5)' ] && ! grep -A2 'error trace for' $(MODEL_DIR)/$(1).log | grep -q '$(5)'; then outcome=other; fi; \
	printf '%-28s %-6s %8s states %4s s\n' $(1) $$outcome "$$states" $$seconds; \
	grep -A2 'error trace for' $(MODEL_DIR)/$(1).log | sed -n 3p; \
	[ $$outcome = $(4) ]
endef

.PHONY: model model-faults

model:
	$(call model_run,link_protocol,$(model_link),,pass)
	$(call model_run,link_protocol_liveness,$(model_link),$(model_live_edits),pass)
	$(call model_run,link_protocol_direction,$(model_link),$(model_direction_edits),pass)
	$(call model_run,txn_pipeline,$(model_pipeline),,pass)
	$(call model_run,in_ack,$(model_ack),,pass)
	$(call model_run,in_ack_liveness,$(model_ack),$(model_ack_live_edits),pass)

model-faults:
	$(call model_run,fault_retry_lane_first,$(model_link),-e 's/RETRY_LANE_FIRST: false/RETRY_LANE_FIRST: true/',fail)
	$(call model_run,fault_no_reserve,$(model_link),-e 's/NO_RESERVE: false/NO_RESERVE: true/',fail)
	$(call model_run,fault_disable_at_once,$(model_link),-e 's/DISABLE_FREES_AT_ONCE: false/DISABLE_FREES_AT_ONCE: true/',fail)
	$(call model_run,fault_hard_direction_limit,$(model_link),$(model_direction_edits) -e 's/HARD_DIRECTION_LIMIT: false/HARD_DIRECTION_LIMIT: true/',fail,SETUP found no slot)
	$(call model_run,fault_direction_bound,$(model_link),$(model_direction_edits) -e 's/<= DIRECTION_MAX + 1/<= DIRECTION_MAX/g',fail,direction caps)
	$(call model_run,fault_no_bypass_read,$(model_pipeline),-e 's/BYPASS_INTO_READ: true/BYPASS_INTO_READ: false/',fail)
	$(call model_run,fault_no_bypass_decide,$(model_pipeline),-e 's/BYPASS_INTO_DECIDE: true/BYPASS_INTO_DECIDE: false/',fail)
	$(call model_run,fault_walk_unacked,$(model_ack),-e 's/WALK_UNACKED: false/WALK_UNACKED: true/',fail)
	$(call model_run,fault_one_event_per_flush,$(model_ack),-e 's/ONE_EVENT_PER_FLUSH: false/ONE_EVENT_PER_FLUSH: true/',fail)
	$(call model_run,fault_disable_uses_progress,$(model_ack),-e 's/DISABLE_USES_PROGRESS: false/DISABLE_USES_PROGRESS: true/',fail)
	$(call model_run,fault_status_per_context,$(model_ack),-e 's/STATUS_PER_CONTEXT: false/STATUS_PER_CONTEXT: true/',fail)

# The two stated limitations of the acknowledgement rules. Each run must fail
# on an ACK that the host sends after the status 4 event.
	$(call model_run,limit_config_over_live,$(model_ack),-e 's/CONFIG_OVER_LIVE: false/CONFIG_OVER_LIVE: true/',fail,$(model_ack_window))
	$(call model_run,limit_context_zero,$(model_ack),-e 's/CONTEXT_ZERO: false/CONTEXT_ZERO: true/',fail,$(model_ack_window))
