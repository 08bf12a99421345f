# ============================================================================
# power_breakdown.tcl  Full-load standard-cell power by part
# ============================================================================

set netlist     $::env(BREAKDOWN_NETLIST)
set spef        $::env(BREAKDOWN_SPEF)
set saif        $::env(BREAKDOWN_SAIF)
set signoff_dir $::env(BREAKDOWN_SIGNOFF)
set report_file $::env(BREAKDOWN_REPORT)
set run_label   $::env(BREAKDOWN_RUN)
set bench_dut   rayne_tbu_tb/dut

set table_file $signoff_dir/power/instances.tsv
set json_file  $signoff_dir/report.json
foreach file [list $netlist $spef $saif $table_file $json_file] {
    if {![file readable $file]} {
        error "missing input $file"
    }
}

set_thread_count 4

# ============================================================================
# Routed netlist at the typical corner
# ============================================================================
foreach lib $::env(TYPICAL_LIBS) {
    read_liberty $lib
}
read_verilog $netlist
link_design rayne_tbu
read_spef $spef
read_sdc $::env(FLOW_SDC)

# ============================================================================
# Parts
# ============================================================================
# A cell whose every output lies on a clock network belongs to the clock
# network, as in the timer's own clock group, and its switching power holds
# that of the clock nets that it drives. Hold cells carry the name that hold
# repair gives them. Macros are set aside, and so are fill and tap cells
# without a Liberty cell, which must draw no power.
set parts {clock_buffers clock_gates registers read_path logic hold_cells}
set part_names {
    clock_buffers "clock buffers"
    clock_gates   "clock gates"
    registers     "registers"
    read_path     "read-path logic"
    logic         "other logic"
    hold_cells    "hold and delay cells"
}

proc on_clock_network {inst} {
    set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
    if {![llength $outputs]} {
        return 0
    }
    foreach pin $outputs {
        if {![sta::is_clock $pin]} {
            return 0
        }
    }
    return 1
}

proc mw {watts} {
    format %.3f [expr {$watts * 1e3}]
}

set part_of [dict create]
set inst_of [dict create]
set counts  [dict create]

# Threshold voltage by the master's suffix
set vts       {LVT RVT SLVT}
set vt_names  {L LVT R RVT SL SLVT}
set vt_of     [dict create]
set vt_counts [dict create LVT 0 RVT 0 SLVT 0]
foreach inst [get_cells *] {
    set lib_cell [get_property $inst liberty_cell]
    set name [string map {\\ {}} [get_full_name $inst]]
    if {$lib_cell in {"" NULL}} {
        set part physical
    } elseif {[get_property $lib_cell is_memory]} {
        set part macros
    } elseif {[regexp {^hold\d+$} $name]} {
        set part hold_cells
    } elseif {[on_clock_network $inst]} {
        set part [expr {[string match ICG* [get_property $lib_cell name]] ? "clock_gates" : "clock_buffers"}]
    } elseif {[get_property $lib_cell is_sequential]} {
        set part registers
    } else {
        set part logic
    }
    dict set part_of $name $part
    dict set inst_of $name $inst
    dict incr counts $part
    if {$part ni {physical macros}} {
        set master [get_property $lib_cell name]
        if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
            error "$name is a $master of no known threshold voltage"
        }
        dict set vt_of $name [dict get $vt_names $flavour]
        dict incr vt_counts [dict get $vt_names $flavour]
    }
}

# Logic fed from the macro outputs, up to the next register, is the read
# path, whose activity depends most on the macro models of each bench run.
set pending {}
dict for {name part} $part_of {
    if {$part eq "macros"} {
        lappend pending {*}[get_pins -of_objects [dict get $inst_of $name] -filter "direction == output"]
    }
}
while {[llength $pending]} {
    set next {}
    foreach pin $pending {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set inst [get_cells -of_objects $load]
            set name [string map {\\ {}} [get_full_name $inst]]
            if {[dict get $part_of $name] eq "logic"} {
                dict set part_of $name read_path
                dict incr counts logic -1
                dict incr counts read_path
                lappend next {*}[get_pins -of_objects $inst -filter "direction == output"]
            }
        }
    }
    set pending $next
}

# ============================================================================
# Sign-off's power of each cell
# ============================================================================
# Sign-off's table holds every cell of its layout with the full-load
# activity of its own gate-level run of the bench, at TT on its parasitics.
set signoff [dict create]
foreach part [concat $parts macros physical] {
    dict set signoff $part 0.0
}
set signoff_vt [dict create]
foreach vt $vts {
    dict set signoff_vt $vt [dict create total 0.0 leakage 0.0]
}
set table_leakage 0.0
set file [open $table_file]
gets $file header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "unexpected header in $table_file: $header"
}
set rows 0
while {[gets $file line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage total
    if {![string is double -strict $total]} {
        error "unparsed line in $table_file: $line"
    }
    if {![dict exists $part_of $name]} {
        error "$name of $table_file is not in $netlist"
    }
    set part [dict get $part_of $name]
    dict set signoff $part [expr {[dict get $signoff $part] + $total}]
    set table_leakage [expr {$table_leakage + $leakage}]
    if {[dict exists $vt_of $name]} {
        set vt [dict get $vt_of $name]
        dict set signoff_vt $vt total [expr {[dict get $signoff_vt $vt total] + $total}]
        dict set signoff_vt $vt leakage [expr {[dict get $signoff_vt $vt leakage] + $leakage}]
    }
    incr rows
}
close $file
if {$rows != [dict size $part_of]} {
    error "$table_file holds $rows cells, $netlist [dict size $part_of]"
}
if {[dict get $signoff physical] != 0.0} {
    error "cells without a Liberty cell draw [mw [dict get $signoff physical]] mW in $table_file"
}

# Sign-off's macro figure adds each macro's own power from the limits to
# the table's, so the standard cells are compared alone.
set file [open $json_file]
set text [read $file]
close $file
foreach key {power_mw macro_power_mw leakage_power_mw clock_power_mw sequential_power_mw combinational_power_mw} {
    if {![regexp "\"$key\":\\s*(\[-0-9.eE+\]+)" $text -> value]} {
        error "$json_file has no figure $key"
    }
    dict set figures $key $value
}
set signoff_cells [expr {[dict get $figures power_mw] - [dict get $figures macro_power_mw]}]

# ============================================================================
# Power of each cell from the power check's activity
# ============================================================================
# The power check writes the full-load activity of the netlist, copied onto
# the cell pins, for the last 3,000 core cycles of the run.
read_saif -scope $bench_dut $saif
set local [dict create]
foreach part [concat $parts macros] {
    dict set local $part 0.0
}
set local_vt [dict create]
foreach vt $vts {
    dict set local_vt $vt 0.0
}
set corner [sta::cmd_corner]
dict for {name inst} $inst_of {
    set part [dict get $part_of $name]
    if {$part eq "physical"} {
        continue
    }
    set total [lindex [sta::instance_power $inst $corner] 3]
    dict set local $part [expr {[dict get $local $part] + $total}]
    if {[dict exists $vt_of $name]} {
        set vt [dict get $vt_of $name]
        dict set local_vt $vt [expr {[dict get $local_vt $vt] + $total}]
    }
}

# ============================================================================
# Report
# ============================================================================
proc share {part values} {
    set cells 0.0
    foreach name $::parts {
        set cells [expr {$cells + [dict get $values $name]}]
    }
    format %.1f%% [expr {100.0 * [dict get $values $part] / $cells}]
}

set sums [dict create]
foreach {source values} [list signoff $signoff local $local] {
    set cells 0.0
    foreach part $parts {
        set cells [expr {$cells + [dict get $values $part]}]
    }
    dict set sums $source $cells
}
set cells_mw [expr {[dict get $sums signoff] * 1e3}]
if {abs($cells_mw - $signoff_cells) > 1e-3 * $signoff_cells} {
    error [format "the parts add up to %.4f mW, sign-off's cell power is %.4f mW" $cells_mw $signoff_cells]
}

# The leakage of sign-off's table must be its leakage figure, macros included.
set leakage_mw [expr {$table_leakage * 1e3}]
if {abs($leakage_mw - [dict get $figures leakage_power_mw]) > 1e-3 * [dict get $figures leakage_power_mw]} {
    error [format "the leakage of the table adds up to %.4f mW, sign-off's leakage is %.4f mW" \
        $leakage_mw [dict get $figures leakage_power_mw]]
}

set out [open $report_file w]
puts $out "Full-load standard-cell power by part, typical corner"
puts $out "run: $run_label"
puts $out "sign-off: $table_file"
puts $out "power check: $saif"
puts $out ""
puts $out "Power by part (mW)"
puts $out [format "%-24s %7s %10s %7s %12s %7s" part cells sign-off share "power check" share]
foreach part $parts {
    puts $out [format "%-24s %7d %10s %7s %12s %7s" [dict get $part_names $part] \
        [expr {[dict exists $counts $part] ? [dict get $counts $part] : 0}] \
        [mw [dict get $signoff $part]] [share $part $signoff] [mw [dict get $local $part]] [share $part $local]]
}
set count 0
foreach part $parts {
    if {[dict exists $counts $part]} {
        incr count [dict get $counts $part]
    }
}
puts $out [format "%-24s %7d %10s %7s %12s %7s" "standard cells" $count [mw [dict get $sums signoff]] 100.0% \
    [mw [dict get $sums local]] 100.0%]
puts $out [format "%-24s %7d %10s %7s %12s" "macros, aside" [dict get $counts macros] \
    [mw [dict get $signoff macros]] "" [mw [dict get $local macros]]]
puts $out [format "%-24s %7d %10s" "fill and taps, aside" [dict get $counts physical] [mw 0.0]]
puts $out ""
puts $out "Power by threshold voltage"
puts $out [format "%-24s %7s %11s %7s %11s %12s %7s" flavour cells "sign-off mW" share "leakage uW" \
    "power check" share]
set vt_total [dict create signoff 0.0 local 0.0 leakage 0.0]
foreach vt $vts {
    set total   [dict get $signoff_vt $vt total]
    set leakage [dict get $signoff_vt $vt leakage]
    dict set vt_total signoff [expr {[dict get $vt_total signoff] + $total}]
    dict set vt_total local [expr {[dict get $vt_total local] + [dict get $local_vt $vt]}]
    dict set vt_total leakage [expr {[dict get $vt_total leakage] + $leakage}]
    puts $out [format "%-24s %7d %11s %6.1f%% %11.3f %12s %6.1f%%" $vt [dict get $vt_counts $vt] [mw $total] \
        [expr {100.0 * $total / [dict get $sums signoff]}] [expr {$leakage * 1e6}] [mw [dict get $local_vt $vt]] \
        [expr {100.0 * [dict get $local_vt $vt] / [dict get $sums local]}]]
}
if {[tcl::mathop::+ {*}[dict values $vt_counts]] != $count
    || abs([dict get $vt_total signoff] - [dict get $sums signoff]) > 1e-6 * [dict get $sums signoff]} {
    error "the threshold voltages do not cover the standard cells of the parts"
}
puts $out [format "%-24s %7d %11s %7s %11.3f %12s %7s" "standard cells" $count [mw [dict get $vt_total signoff]] \
    100.0% [expr {[dict get $vt_total leakage] * 1e6}] [mw [dict get $vt_total local]] 100.0%]
puts $out [format "%-24s %7s %11s %7s %11.3f" "macros, aside" "" "" "" \
    [expr {($table_leakage - [dict get $vt_total leakage]) * 1e6}]]
puts $out ""
puts $out "Sign-off's figures against the parts of its own table (mW)"
puts $out [format "%-26s %10s %10s  %s" figure sign-off parts parts]
set groups [list \
    "power_mw - macro_power_mw" $signoff_cells $parts \
    clock_power_mw [dict get $figures clock_power_mw] {clock_buffers clock_gates} \
    sequential_power_mw [dict get $figures sequential_power_mw] {registers} \
    combinational_power_mw [dict get $figures combinational_power_mw] {read_path logic hold_cells}]
foreach {figure value members} $groups {
    set sum 0.0
    foreach part $members {
        set sum [expr {$sum + [dict get $signoff $part]}]
    }
    puts $out [format "%-26s %10.3f %10s  %s" $figure $value [mw $sum] \
        [join [lmap part $members {dict get $part_names $part}] ", "]]
}
puts $out [format "%-26s %10.3f %10s  %s" leakage_power_mw [dict get $figures leakage_power_mw] [mw $table_leakage] \
    "every cell and macro"]
puts $out ""
puts $out "The sign-off column adds up sign-off's own power of each cell and must equal its cell power. The"
puts $out "macro row holds the macros' Liberty power alone, to which sign-off's macro figure adds each macro's"
puts $out "own power from the limits. The power check's runs hold the macro outputs between reads, so its"
puts $out "read-path logic switches far less than in sign-off's run."
close $out

set file [open $report_file]
puts [read $file]
close $file
