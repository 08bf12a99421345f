# ============================================================================
# Makefile  Model checks of the TCU link and the lookup pipeline
# ============================================================================

BUILD   ?= ../../build/murphi
THREADS ?= 4
LIMIT   ?= 300
RUMUR   ?= rumur
CC      ?= cc
CFLAGS  := -O2 -mcx16 -pthread

RUNS := link pipeline_sweep pipeline_global pipeline_both

# Rule constant and the run that shows its counterexample
CASES := PM1_TCU_CLEARS_PORT_ON_LINK_DOWN:link \
         PM2_TCU_WAITS_FOR_LINK_LOW:link \
         PM3_TCU_LOWERS_PEER_ON_LINK_DOWN:link \
         PM4_RESET_OUTLASTS_ROUND_TRIP:link \
         PM5_MARKED_FILL_SETS_NO_VALID:pipeline_global \
         PM6_MARKED_LOAD_IS_DRAINED:pipeline_sweep

.PHONY: all counterexamples clean
.SECONDARY:

# ============================================================================
# Runs
# ============================================================================

# The pipeline model is checked in three runs, whose times add up against the
# limit of one model.
all: $(RUNS:%=$(BUILD)/%.m)
	@echo "=== Protocol models: $$($(RUMUR) --version), $(THREADS) threads, $$(date)"
	@failed=0; pipeline_states=0; pipeline_seconds=0; pipeline_verdict=PASS; \
	for run in $(RUNS); do \
	  $(MAKE) --no-print-directory -s $(BUILD)/$$run || exit 1; \
	  start=$$(date +%s); \
	  timeout $(LIMIT) $(BUILD)/$$run > $(BUILD)/$$run.log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(BUILD)/$$run.log); \
	  if [ $$status -eq 0 ] && grep -q "No error found" $(BUILD)/$$run.log; then \
	    verdict=PASS; \
	  elif [ $$status -eq 124 ]; then \
	    verdict="FAIL (not finished within $(LIMIT) s)"; \
	  else \
	    verdict="FAIL ($$(grep -A2 'error trace for' $(BUILD)/$$run.log | sed -n '3s/^[[:space:]]*//p' | sed 's/^Assertion failed: [^ ]*: /assertion /'))"; \
	  fi; \
	  [ "$$verdict" = PASS ] || failed=1; \
	  printf '  %-16s %-6s %10s states %5s s\n' $$run "$$verdict" "$${states:-0}" $$seconds; \
	  case $$run in pipeline_*) \
	    pipeline_states=$$(( pipeline_states + $${states:-0} )); \
	    pipeline_seconds=$$(( pipeline_seconds + seconds )); \
	    [ "$$verdict" = PASS ] || pipeline_verdict=FAIL;; \
	  link) link_line="$$verdict $${states:-0} states $$seconds s";; \
	  esac; \
	done; \
	if [ $$pipeline_seconds -gt $(LIMIT) ]; then pipeline_verdict="FAIL (over $(LIMIT) s)"; failed=1; fi; \
	echo "MODEL link: $$link_line"; \
	echo "MODEL pipeline: $$pipeline_verdict $$pipeline_states states $$pipeline_seconds s"; \
	exit $$failed

counterexamples: $(RUNS:%=$(BUILD)/%.m)
	@failed=0; \
	for case in $(CASES); do \
	  rule=$${case%%:*}; run=$${case##*:}; \
	  sed "s/^\(  $$rule *\): true;/\1: false;/" $(BUILD)/$$run.m > $(BUILD)/$$rule.m; \
	  grep -q "^  $$rule *: false;" $(BUILD)/$$rule.m || { echo "$$rule: constant not found"; exit 1; }; \
	  $(MAKE) --no-print-directory -s $(BUILD)/$$rule || exit 1; \
	  timeout $(LIMIT) $(BUILD)/$$rule > $(BUILD)/$$rule.log 2>&1; status=$$?; \
	  found=$$(grep -A2 'error trace for' $(BUILD)/$$rule.log | sed -n '3s/^[[:space:]]*//p' | sed 's/^Assertion failed: [^ ]*: /assertion /'); \
	  if [ $$status -eq 1 ] && [ -n "$$found" ]; then \
	    printf '%-34s shown: %s\n' $$rule "$$found"; \
	  else \
	    printf '%-34s NOT SHOWN\n' $$rule; failed=1; \
	  fi; \
	done; \
	exit $$failed

# ============================================================================
# Sources of each run
# ============================================================================

$(BUILD):
	mkdir -p $@

$(BUILD)/link.m: link.m | $(BUILD)
	cp $< $@

$(BUILD)/pipeline_sweep.m: pipeline.m | $(BUILD)
	cp $< $@

$(BUILD)/pipeline_global.m: pipeline.m | $(BUILD)
	sed -e 's/^  INVALIDATES : 1;/  INVALIDATES : 0;/' \
	    -e 's/^  GLOBALS     : 0;/  GLOBALS     : 1;/' $< > $@
	grep -q '^  INVALIDATES : 0;' $@ && grep -q '^  GLOBALS     : 1;' $@

# Both kinds of invalidation together fit the time limit with two requests
$(BUILD)/pipeline_both.m: pipeline.m | $(BUILD)
	sed -e 's/^  REQUESTS    : 3;/  REQUESTS    : 2;/' \
	    -e 's/^  GLOBALS     : 0;/  GLOBALS     : 1;/' $< > $@
	grep -q '^  REQUESTS    : 2;' $@ && grep -q '^  GLOBALS     : 1;' $@

# ============================================================================
# Verifiers
# ============================================================================

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --quiet --threads $(THREADS) --pack-state off --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

clean:
	rm -rf $(BUILD)
