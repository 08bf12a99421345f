# ============================================================================
# sim.mk  Simulator command lines for the top-level testbench
# ============================================================================

BENCH_DIR       := build/bench
BENCH_TOP       := rayne_tbu_tb
BENCH_RUNS      := full_load idle load25 hit_rate main_hit_latency sweep ordering misses ecc resets ahb_mbist link
BENCH_SEED      ?= 1
BENCH_PERIOD_NS ?= 1.176
BENCH_THREADS   := 4
BENCH_RTL       := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_MODELS    := sim/rayne_sram_probe_pkg.sv sim/fakeram_256x128.v sim/fakeram7_64x256.v
BENCH_CELLS     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                   $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
BENCH_SOURCES   := tb/bench.f $(wildcard tb/*.sv tb/*.svh model/*.sv tests/cases/*.svh) $(BENCH_RTL) $(BENCH_MODELS)

VERILATOR_DIR   := $(BENCH_DIR)/verilator
VERILATOR_BIN   := $(VERILATOR_DIR)/V$(BENCH_TOP)
POPPY_DIR       := $(BENCH_DIR)/poppy

# The last line of a run must be BENCH PASS; the simulator's own trailer,
# whose lines start with "- ", is skipped.
bench_verdict = grep -v '^- ' $(1) | tail -1 | grep -qx 'BENCH PASS' || { grep 'BENCH FAIL' $(1) | head -5; exit 1; }

.PHONY: bench bench-verilator bench-poppy

bench: bench-verilator

# ============================================================================
# Verilator
# ============================================================================
$(VERILATOR_BIN): $(BENCH_SOURCES)
	mkdir -p $(VERILATOR_DIR)
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    --top-module $(BENCH_TOP) -Mdir $(VERILATOR_DIR) \
	    $(BENCH_MODELS) -f tb/bench.f $(BENCH_RTL) $(BENCH_CELLS) > $(VERILATOR_DIR)/build.log 2>&1 \
	    || { grep -m 20 '%Error' $(VERILATOR_DIR)/build.log; exit 1; }

bench-verilator-%: $(VERILATOR_BIN)
	$(VERILATOR_BIN) +test=$* +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) > $(VERILATOR_DIR)/$*.log 2>&1; \
	    $(call bench_verdict,$(VERILATOR_DIR)/$*.log)
	@echo "$*: BENCH PASS"

bench-verilator: $(addprefix bench-verilator-,$(BENCH_RUNS))

# ============================================================================
# Poppy (four-state)
# ============================================================================
bench-poppy-%: $(BENCH_SOURCES)
	mkdir -p $(POPPY_DIR)
	poppy sim --threads $(BENCH_THREADS) --cache $(POPPY_DIR)/cache --top $(BENCH_TOP) --seed $(BENCH_SEED) \
	    $(BENCH_MODELS) -f tb/bench.f $(BENCH_RTL) $(BENCH_CELLS) +test=$* +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) \
	    > $(POPPY_DIR)/$*.log 2>&1; \
	    $(call bench_verdict,$(POPPY_DIR)/$*.log)
	@echo "$*: BENCH PASS"

bench-poppy: $(addprefix bench-poppy-,$(BENCH_RUNS))

# ============================================================================
# Runs that must fail on mutated RTL
# ============================================================================
CASE_SIM_CMD = poppy sim --threads $(BENCH_THREADS) --cache build/bench/cases/cache --top $(BENCH_TOP) \
               --seed $(BENCH_SEED) -f $$(1) +test=$$(2) +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS)

.PHONY: test-bench-cases

test-bench-cases:
	$(MAKE) -C tests/bench_cases SIM_CMD='$(CASE_SIM_CMD)' CELLS='$(BENCH_CELLS)' all
