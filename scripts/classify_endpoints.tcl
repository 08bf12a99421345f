# ============================================================================
# classify_endpoints.tcl  Setup endpoints at the slow corner, by class
# ============================================================================
# Times one database at the slow corner with the functional constraints and
# counts the setup endpoints whose slack lies under a threshold, by class of
# their worst path:
#   in:IF      from an input port of interface IF (s_axi, m_axi, tcu, ahb, ...)
#   out:IF     to an output port of interface IF
#   ram_stage  from a macro's read data into a register
#   macro_in   into a macro input pin
#   gate_en    into a clock gate's enable
#   reg_reg    from a register to a register
# A path from a port to a port counts under its input.
#
# Environment:
#   CLASSIFY_DATABASE  the .odb to read
#   CLASSIFY_SPEF      parasitics to read; without it the wires are estimated
#                      from the placement (or the global routes, with
#                      CLASSIFY_WIRES=global)
#   CLASSIFY_PROPAGATED 1 once the clock tree is built
#   CLASSIFY_THRESHOLD slack in ps under which an endpoint counts (default 0)
#   CLASSIFY_REPORT    the report to write
#   CLASSIFY_LIMIT     most endpoints searched (default 20000)

source flow/setup.tcl
if {[info exists ::env(CLASSIFY_PROPAGATED)] && $::env(CLASSIFY_PROPAGATED)} {
    set ::clock_tree_built 1
}
read_design $::env(CLASSIFY_DATABASE)
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}
if {[info exists ::env(CLASSIFY_SPEF)] && $::env(CLASSIFY_SPEF) ne ""} {
    read_spef $::env(CLASSIFY_SPEF)
    # The budgets hang on the mean arrival, which follows the parasitics.
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
} elseif {[info exists ::env(CLASSIFY_WIRES)] && $::env(CLASSIFY_WIRES) eq "global"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set threshold [expr {[info exists ::env(CLASSIFY_THRESHOLD)] ? $::env(CLASSIFY_THRESHOLD) : 0}]
set limit     [expr {[info exists ::env(CLASSIFY_LIMIT)] ? $::env(CLASSIFY_LIMIT) : 20000}]
set period    [get_property [get_clocks clk_core] period]

proc interface_of {name} {
    if {[regexp {^(s_axi|m_axi|tcu|ahb|scan|rst)_} $name -> prefix]} {
        return $prefix
    }
    if {[regexp {^scan_(in|out)} $name]} {
        return scan
    }
    return other
}

proc pin_class {pin} {
    # port, macro, gate or register, for the pin of a path's start or end
    if {[get_property $pin is_port]} {
        return port
    }
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    if {[string match fakeram* $master]} {
        return macro
    }
    if {[string match ICG* $master]} {
        return gate
    }
    return register
}

set paths [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 \
               -slack_max [expr {$threshold - 1e-6}] -sort_by_slack]
set classes {}
set rows {}
foreach path $paths {
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set start_name [get_full_name $start]
    set end_name   [get_full_name $end]
    set start_kind [pin_class $start]
    set end_kind   [pin_class $end]
    if {$start_kind eq "port"} {
        set class "in:[interface_of $start_name]"
    } elseif {$end_kind eq "port"} {
        set class "out:[interface_of $end_name]"
    } elseif {$start_kind eq "macro"} {
        set class ram_stage
    } elseif {$end_kind eq "macro"} {
        set class macro_in
    } elseif {$end_kind eq "gate"} {
        set class gate_en
    } else {
        set class reg_reg
    }
    if {![dict exists $classes $class]} {
        dict set classes $class [list 0 $slack 0.0 $start_name $end_name]
    }
    lassign [dict get $classes $class] count worst total worst_start worst_end
    incr count
    set total [expr {$total + $slack}]
    if {$slack < $worst} {
        set worst $slack
        set worst_start $start_name
        set worst_end $end_name
    }
    dict set classes $class [list $count $worst $total $worst_start $worst_end]
    lappend rows [format "%9.1f  %-10s %s -> %s" $slack $class $start_name $end_name]
}

set out [open $::env(CLASSIFY_REPORT) w]
puts $out "# Setup endpoints at SS under [format %.1f $threshold] ps of slack, clk_core period [format %.1f $period] ps"
puts $out "# database $::env(CLASSIFY_DATABASE)"
if {[llength $paths] >= $limit} {
    puts $out "# INCOMPLETE: the search stopped at $limit endpoints"
}
puts $out [format "%-12s %9s %10s %12s  %s" class endpoints "worst ps" "total ps" "worst path"]
set all 0
set all_total 0.0
foreach class [lsort [dict keys $classes]] {
    lassign [dict get $classes $class] count worst total worst_start worst_end
    puts $out [format "%-12s %9d %10.1f %12.1f  %s -> %s" $class $count $worst $total $worst_start $worst_end]
    incr all $count
    set all_total [expr {$all_total + $total}]
}
puts $out [format "%-12s %9d %10s %12.1f" all $all "" $all_total]
puts $out ""
puts $out "# endpoints, worst first"
foreach row $rows {
    puts $out $row
}
close $out
puts "endpoints under [format %.1f $threshold] ps: $all"
