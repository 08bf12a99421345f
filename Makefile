# ============================================================================
# Makefile  Synthesis, layout and check targets of rayne_tbu
# ============================================================================

DESIGN_TOP    := rayne_tbu
SIGNOFF_CFG   := signoff/rayne_tbu.toml

# ============================================================================
# Folders
# ============================================================================
FLOW_DIR      := build/flow
SYNTH_DIR     := $(FLOW_DIR)/synth
COUNT_DIR     := $(FLOW_DIR)/count
RESULTS_DIR   := $(FLOW_DIR)/layout
REPORTS_DIR   := $(FLOW_DIR)/reports
LOGS_DIR      := $(FLOW_DIR)/logs
EQUIV_DIR     := $(FLOW_DIR)/equivalence
CASES_DIR     := $(FLOW_DIR)/cases

# ============================================================================
# Platform
# ============================================================================
PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
LIB_DIR       := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR       := $(PLATFORM_DIR)/lef

# Threshold flavours in use; SLVT is added only where a path needs it.
VT_FLAVOURS   := LVT RVT
VT_TAG_LVT    := L
VT_TAG_RVT    := R
VT_TAG_SLVT   := SL

slow_libs      = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib

fast_libs      = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_FF_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_FF_nldm_220122.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_OA_$(1)_FF_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_FF_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_FF_nldm_220123.lib

typical_libs   = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_TT_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_TT_nldm_220122.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_OA_$(1)_TT_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_TT_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_TT_nldm_220123.lib

MACROS        := fakeram_256x128 fakeram7_64x256
CELL_LIBS     := $(foreach vt,$(VT_FLAVOURS),$(call slow_libs,$(vt)))
MACRO_LIBS    := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
LIB_FILES     := $(CELL_LIBS) $(MACRO_LIBS)
FAST_LIBS     := $(foreach vt,$(VT_FLAVOURS),$(call fast_libs,$(vt))) $(MACRO_LIBS)
TYPICAL_LIBS  := $(foreach vt,$(VT_FLAVOURS),$(call typical_libs,$(vt))) $(MACRO_LIBS)
LEF_FILES     := $(LEF_DIR)/asap7_tech_1x_201209.lef \
                 $(foreach vt,$(VT_FLAVOURS),$(LEF_DIR)/asap7sc7p5t_28_$(VT_TAG_$(vt))_1x_220121a.lef) \
                 $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)

# ============================================================================
# Design
# ============================================================================
RTL_FILES     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC      := constraints/rayne_tbu_func.sdc
SHIFT_SDC     := constraints/rayne_tbu_shift.sdc
SDC_FILES     := $(FUNC_SDC) $(SHIFT_SDC) constraints/rayne_tbu_interfaces.sdc
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
PLACED_DEF    := $(RESULTS_DIR)/3_3_place.def

# Stage that the timing report and the layout check read
export STAGE  := 3_3_place

export DESIGN_TOP PLATFORM_DIR RESULTS_DIR REPORTS_DIR SYNTH_DIR SYNTH_NETLIST EQUIV_DIR
export LIB_FILES LEF_FILES RTL_FILES
export FLOW_SDC := $(FUNC_SDC)

FLOW_COMMON   := flow/settings.tcl flow/setup.tcl $(SDC_FILES)

include tools/flow.mk
-include tools/sim.mk

.PHONY: all synth count floorplan place timing check-layout check-floorplan \
        test-floorplan-check equivalence early ci-flow model \
        cts check-clock test-clock-check route finish views signoff clean-flow

all: place

# ============================================================================
# Synthesis
# ============================================================================
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) | $(LOGS_DIR)
	$(run_synthesis)

count: $(COUNT_DIR)/units.rpt

$(COUNT_DIR)/units.rpt: $(RTL_FILES) $(SDC_FILES) $(COUNT_SCRIPT) | $(LOGS_DIR)
	$(run_count)

# ============================================================================
# Floorplan, power grid and scan swap
# ============================================================================
floorplan: $(RESULTS_DIR)/2_3_scan.odb

$(RESULTS_DIR)/2_1_floorplan.odb: $(SYNTH_NETLIST) flow/floorplan.tcl $(FLOW_COMMON) | $(LOGS_DIR)
	$(call run_layout,floorplan)

$(RESULTS_DIR)/2_2_power.odb: $(RESULTS_DIR)/2_1_floorplan.odb flow/power_grid.tcl $(FLOW_COMMON)
	$(call run_layout,power_grid)

$(RESULTS_DIR)/2_3_scan.odb: $(RESULTS_DIR)/2_2_power.odb flow/scan_swap.tcl $(FLOW_COMMON)
	$(call run_layout,scan_swap)

# ============================================================================
# Placement and scan stitch
# ============================================================================
place: $(RESULTS_DIR)/3_3_place.odb timing

$(RESULTS_DIR)/3_1_global.odb: $(RESULTS_DIR)/2_3_scan.odb flow/place.tcl $(FLOW_COMMON)
	$(call run_layout,place)

$(RESULTS_DIR)/3_2_stitch.odb: $(RESULTS_DIR)/3_1_global.odb flow/scan_stitch.tcl $(FLOW_COMMON)
	$(call run_layout,scan_stitch)

$(RESULTS_DIR)/3_3_place.odb: $(RESULTS_DIR)/3_2_stitch.odb flow/legalize.tcl $(FLOW_COMMON)
	$(call run_layout,legalize)

$(PLACED_DEF): $(RESULTS_DIR)/3_3_place.odb

timing: $(REPORTS_DIR)/3_3_place.slack.rpt

$(REPORTS_DIR)/3_3_place.slack.rpt: $(RESULTS_DIR)/3_3_place.odb flow/report_timing.tcl
	$(call run_layout,report_timing)
	cat $@

# ============================================================================
# Checks
# ============================================================================
check-layout: $(RESULTS_DIR)/3_3_place.odb
	$(call run_layout,check_layout)
	tail -1 $(LOGS_DIR)/check_layout.log

check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --lef $(LEF_FILES)

# The generated case breaks every rule of the check, which must fail on it.
test-floorplan-check: | $(LOGS_DIR)
	mkdir -p $(CASES_DIR)
	python3 tests/cases/floorplan_bad/generate.py $(CASES_DIR)/floorplan_bad.def
	! python3 scripts/check_floorplan.py --def $(CASES_DIR)/floorplan_bad.def --lef $(LEF_FILES) \
	    > $(LOGS_DIR)/floorplan_bad.log 2>&1
	python3 tests/cases/floorplan_bad/generate.py --expect $(LOGS_DIR)/floorplan_bad.log

equivalence: $(EQUIV_DIR)/passed

$(EQUIV_DIR)/passed: $(RESULTS_DIR)/3_3_place.odb $(SYNTH_NETLIST) $(EQUIV_FILES) | $(LOGS_DIR)
	$(run_equivalence)

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CFG) --early $(PLACED_DEF) > $(LOGS_DIR)/early.log 2>&1; \
	    status=$$?; tail -5 $(LOGS_DIR)/early.log; exit $$status

# One make run takes every target from the same netlist, in this order.
ci-flow: timing check-layout check-floorplan test-floorplan-check equivalence early

# ============================================================================
# Clock tree
# ============================================================================
# From the clock tree on, every stage repairs hold at the fast corner too.
CTS_ODB       := $(RESULTS_DIR)/4_1_cts.odb

cts: $(CTS_ODB) check-clock

$(CTS_ODB): export FAST_LIB_FILES := $(FAST_LIBS)
$(CTS_ODB): $(RESULTS_DIR)/3_3_place.odb flow/clock_tree.tcl $(FLOW_COMMON)
	$(call run_layout,clock_tree)

check-clock: $(CTS_ODB)
	$(call run_check_clock,4_1_cts)

# The check must fail on the same tree held to a skew bound of 1 ps.
test-clock-check: $(CTS_ODB)
	mkdir -p $(CASES_DIR)
	! CLOCK_REPORT=$(CASES_DIR)/clock_bad.rpt $(call run_check_clock,4_1_cts,350,1) \
	    > $(LOGS_DIR)/clock_bad.log 2>&1
	grep "^FAIL clk_core *skew" $(CASES_DIR)/clock_bad.rpt

# ============================================================================
# Later stages
# ============================================================================
route finish views signoff:
	@echo "$@: this stage is not in the flow yet" >&2; exit 1

# ============================================================================
# Models and housekeeping
# ============================================================================
model:
	$(MAKE) -C model/murphi

$(LOGS_DIR):
	mkdir -p $(SYNTH_DIR) $(COUNT_DIR) $(RESULTS_DIR) $(REPORTS_DIR) $(LOGS_DIR) $(EQUIV_DIR)

clean-flow:
	rm -rf $(FLOW_DIR)
