# ============================================================================
# check_power.tcl  Standard-cell power of the idle, 25% and full-load runs
# ============================================================================

set netlist    $::env(POWER_NETLIST)
set spef       $::env(POWER_SPEF)
set runs_file  $::env(POWER_RUNS)
set report     $::env(POWER_REPORT)
set run_label  $::env(CHECK_RUN)
set bench_dut  rayne_tbu_tb/dut
set idle_limit 15.0
set load_limit 45.0

set_thread_count 4

# ============================================================================
# Routed netlist at the typical corner
# ============================================================================
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(TYPICAL_LIBS) {
    read_liberty $lib
}
read_verilog $netlist
link_design rayne_tbu
read_spef $spef
read_sdc $::env(FLOW_SDC)

# Connected pins of every cell
set cell_pins {}
foreach inst [get_cells *] {
    foreach pin [get_pins -of_objects $inst] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ni {"" NULL}} {
            lappend cell_pins [get_full_name $inst] [get_property $pin name] [get_full_name $net]
        }
    }
}

# ============================================================================
# Activity
# ============================================================================
# The simulator records toggles on the nets of the netlist and not on the
# ports of library cells, so each net's record is copied to every cell pin
# on it before the file is read. A net of the netlist without a record fails
# the check.
proc saif_name {name} {
    regsub -all {([].$/\\[])} $name {\\\1} escaped
    return $escaped
}

proc expand_activity {source target} {
    global cell_pins bench_dut
    set in [open $source]
    set header {}
    set activity [dict create]
    set path {}
    set in_net 0
    set unknown_time 0
    while {[gets $in line] >= 0} {
        set line [string trim $line]
        if {[regexp {^\((DURATION|TIMESCALE) ([^)]*)\)$} $line -> key value]} {
            dict set header $key $value
        } elseif {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
            lappend path [string map {\\ {}} $name]
        } elseif {$line eq "(NET"} {
            set in_net 1
        } elseif {$in_net && [regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} \
                              $line -> name t0 t1 tx tc]} {
            if {[join $path /] eq $bench_dut} {
                dict set activity [string map {\\ {}} $name] [list $t0 $t1 $tx $tc]
                set unknown_time [expr {$unknown_time + $tx}]
            }
        } elseif {$line eq ")"} {
            if {$in_net} {
                set in_net 0
            } else {
                set path [lrange $path 0 end-1]
            }
        } elseif {[regexp {^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|DIVIDER|VENDOR|VERSION|DATE)} $line]} {
            continue
        } elseif {$line ne ""} {
            close $in
            error "unparsed line in $source: $line"
        }
    }
    close $in
    foreach key {DURATION TIMESCALE} {
        if {![dict exists $header $key]} {
            error "$source has no $key"
        }
    }
    if {[dict size $activity] == 0} {
        error "$source holds no net of $bench_dut"
    }

    set out [open $target w]
    puts $out "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN )\n(DIVIDER / )"
    puts $out "(TIMESCALE [dict get $header TIMESCALE])\n(DURATION [dict get $header DURATION])"
    puts $out "(INSTANCE [string map {/ " (INSTANCE "} $bench_dut]"
    set missing {}
    set current {}
    foreach {inst pin net} $cell_pins {
        if {![dict exists $activity $net]} {
            lappend missing $net
            continue
        }
        if {$inst ne $current} {
            if {$current ne ""} {
                puts $out "))"
            }
            puts $out "(INSTANCE [saif_name $inst]\n(NET"
            set current $inst
        }
        lassign [dict get $activity $net] t0 t1 tx tc
        puts $out "([saif_name $pin] (T0 $t0) (T1 $t1) (TX $tx) (TC $tc))"
    }
    if {$current ne ""} {
        puts $out "))"
    }
    puts $out "[string repeat ")" [llength [split $bench_dut /]]])"
    close $out
    if {[llength $missing] > 0} {
        error "[llength [lsort -unique $missing]] nets have no activity in $source, for example [lindex $missing 0]"
    }
    set duration [dict get $header DURATION]
    return [list $duration [expr {100.0 * $unknown_time / ($duration * [dict size $activity])}]]
}

# ============================================================================
# Power of each run
# ============================================================================
# The standard cells are the sequential, combinational and clock groups. The
# macros are reported apart and left out of every ratio.
set runs [dict create]
set in [open $runs_file]
while {[gets $in line] >= 0} {
    if {[regexp {^\s*(#.*)?$} $line]} {
        continue
    }
    if {![regexp {^\s*(\S+)\s+(\S+)\s*$} $line -> name file]} {
        error "unparsed line in $runs_file: $line"
    }
    dict set runs $name $file
}
close $in
foreach name {idle load25 full_load} {
    if {![dict exists $runs $name]} {
        error "$runs_file names no activity for $name"
    }
}

set power [dict create]
foreach name {idle load25 full_load} {
    set source   [dict get $runs $name]
    set expanded [file rootname $source].pins.saif
    lassign [expand_activity $source $expanded] duration unknown_share
    read_saif -scope $bench_dut $expanded

    sta::with_output_to_variable text { report_activity_annotation }
    puts "Activity of $name\n$text"
    if {![regexp {saif\s+(\d+)} $text -> annotated]} {
        error "no annotation count after reading $expanded"
    }
    sta::with_output_to_variable text { report_power -digits 6 }
    puts "Power of $name\n$text"
    set groups [dict create]
    foreach line [split $text \n] {
        if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} \
                 $line -> group internal switching leakage total]} {
            dict set groups $group [list $internal $switching $leakage $total]
        }
    }
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        if {![dict exists $groups $group]} {
            error "the power report of $name has no $group row"
        }
    }
    set cells 0.0
    set leakage 0.0
    foreach group {Sequential Combinational Clock} {
        set cells   [expr {$cells + [lindex [dict get $groups $group] 3]}]
        set leakage [expr {$leakage + [lindex [dict get $groups $group] 2]}]
    }
    set macro [lindex [dict get $groups Macro] 3]
    set total [lindex [dict get $groups Total] 3]
    if {abs($cells + $macro + [lindex [dict get $groups Pad] 3] - $total) > 1e-3 * $total} {
        error "the groups of the power report of $name do not add up to its total"
    }
    dict set power $name [list $cells $leakage $macro $annotated [expr {$duration * 1e-3}] $unknown_share]
}

# ============================================================================
# Report
# ============================================================================
set full [lindex [dict get $power full_load] 0]
set out [open $report w]
set verdict PASS
puts $out "Standard-cell power at the typical corner, routed netlist and extracted wires"
puts $out "run: $run_label"
puts $out ""
puts $out [format "%-10s %10s %10s %10s %9s %8s %9s %8s  %s" \
               Run "Cells mW" "Leak mW" "Macro mW" "Window ns" "Pins" "Unknown" "Share" "Verdict"]
foreach {name limit} [list idle $idle_limit load25 $load_limit full_load {}] {
    lassign [dict get $power $name] cells leakage macro annotated window unknown_share
    set share [expr {100.0 * $cells / $full}]
    if {$limit eq ""} {
        set judged "reference"
    } elseif {$share <= $limit} {
        set judged "PASS <= $limit%"
    } else {
        set judged "FAIL > $limit%"
        set verdict FAIL
    }
    puts $out [format "%-10s %10.3f %10.4f %10.3f %9.1f %8d %8.1f%% %7.1f%%  %s" \
                   $name [expr {$cells * 1e3}] [expr {$leakage * 1e3}] [expr {$macro * 1e3}] \
                   $window $annotated $unknown_share $share $judged]
}
puts $out ""
puts $out "Unknown is the share of net time that the simulation spent at X, which counts as no switching."
puts $out ""
puts $out "$verdict power ratios"
close $out

set in [open $report]
puts [read $in]
close $in
if {$verdict ne "PASS"} {
    exit 1
}
