# ----------------------------------------------------------------------------
# model.mk
# Murphi models of BlockAck reconciliation
# ----------------------------------------------------------------------------

MODEL_DIR    := model/murphi
MODEL_BUILD  ?= build/model
MODEL_CC     ?= cc
MODEL_CFLAGS := -O2 -mcx16
MODEL_LIMIT  ?= 300

# Both models keep every path finite, so a state with no move is a deadlock.
# The verifier threads are pinned, so that runs repeat their counts.
RUMUR_FLAGS  := --value-type int16_t --deadlock-detection stuck --threads 4

MODELS       := messages recon_pipeline

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

.PHONY: model
model: $(foreach m,$(MODELS),$(MODEL_BUILD)/$(m).log)

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# The verifier exits non-zero on a failed property, a deadlock or a cover that
# is never hit. A run past the limit is a failure too.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	timeout $(MODEL_LIMIT) $< > $@.part 2>&1 || { tail -n 60 $@.part; exit 1; }
	mv $@.part $@
	grep -A3 "^State Space Explored" $@
