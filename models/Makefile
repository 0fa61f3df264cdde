# ============================================================================
# Makefile : build and check the Murphi protocol models
# ============================================================================

BUILD   := ../build/model
THREADS := 4
TIMEOUT := 300
MODELS  := ckpt_messages log_pipeline

RUMUR   := rumur --threads $(THREADS)
CC      := gcc
CFLAGS  := -O2 -mcx16

# fault switch settings that each model must reject
CKPT_FAULTS     := 1 2 3 4
PIPELINE_FAULTS := 1 2 3 4

.PHONY: model model-faults clean
.SECONDARY:

model: $(addprefix $(BUILD)/,$(addsuffix .pass,$(MODELS)))

# ----------------------------------------------------------------------------
# Models as written
# ----------------------------------------------------------------------------

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# The verifier exits non-zero on an error, and timeout on an overrun.
$(BUILD)/%.pass: $(BUILD)/%
	@echo "model $*"
	@/usr/bin/time -o $(BUILD)/$*.time -f "wall %e s, peak %M KB" \
	  timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1 || \
	  { grep -A2 "error trace for\|violated" $(BUILD)/$*.log | head -5; \
	    echo "model $* FAILED, see $(BUILD)/$*.log"; exit 1; }
	@grep -A2 "^State Space Explored" $(BUILD)/$*.log | tail -1
	@cat $(BUILD)/$*.time
	@grep "cover" $(BUILD)/$*.log || true
	@touch $@

$(BUILD):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Fault runs, each expected to fail
# ----------------------------------------------------------------------------

model-faults: | $(BUILD)
	@status=0; \
	for entry in $(foreach f,$(CKPT_FAULTS),ckpt_messages:$(f)) \
	             $(foreach f,$(PIPELINE_FAULTS),log_pipeline:$(f)); do \
	  name=$${entry%%:*}; fault=$${entry##*:}; \
	  variant=$(BUILD)/$${name}_fault$${fault}; \
	  sed 's/^  FAULT    : 0;/  FAULT    : '$$fault';/' $$name.m > $$variant.m; \
	  grep -q "^  FAULT    : $$fault;" $$variant.m || { echo "$$variant: no fault switch"; exit 1; }; \
	  $(RUMUR) --output $$variant.c $$variant.m && \
	  $(CC) $(CFLAGS) -o $$variant $$variant.c -lpthread || exit 1; \
	  if timeout $(TIMEOUT) $$variant > $$variant.log 2>&1; then \
	    echo "$$name fault $$fault: not detected"; status=1; \
	  else \
	    echo "$$name fault $$fault: $$(grep -A2 'error trace for\|violated' $$variant.log | grep -v '^$$\|error trace' | head -1 | sed 's/^\s*//')"; \
	  fi; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)
