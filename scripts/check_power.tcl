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

# ============================================================================
# Connectivity
# ============================================================================
# Every cell with a Liberty view, its connected pins, the driver of each net
# and the data inputs of each cell. Clock pins are left out of the inputs so
# that a search along the data paths never enters the clock tree.
set cell_pins   {}
set cells_list  {}
set inst_of     [dict create]
set driver_of   [dict create]
set inputs_of   [dict create]
set loads_of    [dict create]
set outputs_of  [dict create]
set clock_cells [dict create]
set kind_of     [dict create]
foreach inst [get_cells *] {
    set lib_cell [get_property $inst liberty_cell]
    if {$lib_cell in {"" NULL}} {
        continue
    }
    set name [get_full_name $inst]
    lappend cells_list $name
    dict set inst_of $name $inst
    if {[get_property $lib_cell is_memory]} {
        dict set kind_of $name macro
    } elseif {[get_property $lib_cell is_sequential]} {
        dict set kind_of $name register
    } else {
        dict set kind_of $name logic
    }
    dict set inputs_of $name {}
    dict set outputs_of $name {}
    foreach pin [get_pins -of_objects $inst] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL}} {
            continue
        }
        set net_name [get_full_name $net]
        lappend cell_pins $name [get_property $pin name] $net_name
        if {[get_property $pin direction] eq "output"} {
            dict set driver_of $net_name $name
            dict lappend outputs_of $name $net_name
            if {[sta::is_clock $pin]} {
                dict set clock_cells $name 1
            }
        } elseif {![sta::is_clock $pin]} {
            dict lappend inputs_of $name $net_name
            dict lappend loads_of $net_name $name
        }
    }
}

# Macro read path: the read data of the macros and the logic that it feeds up
# to the next register. The macro models drive their outputs to X after every
# edge without a read, so this part of the netlist is unknown whenever its
# macro is not read.
set read_path [dict create]
set pending {}
foreach name $cells_list {
    if {[dict get $kind_of $name] eq "macro"} {
        lappend pending {*}[dict get $outputs_of $name]
    }
}
while {[llength $pending] > 0} {
    set next {}
    foreach net $pending {
        if {[dict exists $read_path $net]} {
            continue
        }
        dict set read_path $net 1
        if {![dict exists $loads_of $net]} {
            continue
        }
        foreach load [dict get $loads_of $net] {
            if {[dict get $kind_of $load] eq "logic"} {
                lappend next {*}[dict get $outputs_of $load]
            }
        }
    }
    set pending $next
}

# ============================================================================
# Units
# ============================================================================
# A cell belongs to the top-level instance (u_*) in its name. Cells that
# synthesis and the layout named on their own take the unit of the nearest
# named cell that they feed, and failing that of the cell that drives them.
# Unnamed cells on the clock tree are reported as clock buffers.
set unit_of [dict create]
set pending {}
foreach name [lsort $cells_list] {
    if {[regexp {^(u_[^./]+)[./]} $name -> unit]} {
        dict set unit_of $name $unit
        lappend pending $name
    }
}
if {[llength $pending] == 0} {
    error "no cell of the netlist belongs to a u_* instance"
}
while {[llength $pending] > 0} {
    set next {}
    foreach name $pending {
        foreach net [dict get $inputs_of $name] {
            if {![dict exists $driver_of $net]} {
                continue
            }
            set driver [dict get $driver_of $net]
            if {![dict exists $unit_of $driver] && ![dict exists $clock_cells $driver]} {
                dict set unit_of $driver [dict get $unit_of $name]
                lappend next $driver
            }
        }
    }
    set pending $next
}
set changed 1
while {$changed} {
    set changed 0
    foreach name $cells_list {
        if {[dict exists $unit_of $name] || [dict exists $clock_cells $name]} {
            continue
        }
        foreach net [dict get $inputs_of $name] {
            if {[dict exists $driver_of $net] && [dict exists $unit_of [dict get $driver_of $net]]} {
                dict set unit_of $name [dict get $unit_of [dict get $driver_of $net]]
                set changed 1
                break
            }
        }
    }
}
foreach name $cells_list {
    if {![dict exists $unit_of $name]} {
        dict set unit_of $name [expr {[dict exists $clock_cells $name] ? "clock buffers" : "top"}]
    }
}
set units [lsort -unique [dict values $unit_of]]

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
    global cell_pins bench_dut read_path
    set in [open $source]
    set header {}
    set activity [dict create]
    set path {}
    set in_net 0
    set unknown_time 0
    set read_unknown 0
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
                set net [string map {\\ {}} $name]
                dict set activity $net [list $t0 $t1 $tx $tc]
                set unknown_time [expr {$unknown_time + $tx}]
                if {[dict exists $read_path $net]} {
                    set read_unknown [expr {$read_unknown + $tx}]
                }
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
    set net_time [expr {double($duration) * [dict size $activity]}]
    return [list $duration [expr {100.0 * $unknown_time / $net_time}] [expr {100.0 * $read_unknown / $net_time}]]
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
set corner [sta::cmd_corner]
foreach name {idle load25 full_load} {
    set source   [dict get $runs $name]
    set expanded [file rootname $source].pins.saif
    lassign [expand_activity $source $expanded] duration unknown_share read_share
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

    # Standard cells by unit
    set by_unit [dict create]
    foreach unit $units {
        dict set by_unit $unit 0.0
    }
    foreach cell $cells_list {
        if {[dict get $kind_of $cell] eq "macro"} {
            continue
        }
        set unit [dict get $unit_of $cell]
        dict set by_unit $unit [expr {[dict get $by_unit $unit] + [lindex [sta::instance_power [dict get $inst_of $cell] $corner] 3]}]
    }
    set unit_sum [tcl::mathop::+ {*}[dict values $by_unit]]
    if {abs($unit_sum - $cells) > 1e-3 * $cells} {
        error "the units of $name add up to [format %.4f [expr {$unit_sum * 1e3}]] mW, not to the\
               [format %.4f [expr {$cells * 1e3}]] mW of its standard cells"
    }

    dict set power $name [dict create cells $cells leakage $leakage macro $macro annotated $annotated \
        window [expr {$duration * 1e-3}] unknown $unknown_share read_unknown $read_share \
        clock [lindex [dict get $groups Clock] 3] registers [lindex [dict get $groups Sequential] 3] \
        logic [lindex [dict get $groups Combinational] 3] units $by_unit]
}

# ============================================================================
# Report
# ============================================================================
proc mw {value} {
    return [format %.3f [expr {$value * 1e3}]]
}

set run_names {idle load25 full_load}
set full [dict get $power full_load cells]
set out [open $report w]
set verdict PASS
puts $out "Standard-cell power at the typical corner, routed netlist and extracted wires"
puts $out "run: $run_label"
if {[info exists ::env(POWER_BENCH)]} {
    puts $out "bench: $::env(POWER_BENCH)"
}
puts $out ""

puts $out "Power by group (mW)"
puts $out [format "%-10s %10s %10s %10s %10s %10s %10s %10s %8s" \
               Run "Clock" "Registers" "Logic" "Cells" "Leakage" "Macros" "Window ns" "Pins"]
foreach name $run_names {
    set run [dict get $power $name]
    puts $out [format "%-10s %10s %10s %10s %10s %10s %10s %10.1f %8d" $name \
                   [mw [dict get $run clock]] [mw [dict get $run registers]] [mw [dict get $run logic]] \
                   [mw [dict get $run cells]] [format %.4f [expr {[dict get $run leakage] * 1e3}]] \
                   [mw [dict get $run macro]] [dict get $run window] [dict get $run annotated]]
}
puts $out ""

puts $out "Net time at X in the window (% of all net time)"
puts $out [format "%-10s %10s %12s %10s" Run "All nets" "Read path" "Elsewhere"]
foreach name $run_names {
    set run [dict get $power $name]
    puts $out [format "%-10s %9.2f%% %11.2f%% %9.2f%%" $name [dict get $run unknown] [dict get $run read_unknown] \
                   [expr {[dict get $run unknown] - [dict get $run read_unknown]}]]
}
puts $out ""

puts $out "Standard-cell power by unit (mW)"
puts $out [format "%-16s %10s %10s %10s %10s %10s" Unit idle load25 full_load "idle/full" "load25/full"]
foreach unit $units {
    set row {}
    foreach name $run_names {
        lappend row [dict get $power $name units $unit]
    }
    lassign $row idle load full_load
    set idle_share [expr {$full_load > 0 ? [format %.1f%% [expr {100.0 * $idle / $full_load}]] : "-"}]
    set load_share [expr {$full_load > 0 ? [format %.1f%% [expr {100.0 * $load / $full_load}]] : "-"}]
    puts $out [format "%-16s %10s %10s %10s %10s %10s" $unit [mw $idle] [mw $load] [mw $full_load] \
                   $idle_share $load_share]
}
puts $out ""

puts $out "Ratios to full load"
puts $out [format "%-10s %10s %10s  %s" Run "Cells mW" "Share" "Verdict"]
foreach {name limit} [list idle $idle_limit load25 $load_limit full_load {}] {
    set cells [dict get $power $name cells]
    set share [expr {100.0 * $cells / $full}]
    if {$limit eq ""} {
        set judged "reference"
    } elseif {$share <= $limit} {
        set judged "PASS <= $limit%"
    } else {
        set judged "FAIL > $limit%"
        set verdict FAIL
    }
    puts $out [format "%-10s %10s %9.1f%%  %s" $name [mw $cells] $share $judged]
}
puts $out ""
puts $out "Nets at X count as not switching. The read path holds the macro outputs and the logic before the RAM"
puts $out "stage registers. The macro models hold their outputs between reads in these runs."
puts $out ""
puts $out "$verdict power ratios"
close $out

set in [open $report]
puts [read $in]
close $in
if {$verdict ne "PASS"} {
    exit 1
}
