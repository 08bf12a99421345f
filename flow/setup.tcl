# ============================================================================
# setup.tcl  Libraries, settings and parasitics for every stage
# ============================================================================

source flow/settings.tcl
source $::env(LAYOUT_STEPS)
set_thread_count $thread_count

set platform_dir $::env(PLATFORM_DIR)
set results_dir  $::env(RESULTS_DIR)
set reports_dir  $::env(REPORTS_DIR)

# Stages from the clock tree on repair hold at the fast corner as well.
if {[info exists ::env(FAST_LIB_FILES)]} {
    define_corners slow fast
    foreach lib $::env(LIB_FILES) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIB_FILES) {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
}

# Reads the technology and cell views into an empty session, or the database
# of an earlier stage.
proc read_design {database} {
    if {$database eq ""} {
        foreach lef $::env(LEF_FILES) {
            read_lef $lef
        }
        read_verilog $::env(SYNTH_NETLIST)
        link_design $::design_top
    } else {
        read_db $database
    }
    read_sdc $::env(FLOW_SDC)
    source $::platform_dir/setRC.tcl
    set_dont_use $::dont_use_cells
}

# The platform's pattern list bars the kit's hold buffers with the other
# weak cells. Hold repair may use them, since one of them does the work of
# several plain buffers.
proc allow_hold_cells {allowed} {
    set cells [get_lib_cells $::hold_cells]
    if {$allowed} {
        unset_dont_use $cells
    } else {
        set_dont_use $cells
    }
}

# Hold waits for the routed repair. Setup repair on estimated wires would
# otherwise pad the hold misses that it sees, most of which the extracted
# wires do not confirm.
proc repair_setup_only {margin} {
    set endpoints [concat [all_registers] [all_outputs]]
    set_false_path -hold -to $endpoints
    repair_timing -setup -setup_margin $margin
    unset_path_exceptions -hold -to $endpoints
}
