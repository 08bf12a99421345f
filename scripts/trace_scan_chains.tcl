# ============================================================================
# trace_scan_chains.tcl  Length and polarity of every scan chain
# ============================================================================

set netlist     $::env(SCAN_NETLIST)
set table       $::env(SCAN_TABLE)
set run_label   $::env(CHECK_RUN)
set chain_count 16

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(TYPICAL_LIBS) {
    read_liberty $lib
}
read_verilog $netlist
link_design rayne_tbu

# ============================================================================
# Next stage of a chain
# ============================================================================
# From a net, the search passes through buffers and inverters alone and
# returns every scan input and scan output port that it reaches, with the
# number of inverters on the way. A chain stage must reach exactly one.
proc chain_loads {net} {
    set found {}
    set queue [list $net 0]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net inversions]
        if {[dict exists $seen [get_full_name $net]]} {
            continue
        }
        dict set seen [get_full_name $net] 1
        foreach port [get_ports -quiet -of_objects $net] {
            if {$port ne "NULL" && [get_property $port direction] eq "output" && [string match scan_out* [get_full_name $port]]} {
                lappend found [list port [get_full_name $port] $inversions]
            }
        }
        foreach pin [get_pins -quiet -of_objects $net] {
            if {$pin eq "NULL" || [get_property $pin direction] ne "input"} {
                continue
            }
            set inst   [get_cells -of_objects $pin]
            set master [get_property $inst ref_name]
            if {[string match SDF* $master] && [get_property $pin name] eq "SI"} {
                lappend found [list flop $inst $inversions]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                set output [get_pins -of_objects $inst -filter "direction == output"]
                lappend queue [get_nets -of_objects $output] $inversions
            } elseif {[regexp {^(INV|CKINV)} $master]} {
                set output [get_pins -of_objects $inst -filter "direction == output"]
                lappend queue [get_nets -of_objects $output] [expr {$inversions + 1}]
            }
        }
    }
    return $found
}

# ============================================================================
# Chains
# ============================================================================
# Every SDFH flop inverts, because it has only a QN output.
set rows {}
set flops {}
set problems {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [get_ports -quiet "scan_in\[$chain\]"]
    if {$port in {"" NULL}} {
        lappend problems "chain $chain: no port scan_in\[$chain\]"
        continue
    }
    set net [get_nets -quiet -of_objects $port]
    set length 0
    set inversions 0
    set clocks {}
    set end ""
    while {$net ni {"" NULL}} {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            lappend problems "chain $chain: stage [expr {$length + 1}] reaches [llength $loads] scan inputs or outputs"
            break
        }
        lassign [lindex $loads 0] kind object stage_inversions
        incr inversions $stage_inversions
        if {$kind eq "port"} {
            set end $object
            break
        }
        incr length
        lappend flops [list $chain $length [expr {$inversions % 2}] [get_full_name $object]]
        incr inversions
        set clock_net [get_nets -of_objects [get_pins -of_objects $object -filter "name == CLK"]]
        dict set clocks [get_full_name $clock_net] 1
        set net [get_nets -quiet -of_objects [get_pins -of_objects $object -filter "name == QN"]]
        if {$length > 5000} {
            lappend problems "chain $chain: no end after 5000 flops"
            break
        }
    }
    if {$end eq ""} {
        continue
    }
    if {$end ne "scan_out\[$chain\]"} {
        lappend problems "chain $chain: ends on $end"
    }
    if {$length == 0} {
        lappend problems "chain $chain: holds no flop"
    }
    lappend rows [list $chain $length [expr {$inversions % 2}] $end]
}

# ============================================================================
# Table for the shift testbench
# ============================================================================
foreach problem $problems {
    puts "FAIL $problem"
}
if {[llength $problems] > 0} {
    exit 1
}
set out [open $table w]
puts $out "// Scan chains of $netlist"
puts $out "// run: $run_label"
puts $out "localparam int CHAIN_COUNT = $chain_count;"
set lengths {}
set inverts {}
foreach row $rows {
    lassign $row chain length inverted end
    puts [format "chain %2d  %5d flops  %s" $chain $length [expr {$inverted ? "inverting" : "non-inverting"}]]
    lappend lengths $length
    lappend inverts "1'b$inverted"
}
puts $out "localparam int CHAIN_LENGTH \[CHAIN_COUNT\] = '{[join $lengths {, }]};"
puts $out "localparam bit CHAIN_INVERTS \[CHAIN_COUNT\] = '{[join $inverts {, }]};"
close $out

# ============================================================================
# Flop table for the capture testbench
# ============================================================================
# Each flop gets its chain, its place counted from the scan input, the
# inversions between the scan input and its SI pin, and probes of its D, QN
# and CLK pins. Instance names become escaped identifiers.
if {[info exists ::env(SCAN_FLOPS)]} {
    set out [open $::env(SCAN_FLOPS) w]
    puts $out "// Scan flops of $netlist"
    puts $out "// run: $run_label"
    puts $out "localparam string SCAN_RUN = \"$run_label\";"
    puts $out "localparam int FLOP_COUNT = [llength $flops];"
    foreach {name column} {FLOP_CHAIN 0 FLOP_PLACE 1 FLOP_INVERTS_IN 2} {
        set type [expr {$name eq "FLOP_INVERTS_IN" ? "bit" : "int"}]
        set values [lmap flop $flops {lindex $flop $column}]
        set lines {}
        for {set first 0} {$first < [llength $values]} {incr first 32} {
            lappend lines "  [join [lrange $values $first [expr {$first + 31}]] {, }]"
        }
        puts $out "localparam $type $name \[FLOP_COUNT\] = '\{\n[join $lines ",\n"]\n\};"
    }
    puts $out "wire \[FLOP_COUNT-1:0\] flop_d;"
    puts $out "wire \[FLOP_COUNT-1:0\] flop_qn;"
    puts $out "wire \[FLOP_COUNT-1:0\] flop_clk;"
    set index 0
    foreach flop $flops {
        set instance "dut.\\[string map {\\ {}} [lindex $flop 3]] "
        puts $out "assign flop_d\[$index\]   = $instance.D;"
        puts $out "assign flop_qn\[$index\]  = $instance.QN;"
        puts $out "assign flop_clk\[$index\] = $instance.CLK;"
        incr index
    }
    close $out
    puts "flops [llength $flops] written to $::env(SCAN_FLOPS)"
}
