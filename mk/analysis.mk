# ============================================================================
# analysis.mk  Closure, IR drop and pin reports of a signed-off layout
# ============================================================================

.PHONY: report-closure test-report-closure test-closure-reference report-ir test-report-ir doc-pins analysis-inputs

# A layout folder and the sign-off run made on it. Both may lie outside the
# work tree, for a run kept elsewhere.
ANALYSIS_LAYOUT  ?= $(RESULTS_DIR)
ANALYSIS_SIGNOFF ?= build/signoff/$(DESIGN_TOP)
ANALYSIS_DIR     ?= build/analysis
ANALYSIS_DEF     := $(ANALYSIS_LAYOUT)/6_final.def
ANALYSIS_RUN      = commit $(shell git rev-parse --short HEAD), layout $(ANALYSIS_DEF) \
                    $(if $(wildcard $(ANALYSIS_DEF)),(md5 $(shell md5sum < $(ANALYSIS_DEF) | cut -c1-8)),(missing))

# ============================================================================
# Closure
# ============================================================================
# One timing session for each mode and corner, on sign-off's parasitics and
# its constraints as read.
CLOSURE_SESSIONS := func_SS func_TT func_FF shift_SS shift_FF
CLOSURE_ITEMS_func_SS  := setup hold latency tree hold_buffers
CLOSURE_ITEMS_func_TT  := hold latency
CLOSURE_ITEMS_func_FF  := hold latency
CLOSURE_ITEMS_shift_SS := setup_worst hold
CLOSURE_ITEMS_shift_FF := hold
CLOSURE_LIBS_SS  := $(LIB_FILES)
CLOSURE_LIBS_TT  := $(TYPICAL_LIBS)
CLOSURE_LIBS_FF  := $(FAST_LIBS)

CLOSURE_FILES := $(foreach session,$(CLOSURE_SESSIONS),$(ANALYSIS_DIR)/closure_$(session).txt)

report-closure: $(CLOSURE_FILES)
	python3 scripts/assemble_closure.py --signoff $(ANALYSIS_SIGNOFF) --run "$(ANALYSIS_RUN)" \
	    --out $(ANALYSIS_DIR)/closure.rpt $(CLOSURE_FILES) || { cat $(ANALYSIS_DIR)/closure.rpt 2>/dev/null; exit 1; }
	cat $(ANALYSIS_DIR)/closure.rpt

# Sign-off's setup slack is moved by 5 ps, and the report must fail on it.
test-report-closure: $(CLOSURE_FILES)
	mkdir -p $(ANALYSIS_DIR)/cases/signoff
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	    report["figures"]["setup_slack_func_SS_ns"] += 0.005; json.dump(report, open(sys.argv[2], "w"))' \
	    $(ANALYSIS_SIGNOFF)/report.json $(ANALYSIS_DIR)/cases/signoff/report.json
	! python3 scripts/assemble_closure.py --signoff $(ANALYSIS_DIR)/cases/signoff --run "moved setup slack" \
	    --out $(ANALYSIS_DIR)/cases/closure.rpt $(CLOSURE_FILES)
	grep "^setup_slack_func_SS .*DIFFERS" $(ANALYSIS_DIR)/cases/closure.rpt

# The hold buffers of the routed database before the ECO stage
$(ANALYSIS_DIR)/earlier.holds: analysis-inputs
	mkdir -p $(ANALYSIS_DIR)
	HOLD_DATABASE=$(ANALYSIS_LAYOUT)/5_2_route.odb HOLD_LIST=$@ \
	    $(call run_check_tcl,scripts/list_hold_buffers.tcl,$(ANALYSIS_DIR)/earlier_holds.log) \
	    || { tail -5 $(ANALYSIS_DIR)/earlier_holds.log; exit 1; }

$(ANALYSIS_DIR)/closure_%.txt: $(ANALYSIS_DIR)/earlier.holds scripts/report_closure.tcl analysis-inputs
	$(call closure_session,$(subst _, ,$*),$(call signoff_sdc,$(subst _, ,$*)),$(CLOSURE_ITEMS_$*),$@)

signoff_sdc = $(ANALYSIS_SIGNOFF)/timing/$(word 1,$(1))/$(word 2,$(1))/effective.sdc

# $(1) mode and corner, $(2) constraints, $(3) items, $(4) section
define closure_session
CLOSURE_DEF=$(ANALYSIS_DEF) CLOSURE_SPEF=$(ANALYSIS_SIGNOFF)/parasitics/$(word 2,$(1)).spef \
	    CLOSURE_SDC=$(2) CLOSURE_LIBERTY_DIR=$(ANALYSIS_SIGNOFF)/liberty CLOSURE_LIBS="$(CLOSURE_LIBS_$(word 2,$(1)))" \
	    CLOSURE_MODE=$(word 1,$(1)) CLOSURE_CORNER=$(word 2,$(1)) CLOSURE_ITEMS="$(3)" \
	    CLOSURE_EARLIER_HOLDS=$(ANALYSIS_DIR)/earlier.holds CLOSURE_REPORT=$(4) \
	    $(call run_check_tcl,scripts/report_closure.tcl,$(basename $(4)).log) \
	    || { grep -h "Error" $(basename $(4)).log | tail -5; exit 1; }
endef

# Sign-off's constraints lose the reference registers of the port budgets,
# which then count from the clock edge at the port, and the report must fail
# on the setup slack of func at SS.
REFERENCE_CASE := $(ANALYSIS_DIR)/cases/reference

test-closure-reference: $(ANALYSIS_DIR)/earlier.holds scripts/report_closure.tcl analysis-inputs
	mkdir -p $(REFERENCE_CASE)
	sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $(call signoff_sdc,func SS) > $(REFERENCE_CASE)/effective.sdc
	! grep -q reference_pin $(REFERENCE_CASE)/effective.sdc
	! cmp -s $(call signoff_sdc,func SS) $(REFERENCE_CASE)/effective.sdc
	$(call closure_session,func SS,$(REFERENCE_CASE)/effective.sdc,setup,$(REFERENCE_CASE)/closure_func_SS.txt)
	! python3 scripts/assemble_closure.py --signoff $(ANALYSIS_SIGNOFF) --run "budgets without reference registers" \
	    --out $(REFERENCE_CASE)/closure.rpt $(REFERENCE_CASE)/closure_func_SS.txt
	grep "^setup_slack_func_SS .*DIFFERS" $(REFERENCE_CASE)/closure.rpt

# ============================================================================
# IR drop
# ============================================================================
IR_ARGS = --def $(ANALYSIS_DEF) --lef $(LEF_FILES) --config $(SIGNOFF_CFG) --limits signoff/rayne_tbu.limits.toml

report-ir:
	mkdir -p $(ANALYSIS_DIR)
	python3 scripts/report_ir.py --signoff $(ANALYSIS_SIGNOFF) $(IR_ARGS) --out $(ANALYSIS_DIR)/ir.rpt

# The generated results put VDD at 3.6%, and the report must fail on them.
test-report-ir:
	mkdir -p $(ANALYSIS_DIR)/cases
	python3 tests/cases/ir_bad/generate.py $(ANALYSIS_DIR)/cases/ir_bad
	! python3 scripts/report_ir.py --signoff $(ANALYSIS_DIR)/cases/ir_bad $(IR_ARGS) \
	    --out $(ANALYSIS_DIR)/cases/ir_bad.rpt > /dev/null
	grep "^FAIL VDD 3.57%" $(ANALYSIS_DIR)/cases/ir_bad.rpt

# ============================================================================
# Pin tables of the integration notes
# ============================================================================
# The run that made the layout is named in the tables, as LAYOUT_RUN=r08.
doc-pins:
	test -n "$(LAYOUT_RUN)" || { echo "doc-pins: name the layout's run with LAYOUT_RUN"; exit 1; }
	python3 scripts/pin_table.py --def $(ANALYSIS_DEF) --run $(LAYOUT_RUN) --doc doc/integration.rst
	git diff --stat doc/integration.rst

# The layout and sign-off folders are read anew on every call.
analysis-inputs:
