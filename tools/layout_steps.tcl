# ============================================================================
# layout_steps.tcl  Layout steps that need laypnr's own commands
# ============================================================================

# ============================================================================
# Clock tree
# ============================================================================
# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
proc build_clock_tree {buffers root_buffer max_skew} {
    clock_tree_synthesis \
        -buf_list   $buffers \
        -root_buf   $root_buffer \
        -max_skew   $max_skew \
        -no_inverters \
        -apply_ndr  none
}

# The router and the later repairs keep these nets to the layer range,
# and nets behind new buffers take it over.
proc keep_nets_on_layers {nets layers} {
    set_net_routing -layers $layers [get_nets $nets]
}

# ============================================================================
# Extraction
# ============================================================================
# The parasitics go straight to the timer, without a SPEF on disk.
proc extract_for_timing {rules} {
    extract_parasitics -ext_model_file $rules -for_timing
}

# ============================================================================
# Routed repair
# ============================================================================
# Repairs setup, hold and limits on extracted wires, routes the changes,
# extracts again and undoes a round that does not gain. A hold setup margin,
# where given, is the setup slack that the hold repair leaves on every path
# through a cell that it adds.
proc repair_on_routed_wires {args} {
    set options [dict merge {-setup_margin 0 -hold_margin 0 -hold_setup_margin "" -seed 1} $args]
    set hold_args {}
    if {[dict get $options -hold_setup_margin] ne ""} {
        set hold_args [list -hold_args [list -setup_margin [dict get $options -hold_setup_margin]]]
    }
    repair_routed_timing \
        -setup_margin [dict get $options -setup_margin] \
        -hold_margin  [dict get $options -hold_margin] \
        -extract_args [list -ext_model_file [dict get $options -rules]] \
        -route_args   [list -or_seed [dict get $options -seed]] \
        {*}$hold_args
}

# ============================================================================
# Written views
# ============================================================================
# The models are read by the open timer at the top, which times the inputs
# of a gate one by one. laypnr times inputs that carry one signal as
# switching together unless told otherwise, and then gave tcu_req_valid a
# clock-to-output 5 ps below the open timer's at FF.
proc time_inputs_one_by_one {} {
    set_joint_inputs 0
}

# laypnr heads each file it writes with its own name and version, and adds
# comments of its own to a timing model. Both are taken out before the view
# gets the project's header.
proc strip_tool_marks {path} {
    set file [open $path]
    set lines [split [read $file] \n]
    close $file

    set kept {}
    foreach line $lines {
        if {[string match "*generated-by: laypnr*" $line]} continue
        if {[regexp {^\s*/\*.*\*/\s*$} $line]} continue
        lappend kept $line
    }

    set file [open $path w]
    puts -nonewline $file [join $kept \n]
    close $file
}
