# ============================================================================
# report_timing.tcl  Slow-corner timing of one stage's database
# ============================================================================

source flow/setup.tcl
set stage $::env(STAGE)
read_design $results_dir/$stage.odb
estimate_parasitics -placement

set report $reports_dir/$stage.timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5  -digits 1 >> $report

set summary [open $reports_dir/$stage.slack.rpt w]
foreach clock {clk_core clk_fabric} {
    set setup_paths [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
    set hold_paths  [find_timing_paths -path_group $clock -path_delay min -group_path_count 1]
    puts $summary [format "%-12s setup %9.1f ps   hold %9.1f ps" $clock \
        [get_property [lindex $setup_paths 0] slack] [get_property [lindex $hold_paths 0] slack]]
}
puts $summary [format "%-12s %9.1f ps" "wns" [sta::worst_slack -max]]
puts $summary [format "%-12s %9.1f ps" "tns" [sta::total_negative_slack -max]]
puts $summary [format "%-12s %9.1f ps" "hold wns" [sta::worst_slack -min]]
close $summary

check_setup -verbose > $reports_dir/$stage.check_setup.rpt
