# ----------------------------------------------------------------------------
# model.mk: Murphi checks of the barrier protocol and bank pipeline
# ----------------------------------------------------------------------------

MODEL_DIR     ?= build/model
MODEL_SRC     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  ?= -std=gnu11 -O2 -mcx16

MODELS := barrier_messages bank_pipeline

.PHONY: model
model: $(foreach m,$(MODELS),$(MODEL_DIR)/$(m).pass)
	@cat $^

# ============================================================================
# Generate, compile, run
# ============================================================================

$(MODEL_DIR)/%.c: $(MODEL_SRC)/%.m
	@mkdir -p $(MODEL_DIR)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A time-out, a crash or any error found fails the target.
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.verifier
	@rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/$*.log 2>&1 || { grep -v "states explored" $(MODEL_DIR)/$*.log | tail -n 40; exit 1; }
	grep -q "No error found" $(MODEL_DIR)/$*.log
	@echo "$*: $$(grep 'states, ' $(MODEL_DIR)/$*.log | tail -n 1 | sed 's/^[[:space:]]*//')" > $@
