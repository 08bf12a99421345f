# ============================================================================
# check_clock_gating.tcl  Share of flops behind a clock gate
# ============================================================================

set netlist   $::env(GATING_NETLIST)
set report    $::env(GATING_REPORT)
set run_label $::env(CHECK_RUN)
set min_share 90.0

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(TYPICAL_LIBS) {
    read_liberty $lib
}
read_verilog $netlist
link_design rayne_tbu

# ============================================================================
# Clock source of each flop
# ============================================================================
# The walk goes back from the clock pin through buffers and inverters. It
# ends on the output of a clock gate, on a port, or on any other cell, which
# counts as ungated and is listed.
proc clock_source {pin} {
    set steps 0
    while {$steps < 100} {
        incr steps
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL}} {
            return [list open [get_full_name $pin]]
        }
        set driver ""
        foreach candidate [get_pins -quiet -of_objects $net] {
            if {[get_property $candidate direction] eq "output"} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            set ports [get_ports -quiet -of_objects $net]
            if {$ports ni {"" NULL}} {
                return [list port [get_full_name [lindex $ports 0]]]
            }
            return [list undriven [get_full_name $net]]
        }
        set inst [get_cells -of_objects $driver]
        set master [get_property $inst ref_name]
        if {[string match ICG* $master]} {
            return [list gate [get_full_name $inst]]
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            return [list other "[get_full_name $inst] ($master)"]
        }
        set pin [get_pins -of_objects $inst -filter "direction == input"]
        if {[llength $pin] != 1} {
            return [list other "[get_full_name $inst] ($master)"]
        }
    }
    return [list loop [get_full_name $pin]]
}

set flops 0
set counts [dict create gate 0 port 0 other 0 open 0 undriven 0 loop 0]
set ungated {}
set gates [dict create]
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {![regexp {^(DFF|SDF)} $master]} {
        continue
    }
    incr flops
    set clock_pin [get_pins -of_objects $inst -filter "name == CLK"]
    if {[llength $clock_pin] != 1} {
        error "flop [get_full_name $inst] ($master) has no CLK pin"
    }
    lassign [clock_source $clock_pin] kind source
    dict incr counts $kind
    if {$kind eq "gate"} {
        dict set gates $source 1
    } else {
        lappend ungated "[get_full_name $inst] $kind $source"
    }
}
if {$flops == 0} {
    error "$netlist holds no flop"
}

# ============================================================================
# Report
# ============================================================================
set gated [dict get $counts gate]
set share [expr {100.0 * $gated / $flops}]
set verdict [expr {$share >= $min_share ? "PASS" : "FAIL"}]
set out [open $report w]
puts $out "Flops behind clock gates in $netlist"
puts $out "run: $run_label"
puts $out ""
puts $out [format "%-28s %8d" "flops" $flops]
puts $out [format "%-28s %8d" "clock gates reached" [dict size $gates]]
puts $out [format "%-28s %8d" "behind a clock gate" $gated]
puts $out [format "%-28s %8d" "clocked from a port" [dict get $counts port]]
puts $out [format "%-28s %8d" "clocked from other cells" \
               [expr {$flops - $gated - [dict get $counts port]}]]
puts $out [format "%-28s %7.2f%%  %s >= %.0f%%" "gated share" $share $verdict $min_share]
puts $out ""
puts $out "Flops without a clock gate"
foreach line [lsort $ungated] {
    puts $out "  $line"
}
puts $out ""
puts $out "$verdict clock gating"
close $out

puts [format "gated share %.2f%% of %d flops, %s" $share $flops $verdict]
if {$verdict ne "PASS"} {
    exit 1
}
