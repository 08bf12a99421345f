# ============================================================================
# checks.mk  Project checks on the routed layout
# ============================================================================

include tools/checks.mk

.PHONY: check-project check-power check-power-1000 check-clock-gating check-cells check-scan-shift check-scan-capture \
        check-reset-outputs test-project-checks test-power-check test-power-check-1000 test-clock-gating-check \
        test-cells-check test-scan-trace test-scan-shift-check test-scan-capture-check test-reset-outputs-check

CHECKS_DIR      := build/checks
CHECK_CASES     := $(CHECKS_DIR)/cases
CHECK_LAYOUT    ?= $(RESULTS_DIR)
CHECK_SYNTH     ?= $(SYNTH_NETLIST)
CHECK_NETLIST   := $(CHECK_LAYOUT)/6_final.v
CHECK_DEF       := $(CHECK_LAYOUT)/6_final.def
CHECK_SPEF      := $(CHECK_LAYOUT)/6_final.spef
CASE_GENERATOR  := tests/cases/project_checks/generate.py

# Every report names the commit and the layout files that it was made from.
CHECK_RUN        = commit $(shell git rev-parse --short HEAD), layout $(CHECK_DEF) \
                   $(if $(wildcard $(CHECK_DEF)),($(shell date -u -r $(CHECK_DEF) '+%F %R') UTC, md5 $(shell md5sum < $(CHECK_DEF) | cut -c1-8)),(not built))

export CHECK_RUN TYPICAL_LIBS

check-project: check-power check-power-1000 check-clock-gating check-cells check-scan-shift check-scan-capture \
               check-reset-outputs

test-project-checks: test-power-check test-power-check-1000 test-clock-gating-check test-cells-check test-scan-trace \
                     test-scan-shift-check test-scan-capture-check test-reset-outputs-check

# ============================================================================
# Cell models
# ============================================================================
# The kit ships behavioural models of the RVT cells alone. The LVT and SLVT
# copies are the same models under their own names, without the shared UDPs.
# The cell markers are taken out so that activity is recorded inside cells.
CELL_MODEL_DIR  := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODEL_SET  := AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101
CHECK_CELLS     := $(foreach flavour,R L SL,$(CHECKS_DIR)/cells/cells_$(flavour).v)

$(CHECKS_DIR)/cells/cells_R.v: $(foreach set,$(CELL_MODEL_SET),$(CELL_MODEL_DIR)/asap7sc7p5t_$(set).v)
	mkdir -p $(@D)
	cat $^ $(CELL_MODEL_DIR)/empty.v | sed '/`celldefine\|`endcelldefine/d' > $@

$(CHECKS_DIR)/cells/cells_%.v: $(CHECKS_DIR)/cells/cells_R.v
	awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' $< \
	    | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

NETLIST_SOURCES  = $(BENCH_MODELS) $(CHECK_NETLIST) $(CHECK_CELLS)
NETLIST_BENCH    = tb/bench.f $(wildcard tb/*.sv tb/*.svh model/*.sv tests/cases/*.svh)

# ============================================================================
# Power ratios
# ============================================================================
# Activity is taken over the last 3,000 core cycles of each run, which lie in
# the workload of full_load and load25 and in the quiet window of idle. A
# first simulation of the whole run gives its length. A run without the
# warm-up note, or a window that would start before it, fails. The 1.0 GHz
# grade runs the bench at its own period, into a folder of its own.
POWER_DIR       := $(CHECKS_DIR)/power
POWER_1000_DIR  := $(CHECKS_DIR)/power_1000
POWER_RUNS      := idle load25 full_load
POWER_CYCLES    := 3000
POWER_SAIFS     := $(foreach dir,$(POWER_DIR) $(POWER_1000_DIR),$(foreach run,$(POWER_RUNS),$(dir)/$(run).saif))

$(filter $(POWER_DIR)/%,$(POWER_SAIFS)):      POWER_PERIOD_NS := $(BENCH_PERIOD_NS)
$(filter $(POWER_1000_DIR)/%,$(POWER_SAIFS)): POWER_PERIOD_NS := 1.0

# $(1) folder, $(2) clk_core period of the constraints in ps, $(3) bench
# period in ns
define check_power
	POWER_NETLIST=$(CHECK_NETLIST) POWER_SPEF=$(CHECK_SPEF) POWER_RUNS=$(1)/runs.txt POWER_REPORT=$(1)/power.rpt \
	    POWER_BENCH="+period_ns=$(3), the last $(POWER_CYCLES) core cycles of each run" \
	    CLK_CORE_PERIOD=$(2) $(call run_check_tcl,scripts/check_power.tcl,$(1)/power.log) \
	    || { grep -h "Error\|FAIL" $(1)/power.log | tail -5; cat $(1)/power.rpt 2>/dev/null; exit 1; }
	cat $(1)/power.rpt
endef

check-power: $(POWER_DIR)/runs.txt scripts/check_power.tcl
	$(call check_power,$(POWER_DIR),$(CLK_CORE_PERIOD),$(BENCH_PERIOD_NS))

check-power-1000: $(POWER_1000_DIR)/runs.txt scripts/check_power.tcl
	$(call check_power,$(POWER_1000_DIR),1000,1.0)

$(POWER_DIR)/runs.txt $(POWER_1000_DIR)/runs.txt: %/runs.txt: $(foreach run,$(POWER_RUNS),%/$(run).saif)
	printf '%s\n' $(foreach run,$(POWER_RUNS),"$(run) $(@D)/$(run).saif") > $@

$(POWER_SAIFS): %.saif: $(CHECK_NETLIST) $(CHECK_CELLS) $(NETLIST_BENCH)
	mkdir -p $(@D)
	$(call run_check_sim,$(BENCH_TOP),$(NETLIST_SOURCES) -f tb/bench.f +test=$(*F) +seed=1 +sram_hold_output \
	    +period_ns=$(POWER_PERIOD_NS) $(call activity_options,$*.whole.saif,0),$*.whole.log); \
	    $(call check_verdict,$*.whole.log,BENCH PASS)
	start=$$(awk -v window=$$(awk 'BEGIN {printf "%d", $(POWER_CYCLES) * $(POWER_PERIOD_NS) * 1000 + 0.5}') \
	    '/^\(DURATION/ {print int($$2) - window}' $*.whole.saif); \
	    warm=$$(awk '/warm-up done/ {print int($$1 * 1000)}' $*.whole.log); \
	    test -n "$$warm" || { echo "$(*F): no warm-up note"; exit 1; }; \
	    test "$$start" -gt "$$warm" || { echo "$(*F): power window starts before the workload"; exit 1; }; \
	    $(call run_check_sim,$(BENCH_TOP),$(NETLIST_SOURCES) -f tb/bench.f +test=$(*F) +seed=1 +sram_hold_output \
	    +period_ns=$(POWER_PERIOD_NS) $(call activity_options,$@,$$start),$*.log); \
	    $(call check_verdict,$*.log,BENCH PASS)

# The idle run is given the activity of the full-load run, and the check must
# fail on its idle ratio: $(1) case folder, $(2) folder of the grade's runs,
# $(3) clk_core period in ps.
define test_power_check
	mkdir -p $(1)
	python3 $(CASE_GENERATOR) runs $(2)/runs.txt $(1)/runs.txt
	! POWER_NETLIST=$(CHECK_NETLIST) POWER_SPEF=$(CHECK_SPEF) POWER_RUNS=$(1)/runs.txt POWER_REPORT=$(1)/power.rpt \
	    CLK_CORE_PERIOD=$(3) $(call run_check_tcl,scripts/check_power.tcl,$(1)/power.log)
	grep "^idle .*FAIL" $(1)/power.rpt
endef

test-power-check: $(POWER_DIR)/runs.txt
	$(call test_power_check,$(CHECK_CASES)/power,$(POWER_DIR),$(CLK_CORE_PERIOD))

test-power-check-1000: $(POWER_1000_DIR)/runs.txt
	$(call test_power_check,$(CHECK_CASES)/power_1000,$(POWER_1000_DIR),1000)

# ============================================================================
# Clock gating
# ============================================================================
GATING_DIR      := $(CHECKS_DIR)/gating

check-clock-gating: $(CHECK_NETLIST) scripts/check_clock_gating.tcl
	mkdir -p $(GATING_DIR)
	GATING_NETLIST=$< GATING_REPORT=$(GATING_DIR)/gating.rpt \
	    $(call run_check_tcl,scripts/check_clock_gating.tcl,$(GATING_DIR)/gating.log) \
	    || { grep -h "Error\|FAIL" $(GATING_DIR)/gating.log | tail -5; exit 1; }
	sed '/^Flops without/,$$d' $(GATING_DIR)/gating.rpt

# The generated netlist has one flop of four behind its gate.
test-clock-gating-check: $(CASE_GENERATOR)
	mkdir -p $(CHECK_CASES)/gating
	python3 $(CASE_GENERATOR) netlist $(CHECK_NETLIST) $(CHECK_CASES)/gating/netlist.v
	! GATING_NETLIST=$(CHECK_CASES)/gating/netlist.v GATING_REPORT=$(CHECK_CASES)/gating/gating.rpt \
	    $(call run_check_tcl,scripts/check_clock_gating.tcl,$(CHECK_CASES)/gating/gating.log)
	grep "^gated share .*FAIL" $(CHECK_CASES)/gating/gating.rpt

# ============================================================================
# SLVT share and utilization
# ============================================================================
CELLS_DIR       := $(CHECKS_DIR)/cells_share
SLVT_LEF        := $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

export SLVT_LEF

check-cells: $(CHECK_DEF) $(CHECK_SYNTH) scripts/check_cells.tcl
	mkdir -p $(CELLS_DIR)
	CELLS_DEF=$(CHECK_DEF) CELLS_SYNTH=$(CHECK_SYNTH) CELLS_REPORT=$(CELLS_DIR)/cells.rpt \
	    $(call run_check_tcl,scripts/check_cells.tcl,$(CELLS_DIR)/cells.log) \
	    || { grep -h "Error\|FAIL" $(CELLS_DIR)/cells.log | tail -5; exit 1; }
	cat $(CELLS_DIR)/cells.rpt

# The generated DEF holds two SLVT cells of three, on a core that its cells
# fill to well under 1%.
test-cells-check: $(CASE_GENERATOR)
	mkdir -p $(CHECK_CASES)/cells
	python3 $(CASE_GENERATOR) def $(CHECK_CASES)/cells/layout.def $(CHECK_CASES)/cells/netlist.v
	! CELLS_DEF=$(CHECK_CASES)/cells/layout.def CELLS_SYNTH=$(CHECK_CASES)/cells/netlist.v \
	    CELLS_REPORT=$(CHECK_CASES)/cells/cells.rpt \
	    $(call run_check_tcl,scripts/check_cells.tcl,$(CHECK_CASES)/cells/cells.log)
	grep "^SLVT share .*FAIL" $(CHECK_CASES)/cells/cells.rpt
	grep "^utilization at the floorplan .*FAIL" $(CHECK_CASES)/cells/cells.rpt

# ============================================================================
# Scan shift
# ============================================================================
# The chains are traced on the netlist, and the testbench shifts a pattern
# through all of them with the traced lengths and polarities.
SCAN_DIR        := $(CHECKS_DIR)/scan

check-scan-shift: $(SCAN_DIR)/scan_chains.svh scripts/scan_shift_tb.sv $(CHECK_CELLS)
	$(call run_check_sim,scan_shift_tb,+incdir+$(SCAN_DIR) scripts/scan_shift_tb.sv $(NETLIST_SOURCES),$(SCAN_DIR)/shift.log); \
	    $(call check_verdict,$(SCAN_DIR)/shift.log,SCAN PASS)
	grep "^scan_shift_tb:\|SCAN PASS" $(SCAN_DIR)/shift.log

$(SCAN_DIR)/scan_chains.svh: $(CHECK_NETLIST) scripts/trace_scan_chains.tcl
	mkdir -p $(@D)
	SCAN_NETLIST=$< SCAN_TABLE=$@ SCAN_FLOPS=$(SCAN_DIR)/scan_flops.svh \
	    $(call run_check_tcl,scripts/trace_scan_chains.tcl,$(SCAN_DIR)/trace.log) \
	    || { grep -h "Error\|FAIL" $(SCAN_DIR)/trace.log | tail -5; exit 1; }
	grep "^chain\|^flops" $(SCAN_DIR)/trace.log

$(SCAN_DIR)/scan_flops.svh: $(SCAN_DIR)/scan_chains.svh

# The generated netlist has no scan chain, and the tracer must fail on it.
test-scan-trace: $(CASE_GENERATOR)
	mkdir -p $(CHECK_CASES)/scan_trace
	python3 $(CASE_GENERATOR) netlist $(CHECK_NETLIST) $(CHECK_CASES)/scan_trace/netlist.v
	! SCAN_NETLIST=$(CHECK_CASES)/scan_trace/netlist.v SCAN_TABLE=$(CHECK_CASES)/scan_trace/scan_chains.svh \
	    $(call run_check_tcl,scripts/trace_scan_chains.tcl,$(CHECK_CASES)/scan_trace/trace.log)
	grep "^FAIL chain 0" $(CHECK_CASES)/scan_trace/trace.log

# The generated table gives chain 3 one flop more than the netlist, and the
# shift test must fail on it.
test-scan-shift-check: $(SCAN_DIR)/scan_chains.svh $(CASE_GENERATOR) $(CHECK_CELLS)
	mkdir -p $(CHECK_CASES)/scan_shift
	python3 $(CASE_GENERATOR) chains $< $(CHECK_CASES)/scan_shift/scan_chains.svh
	! ( $(call run_check_sim,scan_shift_tb,+incdir+$(CHECK_CASES)/scan_shift scripts/scan_shift_tb.sv \
	    $(NETLIST_SOURCES),$(CHECK_CASES)/scan_shift/shift.log); $(call check_verdict,$(CHECK_CASES)/scan_shift/shift.log,SCAN PASS) )
	grep "^chain 3: " $(CHECK_CASES)/scan_shift/shift.log | head -3

# ============================================================================
# Scan capture
# ============================================================================
# The testbench gives each of its patterns one capture edge with the scan
# enable low, and unloads it while the next one loads. Every unloaded bit
# must equal what its flop's D pin held before the edge, or its load where
# the clock gate stayed shut.
check-scan-capture: $(SCAN_DIR)/scan_chains.svh $(SCAN_DIR)/scan_flops.svh scripts/scan_capture_tb.sv $(CHECK_CELLS)
	$(call run_check_sim,scan_capture_tb,+incdir+$(SCAN_DIR) scripts/scan_capture_tb.sv $(NETLIST_SOURCES),$(SCAN_DIR)/capture.log); \
	    $(call check_verdict,$(SCAN_DIR)/capture.log,CAPTURE PASS)
	grep "^scan_capture_tb:\|^chain\|CAPTURE PASS" $(SCAN_DIR)/capture.log

# In the generated netlist every flop of chain 3 has its scan enable tied
# high, so it shifts on the capture edge, and the check must fail on it.
test-scan-capture-check: $(SCAN_DIR)/scan_chains.svh $(SCAN_DIR)/scan_flops.svh $(CASE_GENERATOR) $(CHECK_CELLS)
	mkdir -p $(CHECK_CASES)/scan_capture
	python3 $(CASE_GENERATOR) capture $(CHECK_NETLIST) $(CHECK_CASES)/scan_capture/netlist.v --flops $(SCAN_DIR)/scan_flops.svh
	! ( $(call run_check_sim,scan_capture_tb,+incdir+$(SCAN_DIR) scripts/scan_capture_tb.sv $(BENCH_MODELS) \
	    $(CHECK_CASES)/scan_capture/netlist.v $(CHECK_CELLS),$(CHECK_CASES)/scan_capture/capture.log); \
	    $(call check_verdict,$(CHECK_CASES)/scan_capture/capture.log,CAPTURE PASS) )
	grep -m 3 "chain 3: place" $(CHECK_CASES)/scan_capture/capture.log

# ============================================================================
# Control outputs after reset
# ============================================================================
RESET_DIR       := $(CHECKS_DIR)/reset

check-reset-outputs: scripts/reset_outputs_tb.sv $(CHECK_NETLIST) $(CHECK_CELLS)
	mkdir -p $(RESET_DIR)
	$(call run_check_sim,reset_outputs_tb,scripts/reset_outputs_tb.sv $(NETLIST_SOURCES),$(RESET_DIR)/reset.log); \
	    $(call check_verdict,$(RESET_DIR)/reset.log,RESET PASS)
	grep "^reset_outputs_tb:\|RESET PASS" $(RESET_DIR)/reset.log

# In the generated netlist ahb_irq comes from a flop without reset, and the
# check must fail on it.
test-reset-outputs-check: $(CASE_GENERATOR) $(CHECK_CELLS)
	mkdir -p $(CHECK_CASES)/reset
	python3 $(CASE_GENERATOR) netlist $(CHECK_NETLIST) $(CHECK_CASES)/reset/netlist.v
	! ( $(call run_check_sim,reset_outputs_tb,scripts/reset_outputs_tb.sv $(CHECK_CASES)/reset/netlist.v $(CHECK_CELLS),$(CHECK_CASES)/reset/reset.log); \
	    $(call check_verdict,$(CHECK_CASES)/reset/reset.log,RESET PASS) )
	grep "ahb_irq is x" $(CHECK_CASES)/reset/reset.log | head -3
