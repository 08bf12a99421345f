# ============================================================================
# check_clock.tcl  Clock insertion and skew at SS over every sink
# ============================================================================

# The stage comes in CLOCK_STAGE, and tighter bounds in ps, for a test, in
# CLOCK_INSERTION_PS and CLOCK_SKEW_PS. The stage's database is read with the
# slow libraries alone. A routed stage is timed on its extracted wires, any
# other on estimated ones.
source flow/settings.tcl
source $::env(LAYOUT_STEPS)
set_thread_count $thread_count

set stage         $::env(CLOCK_STAGE)
set insertion_max 350.0
set skew_max      80.0
if {[info exists ::env(CLOCK_INSERTION_PS)] && $::env(CLOCK_INSERTION_PS) ne ""} {
    set insertion_max $::env(CLOCK_INSERTION_PS)
}
if {[info exists ::env(CLOCK_SKEW_PS)] && $::env(CLOCK_SKEW_PS) ne ""} {
    set skew_max $::env(CLOCK_SKEW_PS)
}

set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set platform_dir $::env(PLATFORM_DIR)

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $results_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_for_timing $platform_dir/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

# ============================================================================
# Latency of each sink
# ============================================================================
# The late arrival of the rising edge at each register and macro clock pin,
# derates included, counted from the clock port.
proc sink_latency {pin clock} {
    set head "([get_name $clock] ^) r "
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return $late
}

set report_file $reports_dir/$stage.clock.rpt
if {[info exists ::env(CLOCK_REPORT)] && $::env(CLOCK_REPORT) ne ""} {
    set report_file $::env(CLOCK_REPORT)
}
set report  [open $report_file w]
set failed  0
set checked 0
# Macro clock pins count as sinks whether or not the timer lists them with
# the registers.
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_pins [get_pins "[$inst getName]/$macro_clock_pin"]
    }
}

foreach clock [all_clocks] {
    set name     [get_name $clock]
    set sinks    [all_registers -clock $clock -clock_pins]
    if {$name eq "clk_core"} {
        foreach pin $macro_pins {
            if {$pin ni $sinks} {
                lappend sinks $pin
            }
        }
    }
    set latest   ""
    set earliest ""
    set missing  0
    set macros   {}
    foreach pin $sinks {
        set latency [sink_latency $pin $clock]
        if {$latency eq ""} {
            incr missing
            continue
        }
        if {$pin in $macro_pins} {
            lappend macros $latency
        }
        if {$latest eq "" || $latency > [lindex $latest 0]} {
            set latest [list $latency [get_full_name $pin]]
        }
        if {$earliest eq "" || $latency < [lindex $earliest 0]} {
            set earliest [list $latency [get_full_name $pin]]
        }
    }
    if {$latest eq "" || $missing} {
        puts $report "FAIL $name: $missing of [llength $sinks] sinks have no clock arrival"
        incr failed
        continue
    }
    incr checked
    set insertion [lindex $latest 0]
    set skew      [expr {$insertion - [lindex $earliest 0]}]
    puts $report [format "%-12s sinks %6d" $name [llength $sinks]]
    puts $report [format "%-12s latest   %7.1f ps  %s" $name $insertion [lindex $latest 1]]
    puts $report [format "%-12s earliest %7.1f ps  %s" $name [lindex $earliest 0] [lindex $earliest 1]]
    if {[llength $macros]} {
        puts $report [format "%-12s macros   %7.1f to %.1f ps at %d clock pins" $name \
            [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros] [llength $macros]]
    }
    set verdict [expr {$insertion <= $insertion_max ? "PASS" : "FAIL"}]
    puts $report [format "%s %-12s insertion %7.1f ps, limit %.1f ps" $verdict $name $insertion $insertion_max]
    if {$verdict eq "FAIL"} {
        incr failed
    }
    set verdict [expr {$skew <= $skew_max ? "PASS" : "FAIL"}]
    puts $report [format "%s %-12s skew      %7.1f ps, limit %.1f ps" $verdict $name $skew $skew_max]
    if {$verdict eq "FAIL"} {
        incr failed
    }
}
close $report

set file [open $report_file]
puts -nonewline [read $file]
close $file
if {$failed || !$checked} {
    error "clock check of $stage failed"
}
puts "clock check of $stage passed"
