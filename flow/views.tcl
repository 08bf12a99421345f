# ============================================================================
# views.tcl  Timing model of one corner for the SoC top
# ============================================================================

# Only the corner named in VIEW_CORNER is loaded, so that the model holds
# that corner's clock-to-output and not the slow one's.
source flow/settings.tcl
set_thread_count $thread_count

set corner    $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)

foreach lib $::env(VIEW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# The constraints are the functional ones without set_driving_cell, whose
# slow-library driver would be counted into every arc of the model.
set ::clock_tree_built 1
read_sdc $views_dir/rayne_tbu_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

write_timing_model -library_name rayne_tbu_$corner $views_dir/rayne_tbu_$corner.lib
if {$corner eq "SS"} {
    write_sdc $views_dir/rayne_tbu.sdc
}
