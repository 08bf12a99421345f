# ============================================================================
# rayne_tbu_capture.sdc  Scan capture mode constraints
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================
# The tester drives both clock pins from one 100 MHz source, as in shift, and
# pulses them together on the capture edge.
create_clock -name clk_core   -period 10000 [get_ports clk_core]
create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]

set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -setup 75 [get_clocks clk_fabric]
set_clock_uncertainty -hold  10 [get_clocks {clk_core clk_fabric}]

# ============================================================================
# Mode
# ============================================================================
# Test mode bypasses the reset synchronizers, and with the scan enable low
# every flop takes its functional input and the clock gates follow their
# enables.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Interfaces, resets and crossings
# ============================================================================
source constraints/rayne_tbu_interfaces.sdc

# ============================================================================
# Clock crossings
# ============================================================================
# The functional exceptions between the clocks are taken back, because both
# clocks share the tester's edge and a crossing flop must capture the value
# that the pattern predicts.
unset_path_exceptions -from [get_clocks clk_core]   -to [get_clocks clk_fabric]
unset_path_exceptions -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# ============================================================================
# Resets
# ============================================================================
# The bypass carries each reset pin straight to the reset terms of the flops
# and to the clear pins of the synchronizer flops, so the pins are timed as
# tester inputs: setup and hold at the flops, recovery and removal at the
# clears. The tester drives them on the timing of the scan inputs, at most
# 2 ns after a clock edge and never before it.
unset_path_exceptions -from [get_ports {rst_core_n rst_fabric_n}]

set_input_delay {*}$outside_core   -max 2000 [get_ports rst_core_n]
set_input_delay {*}$outside_core   -min 0    [get_ports rst_core_n]
set_input_delay {*}$outside_fabric -max 2000 [get_ports rst_fabric_n]
set_input_delay {*}$outside_fabric -min 0    [get_ports rst_fabric_n]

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
