# ============================================================================
# global_route.tcl  Global route, repair on its wires, and fill
# ============================================================================

set ::clock_tree_built 1
source flow/setup.tcl
read_design $results_dir/4_1_cts.odb
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Global route
# ============================================================================
# Overflow stops the stage, because no adjustment is asked to hide it.
global_route \
    -congestion_report_file $reports_dir/5_1_congestion.rpt \
    -verbose

# ============================================================================
# Repair on global wires
# ============================================================================
estimate_parasitics -global_routing
repair_design
repair_setup_only $setup_margin

# Hold is left to the routed repair, where the wires are known, but for the
# input ports, whose own buffers take the delay here in both modes that time
# them. Capture times the fabric reset against the core tree.
source flow/port_delay.tcl
delay_input_ports $port_hold_target $port_setup_guard
read_sdc $::env(CAPTURE_SDC)
set_propagated_clock [all_clocks]
delay_input_ports $port_hold_target $port_setup_guard rst_*
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose

global_route \
    -congestion_report_file $reports_dir/5_1_congestion.rpt \
    -verbose
estimate_parasitics -global_routing

# ============================================================================
# Fill
# ============================================================================
# Fill goes in ahead of detailed routing, so the router sees every cell that
# the final layout holds.
filler_placement $fill_cells
check_placement -verbose
global_connect

# ============================================================================
# Reports and results
# ============================================================================
set report $reports_dir/5_1_grt.timing.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $results_dir/5_1_grt.odb
