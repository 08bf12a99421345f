# Rayne-TBU sign-off limits, from the specification
kind = "block"
kit  = "asap7"
cells = 50000                           # planned size, about 50,000 instances

[limits]
ir_drop_pct = 2.4                       # 3% at 1.25x full-load power, taken at full-load power

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
workload = "test=full_load"
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_64x256 = 3.5

[timing]
max_delay_ns = 1.176                    # crossings and asynchronous inputs, one core period

# Functional clocks
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name           = "clk_fabric"
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.010, 0.075]

# Scan shift clocks
[[timing.clock]]
name           = "clk_core"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name           = "clk_fabric"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.075]

# Port budgets, functional mode
[[timing.port]]
name      = "s_axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "m_axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "tcu_*"
modes     = ["func"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "ahb_*"
modes     = ["func"]
input_ns  = [0.0, 1.125]
output_ns = [0.0, 1.125]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Throughput, hit latency and sweep time
[[goal]]
figure = "bench_hit_rate_pct"
min    = 100

[[goal]]
figure = "bench_main_hit_latency_cycles"
max    = 6

[[goal]]
figure = "bench_sweep_cycles"
max    = 1100

# Outline fixed at RTL freeze: 203.04 um square, 52% utilization of the core
[[goal]]
figure = "die_area_um2"
min    = 41200
max    = 41250
