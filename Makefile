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
# Flow scripts, and the Python that holds the layout viewer's module, where
# the environment does not name them. A run from an empty environment also
# gets a home folder of its own.
FLOW_HOME     ?= /opt/orfs/flow
PYTHON_EXE    ?= /opt/eda/bin/python3
ifeq ($(HOME),)
HOME          := $(shell mktemp -d)
endif
# Without PATH the sign-off command's checks find only /bin and /usr/bin,
# and the installed tools stand in /usr/local/bin.
ifeq ($(PATH),)
PATH          := /usr/local/sbin:/usr/local/bin:/usr/sbin:/usr/bin:/sbin:/bin
endif
export FLOW_HOME PYTHON_EXE HOME PATH

PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
LIB_DIR       := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR       := $(PLATFORM_DIR)/lef

# Threshold flavours in use. Synthesis maps to LVT and RVT; the layout adds
# SLVT for the clock tree and for repair where a path needs it.
VT_FLAVOURS   := LVT RVT SLVT
SYNTH_VT_FLAVOURS := LVT RVT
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
SYNTH_LIB_FILES := $(foreach vt,$(SYNTH_VT_FLAVOURS),$(call slow_libs,$(vt))) $(MACRO_LIBS)
FAST_LIBS     := $(foreach vt,$(VT_FLAVOURS),$(call fast_libs,$(vt))) $(MACRO_LIBS)
TYPICAL_LIBS  := $(foreach vt,$(VT_FLAVOURS),$(call typical_libs,$(vt))) $(MACRO_LIBS)
LEF_FILES     := $(LEF_DIR)/asap7_tech_1x_201209.lef \
                 $(foreach vt,$(VT_FLAVOURS),$(LEF_DIR)/asap7sc7p5t_28_$(VT_TAG_$(vt))_1x_220121a.lef) \
                 $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)

# ============================================================================
# Design
# ============================================================================
DESIGN_JSON   ?= design.json
RTL_FILES     := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
FUNC_SDC      := constraints/rayne_tbu_func.sdc
SHIFT_SDC     := constraints/rayne_tbu_shift.sdc
CAPTURE_SDC   := constraints/rayne_tbu_capture.sdc
SDC_FILES     := $(FUNC_SDC) $(SHIFT_SDC) constraints/rayne_tbu_interfaces.sdc constraints/rayne_tbu_period.sdc
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
PLACED_DEF    := $(RESULTS_DIR)/3_3_place.def
FLOORPLAN_DEF ?= $(PLACED_DEF)
LAYOUT_PICTURE ?= doc/layout.png

# Speed grade that the layout is built against: clk_core's period in ps
# (constraints/rayne_tbu_period.sdc). Release 1.3 builds one layout for the
# 1.0 GHz grade and signs it off at that grade and at the specification's
# 850 MHz (1176). Synthesis keeps the specification's period, so the netlist
# stays release 1.2's and the grade's speed comes from the layout.
CLK_CORE_PERIOD ?= 1000
SYNTH_CLK_CORE_PERIOD ?= 1176
export CLK_CORE_PERIOD

# The two grades that sign off the layout: clk_core's period in ps, the
# sign-off configuration and the prefix of the grade's SDC views.
GRADES            := 850 1000
GRADE_PERIOD_850  := 1176
GRADE_PERIOD_1000 := 1000
GRADE_CFG_850     := signoff/rayne_tbu.toml
GRADE_CFG_1000    := signoff/rayne_tbu_1000.toml
GRADE_NAME_850    := rayne_tbu
GRADE_NAME_1000   := rayne_tbu_1000

# Stage that the timing report and the layout check read
export STAGE  := 3_3_place

export DESIGN_TOP PLATFORM_DIR RESULTS_DIR REPORTS_DIR SYNTH_DIR SYNTH_NETLIST EQUIV_DIR
export LIB_FILES SYNTH_LIB_FILES LEF_FILES RTL_FILES
export FLOW_SDC := $(FUNC_SDC)
export CAPTURE_SDC

FLOW_COMMON   := flow/settings.tcl flow/setup.tcl $(SDC_FILES) $(CAPTURE_SDC)

include tools/flow.mk
-include tools/sim.mk

.PHONY: all check-tools synth count design-grade check-design-grade test-design-grade-check floorplan pin-positions place timing check-layout check-floorplan signoff-layout \
        test-floorplan-check equivalence early ci-flow model \
        cts check-clock test-clock-check route finish equivalence-routed views update-views \
        check-views test-views-check check-sdc-views test-sdc-views-check check-clock-routed signoff clean-flow

all: place

# Open tools that the flow needs besides those of tools/
OPEN_COMMANDS := signoff verilator openroad klayout

check-tools:
	$(call run_check_tools,$(OPEN_COMMANDS))

# ============================================================================
# Synthesis
# ============================================================================
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): export CLK_CORE_PERIOD = $(SYNTH_CLK_CORE_PERIOD)
$(SYNTH_NETLIST): $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) | $(LOGS_DIR)
	$(run_synthesis)

count: $(COUNT_DIR)/units.rpt

$(COUNT_DIR)/units.rpt: export CLK_CORE_PERIOD = $(SYNTH_CLK_CORE_PERIOD)
$(COUNT_DIR)/units.rpt: $(RTL_FILES) $(SDC_FILES) $(COUNT_SCRIPT) | $(LOGS_DIR)
	$(run_count)

# ============================================================================
# Floorplan, power grid and scan swap
# ============================================================================
floorplan: $(RESULTS_DIR)/2_3_scan.odb

# The pins stay where release 1.1's LEF view (e195d91, equal to release 1.0's)
# has them. This target writes them again from that commit's view.
PIN_RELEASE ?= e195d91
pin-positions:
	git show $(PIN_RELEASE):views/rayne_tbu.lef | \
	    python3 scripts/pin_positions.py - --source "views/rayne_tbu.lef of release 1.1 ($(PIN_RELEASE))" \
	    > flow/pin_positions.tcl

$(RESULTS_DIR)/2_1_floorplan.odb: $(SYNTH_NETLIST) flow/floorplan.tcl flow/pin_positions.tcl $(FLOW_COMMON) | $(LOGS_DIR)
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

check-floorplan: $(FLOORPLAN_DEF)
	python3 scripts/check_floorplan.py --def $(FLOORPLAN_DEF) --lef $(LEF_FILES)

# The generated case breaks every rule of the check, which must fail on it.
test-floorplan-check: | $(LOGS_DIR)
	mkdir -p $(CASES_DIR)
	python3 tests/cases/floorplan_bad/generate.py $(CASES_DIR)/floorplan_bad.def
	! python3 scripts/check_floorplan.py --def $(CASES_DIR)/floorplan_bad.def --lef $(LEF_FILES) \
	    > $(LOGS_DIR)/floorplan_bad.log 2>&1
	python3 tests/cases/floorplan_bad/generate.py --expect $(LOGS_DIR)/floorplan_bad.log

equivalence: $(EQUIV_DIR)/passed

$(EQUIV_DIR)/passed: export EQUIV_STAGE := 3_3_place
$(EQUIV_DIR)/passed: $(RESULTS_DIR)/3_3_place.odb $(SYNTH_NETLIST) $(EQUIV_FILES) | $(LOGS_DIR)
	$(run_equivalence)

# The layout is built against the 1.0 GHz grade, so its early run takes
# that grade's configuration.
early: $(PLACED_DEF)
	signoff run $(GRADE_CFG_1000) --early $(PLACED_DEF) > $(LOGS_DIR)/early.log 2>&1; \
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
# Routing
# ============================================================================
GRT_ODB       := $(RESULTS_DIR)/5_1_grt.odb
ROUTE_ODB     := $(RESULTS_DIR)/5_2_route.odb

ECO_ODB       := $(RESULTS_DIR)/5_3_eco.odb

route: $(ECO_ODB)

$(GRT_ODB): export FAST_LIB_FILES := $(FAST_LIBS)
$(GRT_ODB): $(CTS_ODB) flow/global_route.tcl $(FLOW_COMMON)
	$(call run_layout,global_route)

$(ROUTE_ODB): export FAST_LIB_FILES := $(FAST_LIBS)
$(ROUTE_ODB): $(GRT_ODB) flow/route.tcl $(FLOW_COMMON)
	$(call run_layout,route)

# The last violations are repaired on the routed database.
$(ECO_ODB): export FAST_LIB_FILES := $(FAST_LIBS)
$(ECO_ODB): $(ROUTE_ODB) flow/eco.tcl $(FLOW_COMMON)
	$(call run_layout,eco)

# ============================================================================
# Final layout, GDS and picture
# ============================================================================
FINAL_ODB     := $(RESULTS_DIR)/6_final.odb
FINAL_DEF     := $(RESULTS_DIR)/6_final.def
FINAL_GDS     := $(RESULTS_DIR)/6_final.gds
CELL_GDS      := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(VT_TAG_$(vt))_220121a.gds)
LAYOUT_TECH   := $(RESULTS_DIR)/klayout.lyt

finish: $(FINAL_GDS) $(LAYOUT_PICTURE)

$(FINAL_ODB): export FAST_LIB_FILES := $(FAST_LIBS)
$(FINAL_ODB): $(ECO_ODB) flow/finish.tcl $(FLOW_COMMON)
	$(call run_layout,finish)
	cat $(REPORTS_DIR)/6_final.slack.rpt

$(FINAL_DEF) $(RESULTS_DIR)/6_final.v $(RESULTS_DIR)/6_final.spef: $(FINAL_ODB)

# The technology file names the LEF files relative to the DEF's folder, or
# the merged GDS would lose its vias.
$(LAYOUT_TECH): $(PLATFORM_DIR)/KLayout/asap7.lyt | $(LOGS_DIR)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(LEF_FILES) --reference-dir $(RESULTS_DIR)

# The macros have no layout and stay empty cells in the GDS.
$(FINAL_GDS): $(FINAL_DEF) $(LAYOUT_TECH)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN_TOP) -rd in_def=$(FINAL_DEF) \
	    -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	    -rd tech_file=$(LAYOUT_TECH) -r $(FLOW_HOME)/util/def2stream.py > $(LOGS_DIR)/gds.log 2>&1 \
	    || { tail -20 $(LOGS_DIR)/gds.log; exit 1; }
	grep -h "ERROR\|All LEF cells\|orphan" $(LOGS_DIR)/gds.log || true

# The picture is drawn by the GUI, offscreen, which exits with status 0
# even after an error and which a hung session would keep open. The run is
# therefore timed out and judged by the new picture.
$(LAYOUT_PICTURE): $(FINAL_DEF) flow/picture.tcl
	rm -f $@
	QT_QPA_PLATFORM=offscreen PICTURE=$(abspath $@) timeout 600 openroad -no_splash -gui flow/picture.tcl \
	    > $(LOGS_DIR)/picture.log 2>&1; test -s $@ || { tail -20 $(LOGS_DIR)/picture.log; exit 1; }
	tail -1 $(LOGS_DIR)/picture.log

# ============================================================================
# Routed equivalence
# ============================================================================
# The routed netlist is proved against the RTL as the placed one is, with
# scan held off.
ROUTED_EQUIV  := $(FLOW_DIR)/equivalence_routed

equivalence-routed: $(ROUTED_EQUIV)/passed

$(ROUTED_EQUIV)/passed: export EQUIV_STAGE := 6_final
$(ROUTED_EQUIV)/passed: export EQUIV_DIR := $(ROUTED_EQUIV)
$(ROUTED_EQUIV)/passed: $(FINAL_ODB) $(SYNTH_NETLIST) $(EQUIV_FILES) | $(LOGS_DIR)
	$(run_equivalence)

# ============================================================================
# Hand-off views
# ============================================================================
VIEWS_DIR     := $(FLOW_DIR)/views
VIEW_CORNERS  := SS TT FF
SHIFT_CORNERS := SS FF
VIEW_MODES    := func shift capture
VIEW_FILES    := $(addprefix $(VIEWS_DIR)/$(DESIGN_TOP),.gds .lef .v .spef) \
                 $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).lib) \
                 $(foreach corner,$(SHIFT_CORNERS),$(VIEWS_DIR)/$(DESIGN_TOP)_shift_$(corner).lib) \
                 $(foreach grade,$(GRADES),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
                     $(VIEWS_DIR)/$(GRADE_NAME_$(grade))_$(mode)_$(corner).sdc)))
MODEL_SDC_DIR := $(FLOW_DIR)/model_sdc
MODEL_SDC     := $(MODEL_SDC_DIR)/rayne_tbu_func.sdc
MODEL_SHIFT_SDC := $(MODEL_SDC_DIR)/rayne_tbu_shift.sdc

export VIEWS_DIR

views: $(VIEW_FILES)

$(VIEWS_DIR)/$(DESIGN_TOP).gds: $(FINAL_GDS)
	mkdir -p $(VIEWS_DIR) && cp $< $@

$(VIEWS_DIR)/$(DESIGN_TOP).v: $(RESULTS_DIR)/6_final.v
	mkdir -p $(VIEWS_DIR) && cp $< $@

$(VIEWS_DIR)/$(DESIGN_TOP).spef: $(RESULTS_DIR)/6_final.spef
	mkdir -p $(VIEWS_DIR) && cp $< $@

$(VIEWS_DIR)/$(DESIGN_TOP).lef: $(FINAL_ODB) flow/abstract.tcl $(LAYOUT_STEPS)
	mkdir -p $(VIEWS_DIR)
	$(call run_layout,abstract)

# The models are timed without the input driver of the constraints, since
# the top supplies its own.
$(MODEL_SDC_DIR)/rayne_tbu_interfaces.sdc: constraints/rayne_tbu_interfaces.sdc
	mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

$(MODEL_SDC) $(MODEL_SHIFT_SDC): $(MODEL_SDC_DIR)/rayne_tbu_%.sdc: constraints/rayne_tbu_%.sdc \
                                   $(MODEL_SDC_DIR)/rayne_tbu_interfaces.sdc
	sed 's|constraints/rayne_tbu_interfaces.sdc|$(@D)/rayne_tbu_interfaces.sdc|' $< > $@

VIEW_LIBS_SS  := $(LIB_FILES)
VIEW_LIBS_TT  := $(TYPICAL_LIBS)
VIEW_LIBS_FF  := $(FAST_LIBS)

# One session for each model, with that corner's libraries alone
$(VIEWS_DIR)/$(DESIGN_TOP)_%.lib: export VIEW_MODE = func
$(VIEWS_DIR)/$(DESIGN_TOP)_%.lib: export VIEW_SDC = $(MODEL_SDC)
$(VIEWS_DIR)/$(DESIGN_TOP)_%.lib: export VIEW_CORNER = $*
$(VIEWS_DIR)/$(DESIGN_TOP)_%.lib: export VIEW_LIB_FILES = $(VIEW_LIBS_$*)
$(VIEWS_DIR)/$(DESIGN_TOP)_%.lib: $(FINAL_ODB) $(RESULTS_DIR)/6_final.spef flow/views.tcl $(LAYOUT_STEPS) $(MODEL_SDC)
	mkdir -p $(VIEWS_DIR)
	$(call run_layout,views,views_$*)

# The shift models let the top time its scan stitching.
$(VIEWS_DIR)/$(DESIGN_TOP)_shift_%.lib: export VIEW_MODE = shift
$(VIEWS_DIR)/$(DESIGN_TOP)_shift_%.lib: export VIEW_SDC = $(MODEL_SHIFT_SDC)
$(VIEWS_DIR)/$(DESIGN_TOP)_shift_%.lib: export VIEW_CORNER = $*
$(VIEWS_DIR)/$(DESIGN_TOP)_shift_%.lib: export VIEW_LIB_FILES = $(VIEW_LIBS_$*)
$(VIEWS_DIR)/$(DESIGN_TOP)_shift_%.lib: $(FINAL_ODB) $(RESULTS_DIR)/6_final.spef flow/views.tcl $(LAYOUT_STEPS) \
                                        $(MODEL_SHIFT_SDC)
	mkdir -p $(VIEWS_DIR)
	$(call run_layout,views,views_shift_$*)

# The kit's clock gates pass the falling clock edge under the condition
# ENA + !ENA * SE, which the open timer cannot resolve while shift holds SE
# at 1, and it then clocks no register behind a gate. The open timer reads
# copies of the sequential libraries without that condition, as in sign-off.
GATE_LIB_DIR  := $(FLOW_DIR)/views_check/liberty
gate_libs      = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),$(GATE_LIB_DIR)/$(notdir $(lib)),$(lib)))

$(GATE_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib
	mkdir -p $(@D)
	awk '/when : "\(ENA\) \+ \(!ENA \* SE\)";/ && previous ~ /timing_type : combinational_fall;/ {next} \
	    {print; previous = $$0}' $< > $@
	test $$(($$(wc -l < $<) - $$(wc -l < $@))) -gt 0 || { echo "$@: no gate condition taken out"; exit 1; }

# One SDC view for each grade, mode and corner, named GRADE_MODE_CORNER with
# the grade's prefix. The views are written by the open timer, as sign-off
# times the sources: the layout tool's copy of the mean-arrival procedures
# took other reference registers at TT and FF, which cost 0.7 ps of func
# setup slack against the sources.
# $(1) grade
define sdc_view_rules
$(VIEWS_DIR)/$(GRADE_NAME_$(1))_%.sdc: export VIEW_MODE = $$(word 1,$$(subst _, ,$$*))
$(VIEWS_DIR)/$(GRADE_NAME_$(1))_%.sdc: export VIEW_CORNER = $$(word 2,$$(subst _, ,$$*))
$(VIEWS_DIR)/$(GRADE_NAME_$(1))_%.sdc: export VIEW_LIB_FILES = $$(call gate_libs,$$(VIEW_LIBS_$$(word 2,$$(subst _, ,$$*))))
$(VIEWS_DIR)/$(GRADE_NAME_$(1))_%.sdc: export VIEW_SDC_FILE = $$@
$(VIEWS_DIR)/$(GRADE_NAME_$(1))_%.sdc: $(RESULTS_DIR)/6_final.v $(RESULTS_DIR)/6_final.spef flow/constraints_view.tcl \
                                  $(SDC_FILES) $(CAPTURE_SDC) $$(call gate_libs,$(LIB_FILES) $(TYPICAL_LIBS) $(FAST_LIBS))
	mkdir -p $(VIEWS_DIR)
	@echo "SDC view $(1) $$*"
	@CLK_CORE_PERIOD=$(GRADE_PERIOD_$(1)) sta -no_splash -threads $(LAYOUT_THREADS) -exit flow/constraints_view.tcl \
	    > $(LOGS_DIR)/constraints_view_$(1)_$$*.log 2>&1 \
	    || { tail -20 $(LOGS_DIR)/constraints_view_$(1)_$$*.log; exit 1; }
endef

$(foreach grade,$(GRADES),$(eval $(call sdc_view_rules,$(grade))))

# The abstract and the models are committed in views/, and sign-off
# compares them with the ones just built.
COMMITTED_DIR ?= views
COMMITTED_VIEWS := $(addprefix $(COMMITTED_DIR)/$(DESIGN_TOP),.lef $(foreach corner,$(VIEW_CORNERS),_$(corner).lib) \
                   $(foreach corner,$(SHIFT_CORNERS),_shift_$(corner).lib))

update-views: $(VIEW_FILES)
	mkdir -p $(COMMITTED_DIR)
	cp $(addprefix $(VIEWS_DIR)/,$(notdir $(COMMITTED_VIEWS))) $(COMMITTED_DIR)/

# ============================================================================
# Views against the layout
# ============================================================================
# The LEF pins must equal the DEF pins, and each model must give the port
# timing of the netlist view on the SPEF view at its corner and mode. Both
# are timed by the open timer, one session a model and source. The netlist
# session also lists every port whose slack moves when the arcs between two
# outputs of a cell are left out, as the model writer leaves them out, and
# the check fails on any such port.
VIEWS_CHECK   := $(FLOW_DIR)/views_check
VIEW_NETLIST  := $(VIEWS_DIR)/$(DESIGN_TOP).v
VIEW_SPEF     := $(VIEWS_DIR)/$(DESIGN_TOP).spef
VIEW_TIMING   := $(foreach view,$(VIEW_CORNERS) $(addprefix shift_,$(SHIFT_CORNERS)), \
                     $(VIEWS_CHECK)/netlist_$(view).txt $(VIEWS_CHECK)/model_$(view).txt)
VIEWS_RUN      = commit $(shell git rev-parse --short HEAD), layout $(FINAL_DEF) \
                 $(if $(wildcard $(FINAL_DEF)),(md5 $(shell md5sum < $(FINAL_DEF) | cut -c1-8)),(missing))

check-views: $(VIEWS_DIR)/$(DESIGN_TOP).lef $(FINAL_DEF) $(VIEW_TIMING) scripts/check_views.py
	python3 scripts/check_views.py check --lef $< --def $(FINAL_DEF) --timing $(VIEWS_CHECK) \
	    --corners $(VIEW_CORNERS) --shift-corners $(SHIFT_CORNERS) \
	    --same $(VIEW_NETLIST) $(RESULTS_DIR)/6_final.v --same $(VIEW_SPEF) $(RESULTS_DIR)/6_final.spef \
	    --run "$(VIEWS_RUN)" --report $(VIEWS_CHECK)/views.rpt

$(VIEWS_CHECK)/wrapper.v: $(VIEW_NETLIST) scripts/check_views.py
	mkdir -p $(@D)
	python3 scripts/check_views.py wrapper --netlist $< --out $@

# The netlist and SPEF views are timed, not the layout's own files, on the
# copies of the sequential libraries. The layout tool wrote the models
# without the clock gates' fault.
$(VIEWS_CHECK)/netlist_%.txt: $(VIEW_NETLIST) $(VIEW_SPEF) $(MODEL_SDC) scripts/port_timing.tcl \
                              $(call gate_libs,$(LIB_FILES) $(TYPICAL_LIBS) $(FAST_LIBS))
	$(call netlist_port_timing,$*,$(MODEL_SDC),$(call gate_libs,$(VIEW_LIBS_$*)))

$(VIEWS_CHECK)/netlist_shift_%.txt: $(VIEW_NETLIST) $(VIEW_SPEF) $(MODEL_SHIFT_SDC) scripts/port_timing.tcl \
                                    $(call gate_libs,$(LIB_FILES) $(FAST_LIBS))
	$(call netlist_port_timing,shift_$*,$(MODEL_SHIFT_SDC),$(call gate_libs,$(VIEW_LIBS_$*)))

$(VIEWS_CHECK)/model_%.txt: $(VIEWS_DIR)/$(DESIGN_TOP)_%.lib $(VIEWS_CHECK)/wrapper.v $(MODEL_SDC) scripts/port_timing.tcl
	$(call model_port_timing,$*,$(MODEL_SDC),$<)

$(VIEWS_CHECK)/model_shift_%.txt: $(VIEWS_DIR)/$(DESIGN_TOP)_shift_%.lib $(VIEWS_CHECK)/wrapper.v $(MODEL_SHIFT_SDC) \
                                  scripts/port_timing.tcl
	$(call model_port_timing,shift_$*,$(MODEL_SHIFT_SDC),$<)

# $(1) view, $(2) constraints, $(3) cell libraries or model
define netlist_port_timing
mkdir -p $(VIEWS_CHECK)
PORT_SOURCE=netlist PORT_TIMING=$(VIEWS_CHECK)/netlist_$(1).txt PORT_ARCS=$(VIEWS_CHECK)/arcs_$(1).txt \
	    PORT_SDC=$(2) VIEW_LIB_FILES="$(3)" \
	    PORT_NETLIST=$(VIEW_NETLIST) PORT_SPEF=$(VIEW_SPEF) sta -no_splash -threads $(LAYOUT_THREADS) -exit \
	    scripts/port_timing.tcl > $(VIEWS_CHECK)/netlist_$(1).log 2>&1 || { tail -20 $(VIEWS_CHECK)/netlist_$(1).log; exit 1; }
endef

define model_port_timing
PORT_SOURCE=model PORT_TIMING=$(VIEWS_CHECK)/model_$(1).txt PORT_SDC=$(2) PORT_MODEL=$(3) \
	    PORT_WRAPPER=$(VIEWS_CHECK)/wrapper.v sta -no_splash -threads $(LAYOUT_THREADS) -exit scripts/port_timing.tcl \
	    > $(VIEWS_CHECK)/model_$(1).log 2>&1 || { tail -20 $(VIEWS_CHECK)/model_$(1).log; exit 1; }
endef

# The generated abstract has one pin moved to the opposite edge, and the
# check must fail on it.
test-views-check: $(VIEWS_DIR)/$(DESIGN_TOP).lef $(FINAL_DEF)
	mkdir -p $(CASES_DIR)
	python3 tests/cases/views_bad/generate.py $< $(CASES_DIR)/views_bad.lef
	! python3 scripts/check_views.py check --lef $(CASES_DIR)/views_bad.lef --def $(FINAL_DEF) \
	    --report $(CASES_DIR)/views_bad.rpt > $(LOGS_DIR)/views_bad.log 2>&1
	python3 tests/cases/views_bad/generate.py --expect $(CASES_DIR)/views_bad.rpt

# ============================================================================
# SDC views read back
# ============================================================================
# Each mode is timed at each corner on the netlist and SPEF views in two
# fresh sessions of the open timer, once with its SDC view and once with the
# constraint sources, and both must give the same worst slack and endpoints.
# The SPEF view's slack is also held to sign-off's, which comes from its own
# extraction, in a timing run of its own on this layout made here before the
# whole run, or in the run that SDC_SIGNOFF names.
SDC_CHECK        := $(FLOW_DIR)/sdc_check
READBACK_CORNERS := SS TT FF
READBACK_LIBS    := $(call gate_libs,$(LIB_FILES) $(TYPICAL_LIBS) $(FAST_LIBS))
READBACK_INPUTS  := $(VIEW_NETLIST) $(VIEW_SPEF) scripts/sdc_readback.tcl $(READBACK_LIBS)
readback_files    = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(READBACK_CORNERS), \
                        $(SDC_CHECK)/$(1)/$(mode)_$(corner)_view.txt $(SDC_CHECK)/$(1)/$(mode)_$(corner)_sources.txt))

# Each grade is read back on its own, against its own sign-off run.
check-sdc-views: $(addprefix check-sdc-views-,$(GRADES))

# $(1) grade
define grade_readback_rules
SDC_SIGNOFF_$(1) ?= $(SDC_CHECK)/$(1)/signoff

check-sdc-views-$(1): $(call readback_files,$(1)) $$(SDC_SIGNOFF_$(1))/report.json scripts/check_sdc_views.py
	python3 scripts/check_sdc_views.py --signoff $$(SDC_SIGNOFF_$(1)) --def $(FINAL_DEF) \
	    --run "$$(VIEWS_RUN), $(GRADE_PERIOD_$(1)) ps grade" \
	    --report $(SDC_CHECK)/$(1)/sdc_views.rpt $(call readback_files,$(1))

# Only the run's figures are read, so a failed slack check still serves,
# but a run that writes no report fails the target.
$(SDC_CHECK)/$(1)/signoff/report.json: $(FINAL_DEF) $(SDC_FILES) $(CAPTURE_SDC) $(GRADE_CFG_$(1))
	mkdir -p $(SDC_CHECK)/$(1)
	rm -f $$@
	-signoff run $(GRADE_CFG_$(1)) --only slack -j $(LAYOUT_THREADS) --out $$(@D) > $(SDC_CHECK)/$(1)/signoff.log 2>&1
	test -s $$@ || { tail -20 $(SDC_CHECK)/$(1)/signoff.log; exit 1; }
	tail -1 $(SDC_CHECK)/$(1)/signoff.log

endef

$(foreach grade,$(GRADES),$(eval $(call grade_readback_rules,$(grade))))

# $(1) grade, $(2) mode
define readback_rules
$(SDC_CHECK)/$(1)/$(2)_%_view.txt: $(VIEWS_DIR)/$(GRADE_NAME_$(1))_$(2)_%.sdc $(READBACK_INPUTS)
	$$(call sdc_readback,$(2),$$*,view,$$<,$$@,$(GRADE_PERIOD_$(1)))

$(SDC_CHECK)/$(1)/$(2)_%_sources.txt: constraints/rayne_tbu_$(2).sdc constraints/rayne_tbu_interfaces.sdc \
                                      constraints/rayne_tbu_period.sdc $(READBACK_INPUTS)
	$$(call sdc_readback,$(2),$$*,sources,$$<,$$@,$(GRADE_PERIOD_$(1)))
endef

$(foreach grade,$(GRADES),$(foreach mode,$(VIEW_MODES),$(eval $(call readback_rules,$(grade),$(mode)))))

# $(1) mode, $(2) corner, $(3) view or sources, $(4) constraints, $(5) result,
# $(6) clk_core period of the grade (ps)
define sdc_readback
mkdir -p $(dir $(5))
CLK_CORE_PERIOD=$(or $(6),$(GRADE_PERIOD_850)) READBACK_MODE=$(1) READBACK_CORNER=$(2) READBACK_SOURCE=$(3) READBACK_SDC=$(4) READBACK_RESULT=$(5) \
	    READBACK_LIB_FILES="$(call gate_libs,$(VIEW_LIBS_$(2)))" READBACK_NETLIST=$(VIEW_NETLIST) READBACK_SPEF=$(VIEW_SPEF) \
	    sta -no_splash -threads $(LAYOUT_THREADS) -exit scripts/sdc_readback.tcl > $(basename $(5)).log 2>&1 \
	    || { tail -20 $(basename $(5)).log; exit 1; }
endef

# One generated view names s_axi_arid_renamed[4] for s_axi_arid[4], and the
# check must fail on the name that matches nothing. Another loses the setup
# uncertainty of clk_core, which the timer reads without a message, and the
# check must fail on its setup slack against the sources.
SDC_CASE := $(SDC_CHECK)/cases

test-sdc-views-check: $(VIEWS_DIR)/$(GRADE_NAME_850)_func_SS.sdc $(SDC_CHECK)/850/func_SS_sources.txt $(SDC_SIGNOFF_850)/report.json \
                      scripts/check_sdc_views.py $(READBACK_INPUTS)
	mkdir -p $(SDC_CASE)
	sed 's/get_ports {s_axi_arid\[4\]}/get_ports {s_axi_arid_renamed[4]}/' $< > $(SDC_CASE)/rayne_tbu_func.sdc
	! cmp -s $< $(SDC_CASE)/rayne_tbu_func.sdc
	$(call sdc_readback,func,SS,view,$(SDC_CASE)/rayne_tbu_func.sdc,$(SDC_CASE)/func_SS_view.txt)
	! python3 scripts/check_sdc_views.py --signoff $(SDC_SIGNOFF_850) --def $(FINAL_DEF) --run "renamed port" \
	    --report $(SDC_CASE)/sdc_views.rpt $(SDC_CASE)/func_SS_view.txt $(SDC_CHECK)/850/func_SS_sources.txt > /dev/null
	grep "^FAIL func_SS_view.txt: .*s_axi_arid_renamed\[4\]" $(SDC_CASE)/sdc_views.rpt
	mkdir -p $(SDC_CASE)/uncertainty
	sed '/^set_clock_uncertainty -setup .* clk_core$$/d' $< > $(SDC_CASE)/uncertainty/rayne_tbu_func.sdc
	! cmp -s $< $(SDC_CASE)/uncertainty/rayne_tbu_func.sdc
	$(call sdc_readback,func,SS,view,$(SDC_CASE)/uncertainty/rayne_tbu_func.sdc,$(SDC_CASE)/uncertainty/func_SS_view.txt)
	! python3 scripts/check_sdc_views.py --signoff $(SDC_SIGNOFF_850) --def $(FINAL_DEF) --run "lost uncertainty" \
	    --report $(SDC_CASE)/uncertainty/sdc_views.rpt $(SDC_CASE)/uncertainty/func_SS_view.txt \
	    $(SDC_CHECK)/850/func_SS_sources.txt > /dev/null
	grep "^FAIL setup func SS: view" $(SDC_CASE)/uncertainty/sdc_views.rpt
	! grep "^FAIL .*: Warning" $(SDC_CASE)/uncertainty/sdc_views.rpt

# ============================================================================
# Sign-off
# ============================================================================
check-clock-routed: $(FINAL_ODB)
	$(call run_check_clock,6_final)

# The project's own checks run first and all of them run to the end, then
# the sign-off run of each grade, and then the read-back of each grade's SDC
# views against its run's figures and the reports on each run. A failure
# anywhere fails the target, but stops none of the others. The tests of the
# clock and floorplan checks read the stages before routing, which only the
# release layout has. The two runs go side by side only where the machine
# has the memory for both.
SIGNOFF_ARGS  ?=
SIGNOFF_TESTS ?= test-clock-check test-floorplan-check
SIGNOFF_RUN_GB ?= 36
signoff_out    = build/signoff/$(GRADE_NAME_$(1))
SIGNOFF_CHECKS = views check-views test-views-check $(LAYOUT_PICTURE) check-clock-routed check-floorplan \
                 equivalence-routed check-project test-project-checks check-design-grade test-design-grade-check \
                 $(SIGNOFF_TESTS)

# The closure, power and IR reports read the sign-off run's parasitics,
# power and drop, and hold the bounds that sign-off does not compute.
SIGNOFF_REPORTS = report-closure report-power report-ir test-report-closure test-closure-reference \
                  test-closure-checks test-report-power test-report-ir test-report-ir-grade

signoff_run    = signoff run $(GRADE_CFG_$(1)) $(SIGNOFF_ARGS) > $(LOGS_DIR)/signoff_$(1).log 2>&1

signoff-layout:
	status=0; \
	$(MAKE) --no-print-directory -k $(SIGNOFF_CHECKS) || { status=1; echo "signoff-layout: a project check failed"; }; \
	available=$$(awk '/^MemAvailable/ {print int($$2 / 1048576)}' /proc/meminfo); \
	if [ "$$available" -ge $$((2 * $(SIGNOFF_RUN_GB))) ]; then \
	    echo "sign-off of both grades side by side ($$available GB free)"; \
	    ($(call signoff_run,850)) & first=$$!; \
	    $(call signoff_run,1000) || status=1; \
	    wait $$first || status=1; \
	else \
	    echo "sign-off of one grade at a time ($$available GB free)"; \
	    $(call signoff_run,850) || status=1; \
	    $(call signoff_run,1000) || status=1; \
	fi; \
	for grade in $(GRADES); do grep -v "^ *note:" $(LOGS_DIR)/signoff_$$grade.log | tail -40; done; \
	$(MAKE) --no-print-directory check-sdc-views test-sdc-views-check \
	    $(foreach grade,$(GRADES),SDC_SIGNOFF_$(grade)=$(call signoff_out,$(grade))) || status=1; \
	$(foreach grade,$(GRADES),$(MAKE) --no-print-directory -k $(SIGNOFF_REPORTS) \
	    ANALYSIS_SIGNOFF=$(call signoff_out,$(grade)) || status=1;) \
	exit $$status

signoff: signoff-layout

# ============================================================================
# Design description of the 1.0 GHz grade
# ============================================================================
# design_1000.json is written from design.json with clk_core at 1.0 ns, so
# that the grade's sign-off runs its bench and workload at the grade's clock.
# The check fails where the two have drifted apart, and its test gives it the
# description at 850 MHz.
GRADE_DESIGN := design_1000.json

design-grade:
	python3 scripts/grade_design.py design.json --period-ns 1.0 > $(GRADE_DESIGN)

check-design-grade:
	python3 scripts/grade_design.py design.json --period-ns 1.0 --check $(GRADE_DESIGN)

test-design-grade-check: | $(LOGS_DIR)
	mkdir -p $(CASES_DIR)
	python3 scripts/grade_design.py design.json --period-ns 1.176 > $(CASES_DIR)/design_850.json
	! python3 scripts/grade_design.py design.json --period-ns 1.0 --check $(CASES_DIR)/design_850.json \
	    > $(LOGS_DIR)/design_grade_bad.log 2>&1
	grep "^FAIL .*design_850.json differs" $(LOGS_DIR)/design_grade_bad.log

# ============================================================================
# Models and housekeeping
# ============================================================================
model:
	$(MAKE) -C model/murphi

$(LOGS_DIR):
	mkdir -p $(SYNTH_DIR) $(COUNT_DIR) $(RESULTS_DIR) $(REPORTS_DIR) $(LOGS_DIR) $(EQUIV_DIR)

clean-flow:
	rm -rf $(FLOW_DIR)

include mk/checks.mk
include mk/analysis.mk
include tools/unit.mk
include mk/ci.mk
