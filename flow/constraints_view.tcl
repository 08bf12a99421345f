# ============================================================================
# constraints_view.tcl  Constraints of one mode and corner for the SoC top
# ============================================================================

# The mode's own constraints are read on the routed netlist and its
# extracted wires and written out whole, so that the top needs none of the
# files that they source. Each corner gets a view of its own, because the
# port budgets hang on the register nearest the mean clock arrival at that
# corner, which sign-off finds at each corner again.
set mode   $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set sdc    $::env(VIEW_SDC_FILE)

foreach lib $::env(VIEW_LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(RESULTS_DIR)/6_final.v
link_design rayne_tbu
read_spef $::env(RESULTS_DIR)/6_final.spef

set ::clock_tree_built 1
read_sdc constraints/rayne_tbu_$mode.sdc
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $sdc
