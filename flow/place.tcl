# ============================================================================
# place.tcl  Timing-driven global placement
# ============================================================================

source flow/setup.tcl
read_design $results_dir/2_3_scan.odb

set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement \
    -timing_driven \
    -density $place_density

write_db $results_dir/3_1_global.odb
