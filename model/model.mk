# ============================================================================
# model.mk
# Protocol model checks, run outside CI
# ============================================================================

MODEL_DIR      ?= model
MODEL_BUILD    ?= build/models
MODEL_LIMIT    ?= 300
MODEL_THREADS  ?= 4
RUMUR          ?= rumur
MODEL_CC       ?= cc -O2 -mcx16

# ----------------------------------------------------------------------------
# Configurations
# ----------------------------------------------------------------------------

# Set a constant of the model: $(call model_set,NAME,VALUE)
model_set = -e 's/^\( *$(1) *:\) [a-z0-9]*;/\1 $(2);/'
model_no_liveness = -e '/^liveness/d'

MODEL_RUNS := messages pipeline_safety pipeline_drain pipeline_busy

model_src_messages          := pme_messages.m
model_sed_messages          := -e p -n
model_opt_messages          := --deadlock-detection stuck

model_src_pipeline_safety   := pme_pipeline.m
model_sed_pipeline_safety   := $(model_no_liveness)
model_opt_pipeline_safety   := --deadlock-detection stuttering

model_src_pipeline_drain    := pme_pipeline.m
model_sed_pipeline_drain    := $(call model_set,HOSTS,2)
model_opt_pipeline_drain    := --deadlock-detection off

model_src_pipeline_busy     := pme_pipeline.m
model_sed_pipeline_busy     := $(call model_set,HOSTS,2) $(call model_set,SCRIPT,2)
model_opt_pipeline_busy     := --deadlock-detection off

# Each fault run clears one rule and must print the message given.
MODEL_FAULTS := messages_stale messages_commit messages_wait \
                pipeline_hold pipeline_bit pipeline_copier pipeline_forward \
                pipeline_commit pipeline_fill_admit pipeline_replay_admit

model_src_messages_stale          := pme_messages.m
model_sed_messages_stale          := $(call model_set,STALE_MARK,false)
model_opt_messages_stale          := --deadlock-detection stuck
model_msg_messages_stale          := cached mapping is the page's home

model_src_messages_commit         := pme_messages.m
model_sed_messages_commit         := $(call model_set,COMMIT_HOLDS,false)
model_opt_messages_commit         := --deadlock-detection stuck
model_msg_messages_commit         := held requests name a live slot

model_src_messages_wait           := pme_messages.m
model_sed_messages_wait           := $(call model_set,COPIER_WAIT,false)
model_opt_messages_wait           := --deadlock-detection stuck
model_msg_messages_wait           := host write reached the source

model_src_pipeline_hold           := pme_pipeline.m
model_sed_pipeline_hold           := $(call model_set,HOLD_BYPASS,false) $(model_no_liveness)
model_opt_pipeline_hold           := --deadlock-detection off
model_msg_pipeline_hold           := host read does not see the last host write

model_src_pipeline_bit            := pme_pipeline.m
model_sed_pipeline_bit            := $(call model_set,BIT_BYPASS,false) $(model_no_liveness)
model_opt_pipeline_bit            := --deadlock-detection off
model_msg_pipeline_bit            := host read does not see the last host write

model_src_pipeline_copier         := pme_pipeline.m
model_sed_pipeline_copier         := $(call model_set,COPIER_BYPASS,false) $(model_no_liveness)
model_opt_pipeline_copier         := --deadlock-detection off
model_msg_pipeline_copier         := host read does not see the last host write

model_src_pipeline_forward        := pme_pipeline.m
model_sed_pipeline_forward        := $(call model_set,FORWARD,false) $(model_no_liveness)
model_opt_pipeline_forward        := --deadlock-detection off
model_msg_pipeline_forward        := host write reached the source

model_src_pipeline_commit         := pme_pipeline.m
model_sed_pipeline_commit         := $(call model_set,COMMIT_HOLDS,false) $(model_no_liveness)
model_opt_pipeline_commit         := --deadlock-detection off
model_msg_pipeline_commit         := held requests name a live slot

model_src_pipeline_fill_admit     := pme_pipeline.m
model_sed_pipeline_fill_admit     := $(call model_set,FILL_ADMIT,false) $(call model_set,HOSTS,2) $(call model_set,MISSES,2)
model_opt_pipeline_fill_admit     := --deadlock-detection off
model_msg_pipeline_fill_admit     := liveness property

model_src_pipeline_replay_admit   := pme_pipeline.m
model_sed_pipeline_replay_admit   := $(call model_set,REPLAY_ADMIT,false) $(call model_set,HOLDS,2) $(model_no_liveness)
model_opt_pipeline_replay_admit   := --deadlock-detection off
model_msg_pipeline_replay_admit   := hold queue overflow

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: model model-faults model-tool

model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .pass,$(MODEL_RUNS)))

model-faults: $(addprefix $(MODEL_BUILD)/,$(addsuffix .fault,$(MODEL_FAULTS)))

model-tool:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }

# Build one checker: source model, constant edits, verifier, binary
define model_build
	mkdir -p $(MODEL_BUILD)
	sed $(model_sed_$*) $(MODEL_DIR)/$(model_src_$*) > $(MODEL_BUILD)/$*.m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) $(model_opt_$*) --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	$(MODEL_CC) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
endef

$(MODEL_BUILD)/%.pass: $(MODEL_DIR)/pme_messages.m $(MODEL_DIR)/pme_pipeline.m $(MODEL_DIR)/model.mk | model-tool
	rm -f $@
	$(model_build)
	@status=0; \
	 timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	 grep -v 'states explored\|liveness constraints' $(MODEL_BUILD)/$*.log | tail -4; \
	 if [ $$status -eq 124 ]; then echo "model $*: FAIL, over $(MODEL_LIMIT) s"; exit 1; fi; \
	 if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	   grep -A2 'error trace for\|violated' $(MODEL_BUILD)/$*.log | head -4; \
	   echo "model $*: FAIL"; exit 1; fi; \
	 echo "model $*: PASS"
	touch $@

$(MODEL_BUILD)/%.fault: $(MODEL_DIR)/pme_messages.m $(MODEL_DIR)/pme_pipeline.m $(MODEL_DIR)/model.mk | model-tool
	rm -f $@
	$(model_build)
	@status=0; \
	 timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	 if [ $$status -eq 124 ]; then echo "model fault $*: FAIL, over $(MODEL_LIMIT) s"; exit 1; fi; \
	 if [ $$status -ne 0 ] && grep -q "$(model_msg_$*)" $(MODEL_BUILD)/$*.log; then \
	   grep -A2 'error trace for\|violated' $(MODEL_BUILD)/$*.log | head -3; \
	   grep 'rules fired in' $(MODEL_BUILD)/$*.log | tail -1; \
	   echo "model fault $*: caught"; \
	 else \
	   echo "model fault $*: FAIL, expected \"$(model_msg_$*)\""; exit 1; fi
	touch $@
