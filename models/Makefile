# ===========================================================================
# Makefile  Murphi protocol model checks with rumur
# ===========================================================================

BUILD   ?= /var/cache/iller-gpd/models
THREADS ?= 4
LIMIT   ?= 300
RUMUR   ?= rumur
CC      ?= cc
CFLAGS  ?= -O2 -mcx16

MODELS := gpd_messages gpd_pipeline

gpd_messages.deadlock := stuck
gpd_pipeline.deadlock := stuttering

# ---------------------------------------------------------------------------
# Counterexamples
# ---------------------------------------------------------------------------

# Each variant changes constants of its model and must stop with the error
# named here. They run on one thread so that the trace is a shortest one.
COUNTEREXAMPLES := messages_mark_ahead messages_four_above messages_core_reset \
                   pipeline_replay_first pipeline_replay_gap pipeline_window_from_next

messages_mark_ahead.set         := SKIP_MARKED_CREDIT=false
messages_mark_ahead.expect      := batch credit above the initial amount
messages_four_above.set         := ACCEPT_AFTER_LAST=false
messages_four_above.expect      := header refused although nothing marked it
messages_core_reset.set         := CORE_RESET=true
messages_core_reset.expect      := batch replayed out of order or twice
pipeline_replay_first.set       := LINK_FIRST=false
pipeline_replay_first.expect    := link writer waits for a bank
pipeline_replay_gap.set         := CHECK_REPLAY_GAP=true
pipeline_replay_gap.expect      := replay loses a cycle to a write
pipeline_window_from_next.set   := WINDOW_FROM_FREED=false
pipeline_window_from_next.expect := lost batch overwrites an owned entry

model_of = gpd_$(firstword $(subst _, ,$(1)))

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

.PHONY: all counterexamples clean FORCE
.SECONDEXPANSION:

all: $(MODELS:%=$(BUILD)/%.pass)

counterexamples: $(COUNTEREXAMPLES:%=$(BUILD)/%.cex)

$(BUILD)/%.pass: %.m FORCE
	@mkdir -p $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection $($*.deadlock) --output $(BUILD)/$*.c $<
	$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -h "states, .* rules fired" $(BUILD)/$*.log | tail -1; \
	echo "$*: exit $$status after $$((end - start)) s"; \
	test $$status -eq 0 && grep -q "No error found" $(BUILD)/$*.log
	@touch $@

$(BUILD)/%.cex: $$(call model_of,$$*).m FORCE
	@mkdir -p $(BUILD)
	cp $< $(BUILD)/$*.m
	@for setting in $($*.set); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^\(  $$name *: \).*;/\1$$value;/" $(BUILD)/$*.m; \
	  grep -q "^  $$name *: $$value;" $(BUILD)/$*.m || { echo "$*: no constant $$name"; exit 1; }; \
	done
	$(RUMUR) --threads 1 --deadlock-detection $($(call model_of,$*).deadlock) --output $(BUILD)/$*.c $(BUILD)/$*.m
	$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	@rm -f $@
	@timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; status=$$?; \
	grep -h "states, .* rules fired" $(BUILD)/$*.log | tail -1; \
	echo "$*: exit $$status"; \
	test $$status -eq 1 && grep -qF "$($*.expect)" $(BUILD)/$*.log
	@touch $@

clean:
	rm -rf $(BUILD)

FORCE:
