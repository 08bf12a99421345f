# ============================================================================
# finish.tcl  Routed checks, final database, DEF, netlist and SPEF
# ============================================================================

set ::clock_tree_built 1
source flow/setup.tcl
read_design $results_dir/5_3_eco.odb
set_propagated_clock [all_clocks]

# ============================================================================
# Routed checks
# ============================================================================
check_placement -verbose
drt::check_drc -output_file $reports_dir/6_final.drc.rpt
check_antennas -report_file $reports_dir/6_final.antenna.rpt

# ============================================================================
# Results
# ============================================================================
# The database and DEF are written ahead of extraction, which drops the
# router's patches from the session.
write_db      $results_dir/6_final.odb
write_def     $results_dir/6_final.def
write_verilog $results_dir/6_final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/6_final.spef
read_spef  $results_dir/6_final.spef

# The port budgets hang on the register nearest the mean clock arrival, so
# the constraints are read again on the extracted wires.
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Timing on extracted wires
# ============================================================================
set report $reports_dir/6_final.timing.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report

set summary [open $reports_dir/6_final.slack.rpt w]
foreach corner {slow fast} {
    puts $summary [format "%-5s setup %8.1f ps  tns %10.1f ps  hold %8.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner]]
}
close $summary
