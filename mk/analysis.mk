# ============================================================================
# analysis.mk  Closure, IR drop and pin reports of a signed-off layout
# ============================================================================

.PHONY: classify report-closure test-report-closure test-closure-reference test-closure-checks report-power \
        test-report-power report-ir test-report-ir test-report-ir-grade doc-pins analysis-inputs

# A layout folder and the sign-off run made on it. Both may lie outside the
# work tree, for a run kept elsewhere. Each sign-off run, and so each speed
# grade, gets a report folder of its own.
ANALYSIS_LAYOUT  ?= $(RESULTS_DIR)
ANALYSIS_SIGNOFF ?= build/signoff/$(DESIGN_TOP)
ANALYSIS_DIR     ?= build/analysis/$(notdir $(ANALYSIS_SIGNOFF))
ANALYSIS_DEF     := $(ANALYSIS_LAYOUT)/6_final.def
# Reports of a sign-off run of the 1.0 GHz configuration, by the name in its
# report, take its suffix.
ANALYSIS_NAME     = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["name"])' \
                      $(ANALYSIS_SIGNOFF)/report.json 2>/dev/null)
ANALYSIS_GRADE   ?= $(if $(filter rayne_tbu_1000,$(ANALYSIS_NAME)),_1000)
ANALYSIS_RUN      = commit $(shell git rev-parse --short HEAD), layout $(ANALYSIS_DEF) \
                    $(if $(wildcard $(ANALYSIS_DEF)),(md5 $(shell md5sum < $(ANALYSIS_DEF) | cut -c1-8)),(missing))

# ============================================================================
# Closure
# ============================================================================
# One timing session for each mode and corner, on sign-off's parasitics and
# its constraints as read.
CLOSURE_SESSIONS := func_SS func_TT func_FF shift_SS shift_FF capture_SS capture_FF
CLOSURE_ITEMS_func_SS    := setup stem hold latency tree hold_cells classes worst_endpoints gating
CLOSURE_ITEMS_func_TT    := hold latency vt
CLOSURE_ITEMS_func_FF    := hold latency gating s_axi_hold
CLOSURE_ITEMS_shift_SS   := setup_worst hold
CLOSURE_ITEMS_shift_FF   := hold
CLOSURE_ITEMS_capture_SS := hold
CLOSURE_ITEMS_capture_FF := hold

# SLVT views and libraries are read whatever the flow uses, so that a layout
# with SLVT cells is timed and counted rather than refused.
CLOSURE_VTS      := $(VT_FLAVOURS) $(filter-out $(VT_FLAVOURS),SLVT)
CLOSURE_LEFS     := $(LEF_FILES) $(filter-out $(LEF_FILES),$(SLVT_LEF))
CLOSURE_LIBS_SS  := $(foreach vt,$(CLOSURE_VTS),$(call slow_libs,$(vt))) $(MACRO_LIBS)
CLOSURE_LIBS_TT  := $(foreach vt,$(CLOSURE_VTS),$(call typical_libs,$(vt))) $(MACRO_LIBS)
CLOSURE_LIBS_FF  := $(foreach vt,$(CLOSURE_VTS),$(call fast_libs,$(vt))) $(MACRO_LIBS)

CLOSURE_FILES := $(foreach session,$(CLOSURE_SESSIONS),$(ANALYSIS_DIR)/closure_$(session).txt)

# Closure bounds of release 1.3: hold and delay cells of every stage and
# mode at release 1.2's count, the latest clk_core sink at SS, hold cells on
# the worst func path, the SLVT share of the specification, and no hold or
# delay cell on the 100 worst func setup endpoints of the 1.0 GHz grade. A
# bound written NAME=MAX@PERIOD holds only where sign-off's clk_core period
# is PERIOD ns, and the figure is given at the other grade.
HOLD_CELL_LIMIT       := 1253
LATEST_SINK_LIMIT_PS  := 300
SLVT_LIMIT_PERCENT    := 35
CLOSURE_LIMITS         = --limit hold_cells=$(HOLD_CELL_LIMIT) --limit latest_clk_core_sink_ps=$(LATEST_SINK_LIMIT_PS) \
                         --limit worst_path_hold_cells=0 --limit slvt_cell_percent=$(SLVT_LIMIT_PERCENT) \
                         --limit worst_endpoints_with_hold_cells=0@1.000
CLOSURE_PENDING       ?= signoff/pending

report-closure: $(CLOSURE_FILES)
	python3 scripts/assemble_closure.py --signoff $(ANALYSIS_SIGNOFF) --run "$(ANALYSIS_RUN)" $(CLOSURE_LIMITS) \
	    --pending $(CLOSURE_PENDING) --out $(ANALYSIS_DIR)/closure.rpt $(CLOSURE_FILES) \
	    || { cat $(ANALYSIS_DIR)/closure.rpt 2>/dev/null; exit 1; }
	cat $(ANALYSIS_DIR)/closure.rpt

# Sign-off's setup slack is moved by 5 ps, and the report must fail on it.
# Then every register setup row of sign-off's func table at SS is moved by
# 5 ps, and the report must fail on the worst slack of each class and of
# each level of clock gates. The output rows alone are moved next, and the
# report must fail on the worst slack of each output class while the
# register classes still agree. Last, sign-off's clk_core period is
# lengthened by 100 ps, and the sections must be refused as timed at
# another grade.
TABLE_CASE  := $(ANALYSIS_DIR)/cases/table
OUTPUT_CASE := $(ANALYSIS_DIR)/cases/output
PERIOD_CASE := $(ANALYSIS_DIR)/cases/period

# $(1) case folder, $(2) check column of the rows to move by 5 ps
define moved_rows
	rm -rf $(1) && mkdir -p $(1)/timing/func/SS
	cp $(ANALYSIS_SIGNOFF)/report.json $(1)/report.json
	for corner in TT FF; do ln -sfn $(abspath $(ANALYSIS_SIGNOFF))/timing/func/$$corner $(1)/timing/func/$$corner; done
	awk -F'\t' -v OFS='\t' '$$1 == "slack" && $$3 == "$(2)" { $$5 = sprintf("%.6f", $$5 + 0.005) } 1' \
	    $(ANALYSIS_SIGNOFF)/timing/func/SS/sta.tsv > $(1)/timing/func/SS/sta.tsv
	! python3 scripts/assemble_closure.py --signoff $(1) --run "moved $(2) rows" \
	    $(CLOSURE_LIMITS) --out $(1)/closure.rpt $(CLOSURE_FILES)
endef

test-report-closure: $(CLOSURE_FILES)
	mkdir -p $(ANALYSIS_DIR)/cases/signoff
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	    report["figures"]["setup_slack_func_SS_ns"] += 0.005; json.dump(report, open(sys.argv[2], "w"))' \
	    $(ANALYSIS_SIGNOFF)/report.json $(ANALYSIS_DIR)/cases/signoff/report.json
	ln -sfn $(abspath $(ANALYSIS_SIGNOFF))/timing $(ANALYSIS_DIR)/cases/signoff/timing
	! python3 scripts/assemble_closure.py --signoff $(ANALYSIS_DIR)/cases/signoff --run "moved setup slack" \
	    $(CLOSURE_LIMITS) --out $(ANALYSIS_DIR)/cases/closure.rpt $(CLOSURE_FILES)
	grep "^setup_slack_func_SS .*DIFFERS" $(ANALYSIS_DIR)/cases/closure.rpt
	$(call moved_rows,$(TABLE_CASE),setup)
	grep "^worst_reg_reg_func_SS .*DIFFERS" $(TABLE_CASE)/closure.rpt
	grep "^worst_macro_in_func_SS .*DIFFERS" $(TABLE_CASE)/closure.rpt
	grep "^enable_setup_func_SS .*DIFFERS" $(TABLE_CASE)/closure.rpt
	for level in block unit entry; do grep "^enable_setup_$${level}_func_SS .*DIFFERS" $(TABLE_CASE)/closure.rpt; done
	$(call moved_rows,$(OUTPUT_CASE),output setup)
	grep "^worst_out:[a-z_]*_func_SS .*DIFFERS" $(OUTPUT_CASE)/closure.rpt
	! grep "^worst_out:.*agrees" $(OUTPUT_CASE)/closure.rpt
	grep "^worst_reg_reg_func_SS .*agrees" $(OUTPUT_CASE)/closure.rpt
	mkdir -p $(PERIOD_CASE)
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	    report["figures"]["period_clk_core_ns"] += 0.1; json.dump(report, open(sys.argv[2], "w"))' \
	    $(ANALYSIS_SIGNOFF)/report.json $(PERIOD_CASE)/report.json
	! python3 scripts/assemble_closure.py --signoff $(PERIOD_CASE) --run "another grade" \
	    $(CLOSURE_LIMITS) --out $(PERIOD_CASE)/closure.rpt $(CLOSURE_FILES) 2> $(PERIOD_CASE)/assemble.log
	grep "was timed with clk_core at" $(PERIOD_CASE)/assemble.log

# The hold cells of each stage's database, named stage:database in flow
# order. A layout made from another layout's stages names them all.
ANALYSIS_STAGES ?= clock_tree:$(ANALYSIS_LAYOUT)/4_1_cts.odb global_route:$(ANALYSIS_LAYOUT)/5_1_grt.odb \
                   routed_eco:$(ANALYSIS_LAYOUT)/5_3_eco.odb
STAGE_NAMES      = $(foreach entry,$(ANALYSIS_STAGES),$(firstword $(subst :, ,$(entry))))
STAGE_LISTS      = $(foreach stage,$(STAGE_NAMES),$(ANALYSIS_DIR)/holds_$(stage).txt)
stage_database   = $(patsubst $(1):%,%,$(filter $(1):%,$(ANALYSIS_STAGES)))

$(ANALYSIS_DIR)/holds_%.txt: analysis-inputs
	mkdir -p $(ANALYSIS_DIR)
	HOLD_DATABASE=$(call stage_database,$*) HOLD_LIST=$@ \
	    $(call run_check_tcl,scripts/list_hold_buffers.tcl,$(ANALYSIS_DIR)/holds_$*.log) \
	    || { tail -5 $(ANALYSIS_DIR)/holds_$*.log; exit 1; }

$(ANALYSIS_DIR)/closure_%.txt: $(STAGE_LISTS) scripts/report_closure.tcl analysis-inputs
	$(call closure_session,$(subst _, ,$*),$(call signoff_sdc,$(subst _, ,$*)),$(CLOSURE_ITEMS_$*),$@)

signoff_sdc = $(ANALYSIS_SIGNOFF)/timing/$(word 1,$(1))/$(word 2,$(1))/effective.sdc

# $(1) mode and corner, $(2) constraints, $(3) items, $(4) section, and in a
# test $(5) layout and $(6) parasitics
define closure_session
CLOSURE_DEF=$(or $(5),$(ANALYSIS_DEF)) CLOSURE_SPEF=$(or $(6),$(ANALYSIS_SIGNOFF)/parasitics/$(word 2,$(1)).spef) \
	    CLOSURE_LEFS="$(CLOSURE_LEFS)" \
	    CLOSURE_SDC=$(2) CLOSURE_LIBERTY_DIR=$(ANALYSIS_SIGNOFF)/liberty CLOSURE_LIBS="$(CLOSURE_LIBS_$(word 2,$(1)))" \
	    CLOSURE_MODE=$(word 1,$(1)) CLOSURE_CORNER=$(word 2,$(1)) CLOSURE_ITEMS="$(3)" \
	    CLOSURE_STAGE_HOLDS="$(foreach stage,$(STAGE_NAMES),$(stage) $(ANALYSIS_DIR)/holds_$(stage).txt)" \
	    CLOSURE_REPORT=$(4) \
	    $(call run_check_tcl,scripts/report_closure.tcl,$(basename $(4)).log) \
	    || { grep -h "Error" $(basename $(4)).log | tail -5; exit 1; }
endef

# Sign-off's constraints lose the reference registers of the port budgets,
# which then count from the clock edge at the port, and the report must fail
# on the setup slack of func at SS.
REFERENCE_CASE := $(ANALYSIS_DIR)/cases/reference

test-closure-reference: scripts/report_closure.tcl analysis-inputs
	mkdir -p $(REFERENCE_CASE)
	sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $(call signoff_sdc,func SS) > $(REFERENCE_CASE)/effective.sdc
	! grep -q reference_pin $(REFERENCE_CASE)/effective.sdc
	! cmp -s $(call signoff_sdc,func SS) $(REFERENCE_CASE)/effective.sdc
	$(call closure_session,func SS,$(REFERENCE_CASE)/effective.sdc,setup,$(REFERENCE_CASE)/closure_func_SS.txt)
	! python3 scripts/assemble_closure.py --signoff $(ANALYSIS_SIGNOFF) --run "budgets without reference registers" \
	    --out $(REFERENCE_CASE)/closure.rpt $(REFERENCE_CASE)/closure_func_SS.txt
	grep "^setup_slack_func_SS .*DIFFERS" $(REFERENCE_CASE)/closure.rpt

# The bounds of the hold cells and the latest sink drop to 0, and a cell of
# the worst func path at SS is renamed as a hold cell in a copy of the layout
# and of its parasitics. The report must fail on all three, and on an open
# row whose check meets its bound. The renamed cell must also fail the check
# of the worst endpoints, at either grade, and every other standard cell
# made SLVT in another copy must fail the SLVT share.
CHECKS_CASE := $(ANALYSIS_DIR)/cases/checks
ALL_BOUNDS   = --limit hold_cells=1000000 --limit latest_clk_core_sink_ps=1000 --limit worst_path_hold_cells=1000 \
               --limit slvt_cell_percent=100 --limit worst_endpoints_with_hold_cells=1000

test-closure-checks: $(CLOSURE_FILES) tests/cases/closure_bad/generate.py tests/cases/closure_bad/slvt.py
	mkdir -p $(CHECKS_CASE)
	! python3 scripts/assemble_closure.py --signoff $(ANALYSIS_SIGNOFF) --run "bounds of 0" \
	    --limit hold_cells=0 --limit latest_clk_core_sink_ps=0 --limit worst_path_hold_cells=0 \
	    --limit slvt_cell_percent=100 --limit worst_endpoints_with_hold_cells=1000 \
	    --out $(CHECKS_CASE)/bounds.rpt $(CLOSURE_FILES)
	grep "^FAIL hold_cells " $(CHECKS_CASE)/bounds.rpt
	grep "^FAIL latest_clk_core_sink_ps " $(CHECKS_CASE)/bounds.rpt
	printf 'closure:hold_cells   listed with a bound that it meets\n' > $(CHECKS_CASE)/pending
	! python3 scripts/assemble_closure.py --signoff $(ANALYSIS_SIGNOFF) --run "open row under a met bound" \
	    $(ALL_BOUNDS) --pending $(CHECKS_CASE)/pending --out $(CHECKS_CASE)/pending.rpt $(CLOSURE_FILES)
	grep "^FAIL hold_cells .*remove the row" $(CHECKS_CASE)/pending.rpt
	printf 'closure:hold_slack_func_SS   listed although it agrees with sign-off\n' > $(CHECKS_CASE)/pending_figure
	! python3 scripts/assemble_closure.py --signoff $(ANALYSIS_SIGNOFF) --run "open row on an agreeing figure" \
	    $(ALL_BOUNDS) --pending $(CHECKS_CASE)/pending_figure --out $(CHECKS_CASE)/pending_figure.rpt $(CLOSURE_FILES)
	grep "^hold_slack_func_SS .*agrees  (listed open, but met: remove the row)" $(CHECKS_CASE)/pending_figure.rpt
	python3 tests/cases/closure_bad/generate.py --section $(ANALYSIS_DIR)/closure_func_SS.txt \
	    --def $(ANALYSIS_DEF) --spef $(ANALYSIS_SIGNOFF)/parasitics/SS.spef --sdc $(call signoff_sdc,func SS) \
	    --out $(CHECKS_CASE)
	$(call closure_session,func SS,$(call signoff_sdc,func SS),setup_worst stem worst_endpoints,$\
	    $(CHECKS_CASE)/closure_func_SS.txt,$(CHECKS_CASE)/6_final.def,$(CHECKS_CASE)/SS.spef)
	! python3 scripts/assemble_closure.py --signoff $(ANALYSIS_SIGNOFF) --run "path cell renamed as a hold cell" \
	    --limit worst_path_hold_cells=0 --limit worst_endpoints_with_hold_cells=0 \
	    --out $(CHECKS_CASE)/stem.rpt $(CHECKS_CASE)/closure_func_SS.txt
	grep "^FAIL worst_path_hold_cells " $(CHECKS_CASE)/stem.rpt
	grep "^FAIL worst_endpoints_with_hold_cells " $(CHECKS_CASE)/stem.rpt
	grep "^ *[-0-9.]* *[-0-9.]*  .*: .*hold999999999 " $(CHECKS_CASE)/stem.rpt
	python3 tests/cases/closure_bad/slvt.py --def $(ANALYSIS_DEF) --out $(CHECKS_CASE)/slvt.def
	$(call closure_session,func TT,$(call signoff_sdc,func TT),hold vt,$(CHECKS_CASE)/closure_func_TT.txt,$\
	    $(CHECKS_CASE)/slvt.def)
	! python3 scripts/assemble_closure.py --signoff $(ANALYSIS_SIGNOFF) --run "every other cell made SLVT" \
	    --limit slvt_cell_percent=$(SLVT_LIMIT_PERCENT) --out $(CHECKS_CASE)/slvt.rpt $(CHECKS_CASE)/closure_func_TT.txt
	grep "^FAIL slvt_cell_percent " $(CHECKS_CASE)/slvt.rpt

# ============================================================================
# Power by part
# ============================================================================
# Sign-off's own power of each cell, and the full-load activity that the
# power check writes on the same layout, at the grade of the sign-off run.
# The power check runs first where its activity is missing.
BREAKDOWN_SAIF ?= $(if $(ANALYSIS_GRADE),$(POWER_1000_DIR),$(POWER_DIR))/full_load.pins.saif

$(POWER_DIR)/full_load.pins.saif: $(POWER_DIR)/runs.txt scripts/check_power.tcl
	$(MAKE) --no-print-directory check-power

$(POWER_1000_DIR)/full_load.pins.saif: $(POWER_1000_DIR)/runs.txt scripts/check_power.tcl
	$(MAKE) --no-print-directory check-power-1000

report-power: $(BREAKDOWN_SAIF) scripts/power_breakdown.tcl analysis-inputs
	mkdir -p $(ANALYSIS_DIR)
	BREAKDOWN_NETLIST=$(ANALYSIS_LAYOUT)/6_final.v BREAKDOWN_SPEF=$(ANALYSIS_LAYOUT)/6_final.spef \
	    BREAKDOWN_SAIF=$(BREAKDOWN_SAIF) BREAKDOWN_SIGNOFF=$(ANALYSIS_SIGNOFF) \
	    BREAKDOWN_REPORT=$(ANALYSIS_DIR)/power$(ANALYSIS_GRADE).rpt BREAKDOWN_RUN="$(ANALYSIS_RUN)" \
	    $(call run_check_tcl,scripts/power_breakdown.tcl,$(ANALYSIS_DIR)/power$(ANALYSIS_GRADE).log) \
	    || { grep -h "Error" $(ANALYSIS_DIR)/power$(ANALYSIS_GRADE).log | tail -5; exit 1; }
	cat $(ANALYSIS_DIR)/power$(ANALYSIS_GRADE).rpt

# Sign-off's power figure is raised by 0.1 mW in a copy of its report, and
# the parts of its table must then fail to add up to the cell power. Its
# leakage figure is then raised by 0.01 mW in another copy, and the leakage
# of the table must fail to add up to it.
POWER_CASE := $(ANALYSIS_DIR)/cases/power

# $(1) case folder, $(2) figure, $(3) amount in mW
define power_case
	mkdir -p $(1)/signoff
	ln -sfn $(abspath $(ANALYSIS_SIGNOFF))/power $(1)/signoff/power
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	    report["figures"]["$(2)"] += $(3); json.dump(report, open(sys.argv[2], "w"))' \
	    $(ANALYSIS_SIGNOFF)/report.json $(1)/signoff/report.json
	! BREAKDOWN_NETLIST=$(ANALYSIS_LAYOUT)/6_final.v BREAKDOWN_SPEF=$(ANALYSIS_LAYOUT)/6_final.spef \
	    BREAKDOWN_SAIF=$(BREAKDOWN_SAIF) BREAKDOWN_SIGNOFF=$(1)/signoff BREAKDOWN_REPORT=$(1)/power.rpt \
	    BREAKDOWN_RUN="raised $(2)" $(call run_check_tcl,scripts/power_breakdown.tcl,$(1)/power.log)
endef

test-report-power: $(BREAKDOWN_SAIF) scripts/power_breakdown.tcl analysis-inputs
	$(call power_case,$(POWER_CASE),power_mw,0.1)
	grep "the parts add up to .*, sign-off's cell power is" $(POWER_CASE)/power.log
	$(call power_case,$(POWER_CASE)/leakage,leakage_power_mw,0.01)
	grep "the leakage of the table adds up to .*, sign-off's leakage is" $(POWER_CASE)/leakage/power.log

# ============================================================================
# IR drop
# ============================================================================
IR_ARGS = --def $(ANALYSIS_DEF) --lef $(LEF_FILES) --config $(SIGNOFF_CFG) --limits signoff/rayne_tbu.limits.toml

# A sign-off run of the 1.0 GHz configuration also gives the drop with the
# macros' active power scaled to that clock, which sign-off leaves at the
# specification's. IR_GRADE_MHZ=1000 asks the same of a run at 850 MHz,
# whose every current then scales with the clock.
IR_GRADE_MHZ ?= $(if $(ANALYSIS_GRADE),1000)

report-ir:
	mkdir -p $(ANALYSIS_DIR)
	python3 scripts/report_ir.py --signoff $(ANALYSIS_SIGNOFF) $(IR_ARGS) $(if $(IR_GRADE_MHZ),--grade-mhz $(IR_GRADE_MHZ)) \
	    --out $(ANALYSIS_DIR)/ir$(if $(IR_GRADE_MHZ),_$(IR_GRADE_MHZ)).rpt

# The generated results put VDD at 3.6%, and the report must fail on them.
test-report-ir:
	mkdir -p $(ANALYSIS_DIR)/cases
	python3 tests/cases/ir_bad/generate.py $(ANALYSIS_DIR)/cases/ir_bad
	! python3 scripts/report_ir.py --signoff $(ANALYSIS_DIR)/cases/ir_bad $(IR_ARGS) \
	    --out $(ANALYSIS_DIR)/cases/ir_bad.rpt > /dev/null
	grep "^FAIL VDD 3.57%" $(ANALYSIS_DIR)/cases/ir_bad.rpt

# The generated 1.0 GHz run passes sign-off's limit with VDD at 2.35%, and
# the report must fail on its bound at 1.25 times the grade's full load.
test-report-ir-grade:
	mkdir -p $(ANALYSIS_DIR)/cases
	python3 tests/cases/ir_bad/generate.py --grade $(ANALYSIS_DIR)/cases/ir_grade
	! python3 scripts/report_ir.py --signoff $(ANALYSIS_DIR)/cases/ir_grade $(IR_ARGS) --grade-mhz 1000 \
	    --out $(ANALYSIS_DIR)/cases/ir_grade.rpt > /dev/null
	grep "^PASS VDD 2.35% at full load" $(ANALYSIS_DIR)/cases/ir_grade.rpt
	grep "^FAIL VDD 3.40% at 1.25x the 1000 MHz grade" $(ANALYSIS_DIR)/cases/ir_grade.rpt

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

# ============================================================================
# Setup endpoints by class
# ============================================================================
# The setup endpoints at SS under a slack threshold (ps), counted by class of
# their worst path (ports by interface, RAM stages, macro inputs, clock-gate
# enables, register to register), on one stage's database. The placed
# stages are timed on estimated wires with ideal clocks, the later ones with
# the tree propagated.
CLASSIFY_STAGE     ?= 3_3_place
CLASSIFY_THRESHOLD ?= 0
CLASSIFY_REPORT    ?= $(REPORTS_DIR)/$(CLASSIFY_STAGE).classes.rpt

classify: $(RESULTS_DIR)/$(CLASSIFY_STAGE).odb scripts/classify_endpoints.tcl
	CLASSIFY_DATABASE=$< CLASSIFY_REPORT=$(CLASSIFY_REPORT) CLASSIFY_THRESHOLD=$(CLASSIFY_THRESHOLD) \
	CLASSIFY_PROPAGATED=$(if $(filter 2_% 3_%,$(CLASSIFY_STAGE)),0,1) \
	CLASSIFY_WIRES=$(if $(filter 5_1_%,$(CLASSIFY_STAGE)),global,placement) \
	    $(call run_check_tcl,scripts/classify_endpoints.tcl,$(LOGS_DIR)/classify_$(CLASSIFY_STAGE).log) \
	    || { tail -20 $(LOGS_DIR)/classify_$(CLASSIFY_STAGE).log; exit 1; }
	sed -n '1,/^$$/p' $(CLASSIFY_REPORT)
