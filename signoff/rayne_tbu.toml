# ============================================================================
# rayne_tbu.toml  Sign-off configuration of rayne_tbu
# ============================================================================

include = ["signoff/rayne_tbu.limits.toml", "signoff/rayne_tbu.common.toml"]
design  = "design.json"

# The specification's grade: clk_core at 850 MHz.
[vars]
clk_core_period = "1176"

[files]
synth = "build/flow/synth/rayne_tbu.v"
def   = "build/flow/layout/6_final.def"
gds   = "build/flow/layout/6_final.gds"

# ============================================================================
# Hand-off views
# ============================================================================
# The abstract, the three functional models and the two shift models are
# committed, and each must equal the one that make views builds from the
# layout.
[[rebuilt]]
committed = "views/rayne_tbu.lef"
built     = "build/flow/views/rayne_tbu.lef"

[[rebuilt]]
committed = "views/rayne_tbu_SS.lib"
built     = "build/flow/views/rayne_tbu_SS.lib"

[[rebuilt]]
committed = "views/rayne_tbu_TT.lib"
built     = "build/flow/views/rayne_tbu_TT.lib"

[[rebuilt]]
committed = "views/rayne_tbu_FF.lib"
built     = "build/flow/views/rayne_tbu_FF.lib"

[[rebuilt]]
committed = "views/rayne_tbu_shift_SS.lib"
built     = "build/flow/views/rayne_tbu_shift_SS.lib"

[[rebuilt]]
committed = "views/rayne_tbu_shift_FF.lib"
built     = "build/flow/views/rayne_tbu_shift_FF.lib"

# ============================================================================
# Goals of release 1.3 at 850 MHz
# ============================================================================
# The cell power is the full-load power without the macros. The layout is
# built for the 1.0 GHz grade, and at 850 MHz it may take at most 10% more
# than release 1.2's 6.990 mW.
[[goal]]
figure = "synth_cells"
max    = 47424

[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.050

[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.005

[[goal]]
figure = "hold_slack_capture_FF_ns"
min    = 0.005

[[goal]]
figure = "clock_skew_ns"
max    = 0.080

[[goal]]
figure = "clock_latency_ns"
max    = 0.350

[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 7.689

# ============================================================================
# Faults
# ============================================================================
# Every micro-TLB hit also enables all nine macros. The wrapper assertion on
# the enable reasons cannot see it, and the testbench enable counts must.
[[fault]]
patch = "tests/faults/utlb_hit_reads_macros.patch"
fails = "bench"
