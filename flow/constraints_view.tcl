# ============================================================================
# constraints_view.tcl  Constraints of one mode for the SoC top
# ============================================================================

# The mode's own constraints are read on the extracted wires of the routed
# layout and written out whole, so that the top needs none of the files
# that they source.
source flow/settings.tcl
source $::env(LAYOUT_STEPS)
set_thread_count $thread_count

set mode $::env(VIEW_MODE)
set sdc  $::env(VIEWS_DIR)/rayne_tbu_$mode.sdc

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

set ::clock_tree_built 1
read_sdc constraints/rayne_tbu_$mode.sdc
set_propagated_clock [all_clocks]

write_sdc $sdc
strip_tool_marks $sdc
