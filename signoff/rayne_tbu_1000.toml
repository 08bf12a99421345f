# ============================================================================
# rayne_tbu_1000.toml  Sign-off of the 1.0 GHz speed grade (release 1.3)
# ============================================================================
# The same layout and netlist as signoff/rayne_tbu.toml, with the same
# limits, supplies and modes, timed with clk_core at 1,000 ps. The port
# budgets, uncertainties, clk_fabric, the scan clocks, corners and derates
# stay the specification's.

include = ["signoff/rayne_tbu.limits.toml", "signoff/rayne_tbu.common.toml"]
# The grade's design description (make design-grade) states clk_core at
# 1.0 ns, so that the bench and the power workload run the grade's clock.
design  = "design_1000.json"
name    = "rayne_tbu_1000"

[vars]
clk_core_period = "1000"

[files]
synth = "build/flow/synth/rayne_tbu.v"
def   = "build/flow/layout/6_final.def"
gds   = "build/flow/layout/6_final.gds"

# ============================================================================
# Goals of the 1.0 GHz grade
# ============================================================================
# A run at the specification's period cannot pass this configuration.
[[goal]]
figure = "period_ns"
max    = 1.000

[[goal]]
figure = "synth_cells"
max    = 47424

[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.0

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
figure = "clock_latency_ns"
max    = 0.350

[[goal]]
figure = "clock_skew_ns"
max    = 0.080
