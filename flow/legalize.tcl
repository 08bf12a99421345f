# ============================================================================
# legalize.tcl  Port buffers, repair and legal placement
# ============================================================================

source flow/setup.tcl
read_design $results_dir/3_2_stitch.odb

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

buffer_ports
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

global_connect
write_db  $results_dir/3_3_place.odb
write_def $results_dir/3_3_place.def
