# ============================================================================
# rayne_tbu_interfaces.sdc  Port budgets, derates, resets and crossings
# ============================================================================

# ============================================================================
# Derates
# ============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# ============================================================================
# Drivers and loads
# ============================================================================
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree
# is built, and from the ideal clock before.
source /opt/signoff/sdc.tcl
set outside_core   [at_mean_arrival clk_core]
set outside_fabric [at_mean_arrival clk_fabric]

# ============================================================================
# Upstream AXI (s_axi, clk_core)
# ============================================================================
set upstream_in  [get_ports -filter {direction == input}  s_axi_*]
set upstream_out [get_ports -filter {direction == output} s_axi_*]

set_input_delay  {*}$outside_core -max 470 $upstream_in
set_input_delay  {*}$outside_core -min 0   $upstream_in
set_output_delay {*}$outside_core -max 470 $upstream_out
set_output_delay {*}$outside_core -min 0   $upstream_out

# ============================================================================
# Downstream AXI (m_axi, clk_core)
# ============================================================================
set downstream_in  [get_ports -filter {direction == input}  m_axi_*]
set downstream_out [get_ports -filter {direction == output} m_axi_*]

set_input_delay  {*}$outside_core -max 590 $downstream_in
set_input_delay  {*}$outside_core -min 0   $downstream_in
set_output_delay {*}$outside_core -max 590 $downstream_out
set_output_delay {*}$outside_core -min 0   $downstream_out

# ============================================================================
# TCU credit link (tcu, clk_core)
# ============================================================================
set link_in  [get_ports -filter {direction == input}  tcu_*]
set link_out [get_ports -filter {direction == output} tcu_*]

set_input_delay  {*}$outside_core -max 590 $link_in
set_input_delay  {*}$outside_core -min 0   $link_in
set_output_delay {*}$outside_core -max 590 $link_out
set_output_delay {*}$outside_core -min 0   $link_out

# ============================================================================
# AHB-Lite slave (ahb, clk_fabric)
# ============================================================================
set register_in  [get_ports -filter {direction == input}  ahb_*]
set register_out [get_ports -filter {direction == output} ahb_*]

set_input_delay  {*}$outside_fabric -max 1125 $register_in
set_input_delay  {*}$outside_fabric -min 0    $register_in
set_output_delay {*}$outside_fabric -max 1125 $register_out
set_output_delay {*}$outside_fabric -min 0    $register_out

# ============================================================================
# Resets
# ============================================================================
# Both resets are asserted asynchronously. They reach the reset synchronizers
# and the gates that force the handshake outputs low, so each path is bounded
# to one core period of the grade instead of a cycle of either clock. The
# zero input delays only give each reset a clock of its own domain.
source constraints/rayne_tbu_period.sdc
set_input_delay {*}$outside_core   0 [get_ports rst_core_n]
set_input_delay {*}$outside_fabric 0 [get_ports rst_fabric_n]
set_max_delay $clk_core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n}]
# Release is synchronized in each domain, so no hold relation exists.
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]

# ============================================================================
# Clock crossings
# ============================================================================
# clk_core and clk_fabric are asynchronous. Every crossing ends in a
# synchronizer or a register that a synchronized handshake qualifies, so the
# data path is bounded to one core period of the grade.
set_max_delay $clk_core_period -ignore_clock_latency -from [get_clocks clk_core]   -to [get_clocks clk_fabric]
set_max_delay $clk_core_period -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_core]   -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
