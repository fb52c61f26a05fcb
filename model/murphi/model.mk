# ------------------------------------------------------------------
# model.mk  Protocol model checks
# ------------------------------------------------------------------

MODEL_DIR     := model/murphi
MODEL_BUILD   := build/model
MODEL_NAMES   := messages pipeline
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

RUMUR    ?= rumur
MODEL_CC ?= cc

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.pass)

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin

# Deadlock is checked by each model's liveness property instead,
# because a finished run has no rule left to fire.
$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(@D)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# A run that times out, reports an error or misses a cover fails
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	@rm -f $@
	@echo "model $*: checking, limit $(MODEL_TIMEOUT) s"
	@timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  grep -E 'failed|violated|not hit|error' $(MODEL_BUILD)/$*.log | head -n 5; \
	  echo "model $*: FAIL (exit $$status), trace in $(MODEL_BUILD)/$*.log"; \
	  exit 1; \
	fi
	@grep -E 'states, .* rules fired' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*//' > $@
	@echo "model $*: pass, $$(cat $@)"
