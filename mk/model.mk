# ----------------------------------------------------------------------------
# model.mk
# Protocol and pipeline models, run outside CI
# ----------------------------------------------------------------------------

MODEL_DIR     := build/model
MODEL_THREADS := 4
MODEL_LIMIT   := 300
MODEL_CC      := cc -O2 -mcx16
RUMUR         := rumur
RUMUR_FLAGS   := --threads $(MODEL_THREADS) --deadlock-detection stuck

MODEL_RUNS := mkc_messages mkc_messages_reset mkc_pipeline mkc_pipeline_list

.SECONDARY: $(MODEL_RUNS:%=$(MODEL_DIR)/%.m) $(MODEL_RUNS:%=$(MODEL_DIR)/%.c) \
            $(MODEL_RUNS:%=$(MODEL_DIR)/%.bin)

.PHONY: model
model: $(MODEL_RUNS:%=$(MODEL_DIR)/%.pass)
	@for run in $(MODEL_RUNS); do \
	  echo "$$run: $$(grep -h 'states, .* rules fired' $(MODEL_DIR)/$$run.log)"; \
	done

# ============================================================================
# Model sources
# ============================================================================

$(MODEL_DIR)/mkc_messages.m: model/mkc_messages.m
	mkdir -p $(MODEL_DIR)
	cp $< $@

# Second configuration of the message model: one reset, two slots.
$(MODEL_DIR)/mkc_messages_reset.m: model/mkc_messages.m
	mkdir -p $(MODEL_DIR)
	grep -q '^  RESET_BUDGET : 0;$$' $<
	sed 's/^  RESET_BUDGET : 0;$$/  RESET_BUDGET : 1;/' $< > $@

$(MODEL_DIR)/mkc_pipeline.m: model/mkc_pipeline.m
	mkdir -p $(MODEL_DIR)
	cp $< $@

# Second configuration of the pipeline model: the allocation list without
# the invalidate.
$(MODEL_DIR)/mkc_pipeline_list.m: model/mkc_pipeline.m
	mkdir -p $(MODEL_DIR)
	grep -q '^  LIST_RUN    : 0;$$' $<
	sed 's/^  LIST_RUN    : 0;$$/  LIST_RUN    : 1;/' $< > $@

# ============================================================================
# Verifier build and run
# ============================================================================

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# A run that errs, times out or prints no verdict fails.
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.bin
	rm -f $@
	timeout $(MODEL_LIMIT) ./$< > $(MODEL_DIR)/$*.log 2>&1 || \
	  { tail -40 $(MODEL_DIR)/$*.log; echo "model $*: failed or ran past $(MODEL_LIMIT) s"; exit 1; }
	grep -q 'No error found' $(MODEL_DIR)/$*.log || \
	  { echo "model $*: no verdict in $(MODEL_DIR)/$*.log"; exit 1; }
	touch $@
