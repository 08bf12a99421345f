# ============================================================================
# scan_stitch.tcl  Scan chains stitched by location
# ============================================================================

source flow/setup.tcl
read_design $results_dir/3_1_global.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Clock of each scan flop
# ============================================================================
# Follows a clock net back through buffers, inverters and clock gates to the
# port that drives it.
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set from [$inst findITerm CLK]
        if {$from eq "NULL"} {
            set from [$inst findITerm A]
        }
        if {$from eq "NULL"} {
            return ""
        }
        set net [$from getNet]
    }
    return ""
}

set flops {core {} fabric {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    switch -- $port {
        clk_core   { dict lappend flops core $inst }
        clk_fabric { dict lappend flops fabric $inst }
        default    { error "scan flop [$inst getName] is clocked from '$port'" }
    }
}

# ============================================================================
# Order by location
# ============================================================================
# Flops are taken in a serpentine through horizontal bands, so each chain
# covers one stretch of the die. A synchronizer's first stage is always
# followed by its own second stage, so that no chain ends on a first stage
# and the first stage feeds nothing but the next flop of its synchronizer.
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

proc with_second_stages {insts} {
    set by_name {}
    foreach inst $insts {
        dict set by_name [$inst getName] $inst
    }
    set placed {}
    set order {}
    foreach inst $insts {
        set name [$inst getName]
        if {[dict exists $placed $name]} continue
        if {[string match *stage2_q* $name]} {
            set first [string map {stage2_q stage1_q} $name]
            if {[dict exists $by_name $first]} continue
        }
        lappend order $inst
        dict set placed $name 1
        if {[string match *stage1_q* $name]} {
            set second [string map {stage1_q stage2_q} $name]
            if {![dict exists $by_name $second]} {
                error "synchronizer first stage $name has no second stage $second"
            }
            lappend order [dict get $by_name $second]
            dict set placed $second 1
        }
    }
    return $order
}

set band [expr {round($chain_row_band * $dbu)}]
set core_order   [with_second_stages [serpentine [dict get $flops core] $band]]
set fabric_order [with_second_stages [serpentine [dict get $flops fabric] $band]]

# ============================================================================
# Cut into chains
# ============================================================================
# The core flops are cut into equal runs. A cut never falls between the two
# stages of a synchronizer.
set chains {}
set total  [llength $core_order]
set start  0
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
    set end [expr {($chain + 1) * $total / $core_chain_count}]
    if {$end < $total && [string match *stage2_q* [[lindex $core_order $end] getName]]} {
        incr end
    }
    dict set chains $chain [lrange $core_order $start [expr {$end - 1}]]
    set start $end
}
dict set chains $fabric_chain $fabric_order

# ============================================================================
# Stitch
# ============================================================================
proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
        $pin connect $net
    }
    return $net
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

set listing [open $reports_dir/scan_chains.txt w]
dict for {chain insts} $chains {
    if {![llength $insts]} {
        error "scan chain $chain is empty"
    }

    set previous [port_net "scan_in\[$chain\]"]
    set position 0
    foreach inst $insts {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
        puts $listing "$chain $position [$inst getName]"
        incr position
    }

    # The chain's last QN replaces the tie cell that held scan_out low.
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set tied  [$bterm getNet]
    $bterm disconnect
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            set tie [$iterm getInst]
            if {[string match TIELO* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            }
        }
        if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
            odb::dbNet_destroy $tied
        }
    }
    $bterm connect $previous
}
close $listing

set summary [open $reports_dir/scan_chains.rpt w]
dict for {chain insts} $chains {
    puts $summary [format "chain %2d  %5d flops" $chain [llength $insts]]
}
close $summary

write_db $results_dir/3_2_stitch.odb
