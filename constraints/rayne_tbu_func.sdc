# ============================================================================
# rayne_tbu_func.sdc  Functional mode constraints
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================
# The core period is the grade's (rayne_tbu_period.sdc), 1,176 ps unless a
# faster grade names its own.
source constraints/rayne_tbu_period.sdc
create_clock -name clk_core   -period $clk_core_period [get_ports clk_core]
create_clock -name clk_fabric -period 2500 [get_ports clk_fabric]

set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -setup 75 [get_clocks clk_fabric]
set_clock_uncertainty -hold  10 [get_clocks {clk_core clk_fabric}]

# ============================================================================
# Mode
# ============================================================================
# Functional use holds both test inputs low, which selects the synchronized
# resets and the functional data pins of the scan flops.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Interfaces, resets and crossings
# ============================================================================
source constraints/rayne_tbu_interfaces.sdc

# ============================================================================
# Scan ports
# ============================================================================
# The chains are idle in this mode. Their ports keep a budget of a fifth of
# the specification's period (235 ps) at every grade, so that no scan path
# is left untimed.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

set_input_delay  {*}$outside_core   -max 235 [get_ports $core_scan_in]
set_input_delay  {*}$outside_core   -min 0   [get_ports $core_scan_in]
set_input_delay  {*}$outside_fabric -max 500 [get_ports {scan_in[15]}]
set_input_delay  {*}$outside_fabric -min 0   [get_ports {scan_in[15]}]

set_output_delay {*}$outside_core   -max 235 [get_ports $core_scan_out]
set_output_delay {*}$outside_core   -min 0   [get_ports $core_scan_out]
set_output_delay {*}$outside_fabric -max 500 [get_ports {scan_out[15]}]
set_output_delay {*}$outside_fabric -min 0   [get_ports {scan_out[15]}]
