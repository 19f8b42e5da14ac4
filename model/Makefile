# =============================================================================
# Makefile
# Build and run the protocol models
# =============================================================================

MODEL_BUILD ?= ../build/model
RUMUR       ?= rumur
CC          ?= cc
THREADS     ?= 4

# The message model has no idle rule, so a state without an enabled rule is
# a deadlock. The cycle model always has a clock, so a cycle that changes
# nothing is one.
DEADLOCK_messages := stuck
DEADLOCK_pipeline := stuttering

MODELS := messages pipeline

.PHONY: all $(MODELS) clean
.SECONDARY:

all: $(MODELS)

# Checker sources and binaries
$(MODEL_BUILD)/%.c: %.m | $(MODEL_BUILD)
	$(RUMUR) --deadlock-detection $(DEADLOCK_$*) --threads $(THREADS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD):
	mkdir -p $@

# Runs
$(MODELS): %: $(MODEL_BUILD)/%
	$(MODEL_BUILD)/$@ > $(MODEL_BUILD)/$@.log 2>&1 || { tail -60 $(MODEL_BUILD)/$@.log; exit 1; }
	@grep -q "No error found" $(MODEL_BUILD)/$@.log || { tail -60 $(MODEL_BUILD)/$@.log; exit 1; }
	@echo "$@: `grep 'rules fired' $(MODEL_BUILD)/$@.log | tail -1 | sed 's/^[[:space:]]*//'`"

clean:
	rm -rf $(MODEL_BUILD)
