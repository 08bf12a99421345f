# ============================================================================
# rayne_tbu_shift.sdc  Scan shift mode constraints
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================
# The tester drives both clock pins at 100 MHz while the chains shift.
create_clock -name clk_core   -period 10000 [get_ports clk_core]
create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]

set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -setup 75 [get_clocks clk_fabric]
set_clock_uncertainty -hold  10 [get_clocks {clk_core clk_fabric}]

# ============================================================================
# Mode
# ============================================================================
# Test mode bypasses the reset synchronizers and shift selects the scan
# inputs of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
# The tester holds both resets inactive while the chains shift.
set_case_analysis 1 [get_ports {rst_core_n rst_fabric_n}]

# ============================================================================
# Interfaces, resets and crossings
# ============================================================================
source constraints/rayne_tbu_interfaces.sdc

# ============================================================================
# Scan ports
# ============================================================================
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

set_input_delay  {*}$outside_core   -max 2000 [get_ports $core_scan_in]
set_input_delay  {*}$outside_core   -min 0    [get_ports $core_scan_in]
set_input_delay  {*}$outside_fabric -max 2000 [get_ports {scan_in[15]}]
set_input_delay  {*}$outside_fabric -min 0    [get_ports {scan_in[15]}]

set_output_delay {*}$outside_core   -max 2000 [get_ports $core_scan_out]
set_output_delay {*}$outside_core   -min 0    [get_ports $core_scan_out]
set_output_delay {*}$outside_fabric -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$outside_fabric -min 0    [get_ports {scan_out[15]}]
