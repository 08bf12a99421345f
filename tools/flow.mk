# ============================================================================
# flow.mk  Tool commands for synthesis, layout and equivalence
# ============================================================================

SYNTH_SCRIPT   := tools/synth.tcl
COUNT_SCRIPT   := tools/synth.tcl scripts/count_cells.py
EQUIV_FILES    := tools/equivalence.tcl
LAYOUT_THREADS := 4

# Cells that synthesis leaves to later steps: the scan flops come from the
# swap after the floorplan, and DFFHQx4 and DFFLQx4 have no scan twin. The
# pattern list of the platform bars the weakest and smallest cells.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF*

# ============================================================================
# Synthesis
# ============================================================================
# Synthesis reads a copy of the RTL taken as it starts, and the equivalence
# reference is written from the same copy, so that an edit of the RTL during
# a run cannot set the two apart.
SOURCE_DIR     = $(SYNTH_DIR)/source
SOURCE_FILES   = $(addprefix $(SOURCE_DIR)/,$(RTL_FILES))

define run_synthesis
	@rm -rf $(SOURCE_DIR) && mkdir -p $(SOURCE_DIR)
	@cp --parents $(RTL_FILES) $(SOURCE_DIR)
	@SYNTH_LIBS="$(SYNTH_LIB_FILES)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(LAYOUT_THREADS) \
	SYNTH_SDC=$(FUNC_SDC) SYNTH_BY_UNIT=0 RTL_FILES="$(SOURCE_FILES)" \
	    gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl \
	    > $(LOGS_DIR)/synth.log 2>&1 || { tail -20 $(LOGS_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(LOGS_DIR)/synth.log
endef

define run_count
	@SYNTH_LIBS="$(SYNTH_LIB_FILES)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(LAYOUT_THREADS) \
	SYNTH_SDC=$(FUNC_SDC) SYNTH_BY_UNIT=1 SYNTH_DIR=$(COUNT_DIR) SYNTH_NETLIST=$(COUNT_DIR)/$(DESIGN_TOP).v \
	    gatesyn tools/synth.tcl > $(LOGS_DIR)/count.log 2>&1 || { tail -20 $(LOGS_DIR)/count.log; exit 1; }
	@python3 scripts/count_cells.py --top $(DESIGN_TOP) --netlist $(COUNT_DIR)/$(DESIGN_TOP).v \
	    --flat $(SYNTH_DIR)/cell_usage.rpt --package $(firstword $(RTL_FILES)) > $@
	cat $@
endef

# ============================================================================
# Layout
# ============================================================================
# The stages call laypnr's own commands only through the procedures of
# this file, which setup.tcl and the clock check source.
export LAYOUT_STEPS := tools/layout_steps.tcl
FLOW_COMMON    += $(LAYOUT_STEPS)

# Every stage is one session that reads the database of the stage before
# and writes its own, so a change reruns only the stages after it.
# A second argument names the log where one script runs more than once.
define run_layout
	@echo "layout stage $(or $(2),$(1))"
	@laypnr -threads $(LAYOUT_THREADS) -exit flow/$(1).tcl > $(LOGS_DIR)/$(or $(2),$(1)).log 2>&1 \
	    || { tail -20 $(LOGS_DIR)/$(or $(2),$(1)).log; exit 1; }
endef

# The clock check takes the stage and, in a test, tighter bounds in ps.
define run_check_clock
	CLOCK_STAGE=$(1) CLOCK_INSERTION_PS=$(2) CLOCK_SKEW_PS=$(3) \
	    laypnr -threads $(LAYOUT_THREADS) -exit scripts/check_clock.tcl
endef

# ============================================================================
# Equivalence
# ============================================================================
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder with its inputs one level below.
define run_equivalence
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@laypnr -threads $(LAYOUT_THREADS) -exit tools/equivalence.tcl > $(LOGS_DIR)/equivalence_netlist.log 2>&1 \
	    || { tail -20 $(LOGS_DIR)/equivalence_netlist.log; exit 1; }
	@gatesyn ref --top $(DESIGN_TOP) $(foreach lib,$(LIB_FILES),--lib $(lib)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/reference.findings -o $(EQUIV_DIR)/in/reference.v $(SOURCE_FILES) \
	    > $(LOGS_DIR)/equivalence_reference.log 2>&1 || { tail -20 $(LOGS_DIR)/equivalence_reference.log; exit 1; }
	@cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	@python3 -c 'import sys; print("\n".join(sys.argv[1:]))' \
	    "input_paths:" \
	    "  - ['in/reference.v', 'in/reference.v.boxes']" \
	    "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	    "verilog_design1_top: '$(DESIGN_TOP)'" \
	    "verilog_design2_top: '$(DESIGN_TOP)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(LIB_FILES),'$(lib)'))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk_core', 'clk_fabric']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "threads: $(LAYOUT_THREADS)" \
	    "budget_wall_s: 900" \
	    "report_json: report.json" \
	    "log_file: eqcheck.log" > $(EQUIV_DIR)/job.yaml
	@cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml > run.log 2>&1; \
	    status=$$?; tail -5 run.log; test $$status -eq 0
	touch $@
endef

comma := ,
space := $(empty) $(empty)

# ============================================================================
# Installed tools
# ============================================================================
# $(1) names the open tools that the flow needs besides these.
TOOL_COMMANDS  := gatesyn laypnr eqcheck poppy

define run_check_tools
	@for command in $(TOOL_COMMANDS) $(1); do \
	    command -v $$command > /dev/null 2>&1 || { echo "required command $$command is not installed"; exit 1; }; \
	done
	@echo "installed: $(TOOL_COMMANDS) $(1)"
endef

# ============================================================================
# Model writer case
# ============================================================================
# One full adder between ports and registers, timed on the netlist and on
# the layout tool's timing model of it. The model leaves out the adder's
# arc from CON to SN, which the timer follows on the netlist.
MODEL_CASE_DIR := $(FLOW_DIR)/model_writer_case

.PHONY: model-writer-case

model-writer-case:
	mkdir -p $(MODEL_CASE_DIR)
	CASE_DIR=$(MODEL_CASE_DIR) laypnr -exit tools/cases/model_writer/write_model.tcl > $(MODEL_CASE_DIR)/model.log 2>&1 \
	    || { tail -20 $(MODEL_CASE_DIR)/model.log; exit 1; }
	for source in netlist model; do \
	    CASE_DIR=$(MODEL_CASE_DIR) CASE_SOURCE=$$source sta -no_splash -exit tools/cases/model_writer/time_case.tcl \
	        > $(MODEL_CASE_DIR)/$$source.log 2>&1 || { tail -20 $(MODEL_CASE_DIR)/$$source.log; exit 1; }; \
	done
	grep -h "setup" $(MODEL_CASE_DIR)/netlist.log $(MODEL_CASE_DIR)/model.log | grep -v "library setup"
