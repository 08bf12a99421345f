# ============================================================================
# route.tcl  Antenna check and detailed route
# ============================================================================

set ::clock_tree_built 1
source flow/setup.tcl
read_design $results_dir/5_1_grt.odb
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Detailed route
# ============================================================================
detailed_route \
    -output_drc $reports_dir/5_2_route.drc.rpt \
    -or_seed    $route_seed \
    -verbose    1

# ============================================================================
# Antennas
# ============================================================================
# The kit's technology LEF has no antenna rules, so the check is expected to
# find nothing. Any violation is repaired with metal bridges, since the kit
# has no diode cell.
if {[check_antennas -report_file $reports_dir/5_2_route.antenna.rpt]} {
    repair_antennas -jumper_only
    detailed_route -output_drc $reports_dir/5_2_route.drc.rpt -or_seed $route_seed
    check_antennas -report_file $reports_dir/5_2_route.antenna.rpt
}

# ============================================================================
# Results
# ============================================================================
global_connect
write_db $results_dir/5_2_route.odb
