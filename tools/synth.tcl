# ============================================================================
# synth.tcl  Synthesis of rayne_tbu at the slow corner
# ============================================================================

set top        $env(DESIGN_TOP)
set out_dir    $env(SYNTH_DIR)
set netlist    $env(SYNTH_NETLIST)

# ============================================================================
# Libraries
# ============================================================================
# Standard cells come first because the first library sets the time unit
# (ps), and the macros, whose views are in ns, come last.
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $env(SYNTH_DONT_USE)
set_thread_count $env(SYNTH_THREADS)

# ============================================================================
# Design rules
# ============================================================================
# Registers pair by name with the RTL, keep their polarity and stay even
# where they are constant or equal to another, so that every RTL register
# can be found in the netlist by the equivalence and sign-off checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H} -per_port
set_reset_inputs {rst_core_n rst_fabric_n}

# The unit count keeps every module, with logic optimised across borders so
# that the cells, though grouped by module, match the flat build.
set by_unit [expr {[info exists env(SYNTH_BY_UNIT)] && $env(SYNTH_BY_UNIT)}]
if {$by_unit} {
    set_keep_hierarchy -all -across
}

# ============================================================================
# Read and constrain
# ============================================================================
read_rtl -top $top {*}$env(RTL_FILES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# ============================================================================
# Build
# ============================================================================
# Three builds at high effort, of which the estimate keeps the best. The
# worst path, three cells from the port reset synchronizer to the handshake
# outputs, moves by up to 19 ps between draws of the cells. The unit count
# takes the same settings so that its cells match the flat build.
set build_options {-effort high -tries 3}
if {$by_unit} {
    synthesize {*}$build_options
} else {
    synthesize {*}$build_options -stages $out_dir/stages
    write_hints $out_dir/hints
}

# ============================================================================
# Reports and results
# ============================================================================
report_results                > $out_dir/results.rpt
report_cell_usage             > $out_dir/cell_usage.rpt
report_checks -path_count 20  > $out_dir/checks.rpt
report_estimate               > $out_dir/estimate.rpt
write_netlist $netlist
