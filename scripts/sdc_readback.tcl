# ============================================================================
# sdc_readback.tcl  One mode's constraints timed on the netlist and SPEF views
# ============================================================================

set mode     $::env(READBACK_MODE)
set corner   $::env(READBACK_CORNER)
set source   $::env(READBACK_SOURCE)
set sdc_file $::env(READBACK_SDC)
set out_file $::env(READBACK_RESULT)

foreach file [list $sdc_file $::env(READBACK_NETLIST) $::env(READBACK_SPEF)] {
    if {![file readable $file]} {
        error "missing input $file"
    }
}
if {$source ni {view sources}} {
    error "READBACK_SOURCE is $source, not view or sources"
}

# ============================================================================
# Netlist, libraries and parasitics
# ============================================================================
foreach lib $::env(READBACK_LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(READBACK_NETLIST)
link_design rayne_tbu
read_spef $::env(READBACK_SPEF)

# ============================================================================
# Constraints
# ============================================================================
# The SDC view holds its clocks as propagated and its budgets with a fixed
# reference pin. The sources are read as sign-off reads them, after the tree
# and with every clock propagated. Every message of read_sdc is kept, since
# a name that matches nothing is only a warning to the timer.
if {$source eq "sources"} {
    set ::clock_tree_built 1
}
set messages ""
if {[catch {with_output_to_variable messages [list read_sdc $sdc_file]} failure]} {
    append messages "\nError: $failure"
}
if {$source eq "sources"} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Figures
# ============================================================================
set file [open $out_file w]
puts $file "read: $sdc_file"
puts $file "read: $::env(READBACK_NETLIST)"
puts $file "read: $::env(READBACK_SPEF)"
foreach line [split [string trim $messages] \n] {
    if {[string trim $line] ne ""} {
        puts $file "message: [string trim $line]"
    }
}
foreach {figure delay} {setup max hold min} {
    puts $file [format "figure %s_slack_%s_%s %.2f" $figure $mode $corner [expr {[sta::worst_slack_cmd $delay] * 1e12}]]
}
puts $file [format "figure endpoints_%s_%s %d" $mode $corner [sta::endpoint_count]]
close $file
puts "read-back of $sdc_file written to $out_file"
