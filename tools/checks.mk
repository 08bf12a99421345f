# ============================================================================
# checks.mk  Tool command lines of the project checks
# ============================================================================

CHECK_THREADS := 4

# A check that hangs is ended after this many seconds, and fails.
CHECK_TIMEOUT := 900

# Netlist simulation in four states: $(1) top, $(2) sources and plusargs,
# $(3) log. Cell models come without timing.
define run_check_sim
	timeout $(CHECK_TIMEOUT) poppy sim --threads $(CHECK_THREADS) --cache $(CHECKS_DIR)/cache --top $(1) --seed 1 -nospecify \
	    $(2) > $(3) 2>&1
endef

# SAIF of a simulation from $(2) ps to its end, written to $(1)
activity_options = --activity $(1) --activity-from $(2)

# A layout script on its own inputs: $(1) script, $(2) log
define run_check_tcl
	timeout $(CHECK_TIMEOUT) laypnr -threads $(CHECK_THREADS) -exit $(1) > $(2) 2>&1
endef

# The last line of a simulation log must be $(2). The simulator's trailer
# and its summary of repeated warnings are skipped.
check_verdict = grep -v '^- \|^poppy: ' $(1) | tail -1 | grep -qx '$(2)' || { grep -m 5 'FAIL\|rror' $(1); exit 1; }
