# =============================================================================
# model.mk
# Murphi protocol models checked with rumur
# =============================================================================

MODEL_BUILD   := $(BUILD)/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
RUMUR         ?= rumur
MODEL_CC      ?= gcc
MODEL_CFLAGS  := -O2 -mcx16
RUMUR_FLAGS   := --threads $(MODEL_THREADS) --deadlock-detection stuck --pack-state off
MODEL_DEPS    := model/cpc_messages.m model/cpc_map_pipeline.m model/model.mk

.PHONY: model model-counterexamples

# -----------------------------------------------------------------------------
# Configurations
# -----------------------------------------------------------------------------
# Each configuration is a model and a list of constant settings. The message
# model runs in three configurations, because together they exceed the
# five-minute budget of one run.
MSG_SNOOP := VALUES=3 L2_FENCES=0 L2_FLUSHES=0 L2_INVALS=0 ALLOW_BAD_PARTIAL=false HOST_REQUESTS=2 L2_COMMANDS=4
MSG_FENCE := VALUES=3 L2_FENCES=1 L2_FLUSHES=1 L2_INVALS=0 ALLOW_BAD_PARTIAL=false HOST_REQUESTS=1 L2_COMMANDS=4
MSG_INVAL := VALUES=3 L2_FENCES=1 L2_FLUSHES=0 L2_INVALS=1 ALLOW_BAD_PARTIAL=true HOST_REQUESTS=1 L2_COMMANDS=4

model_source_msg_snoop    := model/cpc_messages.m
model_set_msg_snoop       := $(MSG_SNOOP)
model_source_msg_fence    := model/cpc_messages.m
model_set_msg_fence       := $(MSG_FENCE)
model_source_msg_inval    := model/cpc_messages.m
model_set_msg_inval       := $(MSG_INVAL)
model_source_map_pipeline := model/cpc_map_pipeline.m
model_set_map_pipeline    :=

MODEL_PASS := msg_snoop msg_fence msg_inval map_pipeline

# Each rule switched back to its first form must give a counterexample.
cex_base_cex_recall_before_fill   := msg_snoop
cex_set_cex_recall_before_fill    := RECALL_WAITS_FOR_FILL=false
cex_base_cex_recall_held_by_l2    := msg_snoop
cex_set_cex_recall_held_by_l2     := RECALL_WAITS_FOR_FILL=false L2_HOLDS_RECALL=true
cex_base_cex_rcd_before_write     := msg_snoop
cex_set_cex_rcd_before_write      := RECALL_AFTER_WRITES=false
cex_base_cex_snoop_meets_sent_wb  := msg_snoop
cex_set_cex_snoop_meets_sent_wb   := SNOOP_RESENDS_WB=false
cex_base_cex_l2_keeps_permission  := msg_snoop
cex_set_cex_l2_keeps_permission   := WRITE_DROPS_PERMISSION=false
cex_base_cex_write_races_fill     := msg_snoop
cex_set_cex_write_races_fill      := L2_WRITE_WAITS_FOR_FILL=false
cex_base_cex_snoop_not_held       := msg_snoop
cex_set_cex_snoop_not_held        := SNOOP_WAITS_IN_RECALL=false
cex_base_cex_fence_blocks_write   := msg_snoop
cex_set_cex_fence_blocks_write    := L2_FENCES=2 HOST_REQUESTS=1
cex_base_cex_write_outside_walk   := msg_fence
cex_set_cex_write_outside_walk    := WRITE_JOINS_WALK=false
cex_base_cex_walk_skips_recall    := msg_fence
cex_set_cex_walk_skips_recall     := WALK_JOINS_RECALL=false
cex_base_cex_walk_ends_early      := msg_fence
cex_set_cex_walk_ends_early       := WALK_WAITS_FOR_CMP=false
cex_base_cex_drained_write        := map_pipeline
cex_set_cex_drained_write         := FORWARD_DRAINED_WRITE=false
cex_base_cex_buffer_full          := map_pipeline
cex_set_cex_buffer_full           := WRITE_WINS_WHEN_FULL=false
cex_base_cex_grant_not_joined     := map_pipeline
cex_set_cex_grant_not_joined      := JOIN_GRANTS=false
cex_base_cex_bound_five           := map_pipeline
cex_set_cex_bound_five            := RESPONSE_BOUND=5

MODEL_CEX := $(patsubst cex_set_%,%,$(filter cex_set_%,$(.VARIABLES)))

# -----------------------------------------------------------------------------
# Build and run
# -----------------------------------------------------------------------------
# $(1) name, $(2) source, $(3) settings. A setting that matches no constant
# stops the run, so a renamed constant cannot pass silently.
define model_prepare
	mkdir -p $(MODEL_BUILD)
	cp $(2) $(MODEL_BUILD)/$(1).m
	for setting in $(3); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i -E "s/^(  $$name *: )[a-z0-9]+;/\1$$value;/" $(MODEL_BUILD)/$(1).m; \
	  grep -Eq "^  $$name *: $$value;" $(MODEL_BUILD)/$(1).m \
	    || { echo "model: no constant $$name in $(2)"; exit 1; }; \
	done
	$(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
endef

$(MODEL_BUILD)/%.pass: $(MODEL_DEPS)
	$(call model_prepare,$*,$(model_source_$*),$(model_set_$*))
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; \
	  status=$$?; tail -4 $(MODEL_BUILD)/$*.log; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	    echo "model $*: FAIL (exit $$status, see $(MODEL_BUILD)/$*.log)"; exit 1; fi
	touch $@

# A counterexample run passes only when the verifier itself reports an error,
# not on a time-out or a crash.
$(MODEL_BUILD)/%.cex: $(MODEL_DEPS)
	$(call model_prepare,$*,$(model_source_$(cex_base_$*)),$(model_set_$(cex_base_$*)) $(cex_set_$*))
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; \
	  status=$$?; grep -E "failed|violated|error\(s\) found" $(MODEL_BUILD)/$*.log | head -2; \
	  if [ $$status -eq 124 ] || ! grep -Eq "^[[:space:]]+1 error\(s\) found" $(MODEL_BUILD)/$*.log; then \
	    echo "model $*: no counterexample (exit $$status)"; exit 1; fi
	touch $@


model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .pass,$(MODEL_PASS)))

model-counterexamples: $(addprefix $(MODEL_BUILD)/,$(addsuffix .cex,$(MODEL_CEX)))
