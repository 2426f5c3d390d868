# ---------------------------------------------------------------------------
# model.mk   Build and run the protocol models
# ---------------------------------------------------------------------------

MODEL_DIR     := build/model
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODEL_CFLAGS  := -std=c11 -O2 -mcx16
RUMUR_FLAGS   := --deadlock-detection off --pack-state off --set-capacity 1073741824 --colour off

# Models that must pass
MODELS := tag_slot

# Design rules that a variant of tag_slot.m switches off, with the error
# that the variant must report
TAG_SLOT_RULES         := GEN_CHECK REALLOC_GUARD MISS_WAIT STACK_KEEPS
EXPECT_GEN_CHECK       := invariant "buffer data" failed
EXPECT_REALLOC_GUARD   := invariant "buffer data" failed
EXPECT_MISS_WAIT       := invariant "buffer data" failed
EXPECT_STACK_KEEPS     := cancel victim is not the last fetch of its QP

.PHONY: model
model: $(addprefix model-pass-,$(MODELS)) $(addprefix model-fail-,$(TAG_SLOT_RULES))
	@grep -H -E "states, .* rules fired" $(MODEL_DIR)/*.log

$(MODEL_DIR):
	mkdir -p $@

# Passing models
# Scalarset schedules are off for speed, so a trace from these runs may
# show permuted slot and tag names.
$(MODEL_DIR)/%.c: model/%.m | $(MODEL_DIR)
	rumur $(RUMUR_FLAGS) --threads $(MODEL_THREADS) --scalarset-schedules off --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

.PHONY: model-pass-%
model-pass-%: $(MODEL_DIR)/%.bin
	@echo "model $*"
	@timeout $(MODEL_SECONDS) $< > $(MODEL_DIR)/$*.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$*.log; then \
	    grep -v "^	 thread" $(MODEL_DIR)/$*.log | tail -60; \
	    echo "model $* FAILED (exit $$status)"; \
	    exit 1; \
	  fi

# Variants with one design rule off
# One thread gives the shortest trace and the same trace on every run.
$(MODEL_DIR)/tag_slot_without_%.m: model/tag_slot.m | $(MODEL_DIR)
	sed 's/^\(  $* *: *\)true;/\1false;/' $< > $@
	grep -q '^  $* *: *false;' $@

$(MODEL_DIR)/tag_slot_without_%.c: $(MODEL_DIR)/tag_slot_without_%.m
	rumur $(RUMUR_FLAGS) --threads 1 --output $@ $<

.PHONY: model-fail-%
model-fail-%: $(MODEL_DIR)/tag_slot_without_%.bin
	@echo "model tag_slot without $*"
	@timeout $(MODEL_SECONDS) $< > $(MODEL_DIR)/tag_slot_without_$*.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q -F '$(EXPECT_$*)' $(MODEL_DIR)/tag_slot_without_$*.log; then \
	    grep -v "^	 thread" $(MODEL_DIR)/tag_slot_without_$*.log | tail -20; \
	    echo "model tag_slot without $* did not report: $(EXPECT_$*) (exit $$status)"; \
	    exit 1; \
	  fi

.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.bin $(MODEL_DIR)/tag_slot_without_%.m $(MODEL_DIR)/tag_slot_without_%.c
