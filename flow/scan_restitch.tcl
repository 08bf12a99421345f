# ============================================================================
# scan_restitch.tcl  Scan chains stitched again by clock leaf
# ============================================================================

# Sourced by the clock tree stage once the tree stands. The chains keep the
# stretch of the die that the placement stitch gave them, but each chain now
# runs from its latest clock leaves to its earliest, so a shift hop never
# launches earlier than it captures by more than one arrival bucket.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Clock port, leaf and arrival of each scan flop
# ============================================================================
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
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

estimate_parasitics -placement

set leaves      {}
set leaf_of     {}
set leaf_domain {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set leaf [$clock_net getName]
    dict set leaf_of [$inst getName] $leaf
    dict lappend leaves $leaf $inst
    if {![dict exists $leaf_domain $leaf]} {
        switch -- [clock_port $clock_net] {
            clk_core   { dict set leaf_domain $leaf core }
            clk_fabric { dict set leaf_domain $leaf fabric }
            default    { error "scan flop [$inst getName] is clocked from outside both clock ports" }
        }
    }
}

# One clock pin stands for its leaf, whose pins lie a few ps apart.
set leaf_arrival {}
dict for {leaf insts} $leaves {
    set pin [get_pins "[[lindex $insts 0] getName]/CLK"]
    dict set leaf_arrival $leaf [expr {round([late_arrival $pin])}]
}

# ============================================================================
# Chain stretches
# ============================================================================
# Leaves are taken in a serpentine through horizontal bands by the centre of
# their flops, and the sequence is cut into chains of equal length.
proc leaf_centre {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $insts]
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

proc serpentine_key {x y band} {
    set row [expr {int($y / $band)}]
    list $row [expr {$row % 2 ? -$x : $x}]
}

proc serpentine_order {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lassign [serpentine_key $x $y $band] row key
        lappend keyed [list $row $key $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

set band [expr {round($chain_row_band * $dbu)}]

proc ordered_leaves {domain} {
    upvar leaves leaves leaf_domain leaf_domain band band
    set keyed {}
    dict for {leaf insts} $leaves {
        if {[dict get $leaf_domain $leaf] ne $domain} continue
        lassign [leaf_centre $insts] x y
        lassign [serpentine_key $x $y $band] row key
        lappend keyed [list $row $key $leaf]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# A synchronizer's second stage follows its first stage, wherever its leaf.
proc is_second_stage {inst} {
    string match *stage2_q* [$inst getName]
}

proc second_stage_of {inst} {
    set name [string map {stage1_q stage2_q} [$inst getName]]
    set second [[ord::get_db_block] findInst $name]
    if {$second eq "NULL"} {
        error "synchronizer first stage [$inst getName] has no second stage $name"
    }
    return $second
}

proc flops_in_leaf_order {leaf_list} {
    upvar leaves leaves band band
    set flops {}
    foreach leaf $leaf_list {
        foreach inst [serpentine_order [dict get $leaves $leaf] $band] {
            if {[is_second_stage $inst]} continue
            lappend flops $inst
            if {[string match *stage1_q* [$inst getName]]} {
                lappend flops [second_stage_of $inst]
            }
        }
    }
    return $flops
}

# The core sequence is cut into equal runs; a cut never falls between the
# two stages of a synchronizer.
set core_sequence [flops_in_leaf_order [ordered_leaves core]]
set chains {}
set total  [llength $core_sequence]
set start  0
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
    set end [expr {($chain + 1) * $total / $core_chain_count}]
    if {$end < $total && [is_second_stage [lindex $core_sequence $end]]} {
        incr end
    }
    dict set chains $chain [lrange $core_sequence $start [expr {$end - 1}]]
    set start $end
}
dict set chains $fabric_chain [flops_in_leaf_order [ordered_leaves fabric]]

# ============================================================================
# Order inside each chain
# ============================================================================
# Flops go from the latest arrival bucket to the earliest, and by their
# place in the stretch inside a bucket. A second stage keeps to its first.
set arrival_bucket 5

proc chain_order {insts} {
    upvar leaf_of leaf_of leaf_arrival leaf_arrival arrival_bucket bucket
    set keyed {}
    set position 0
    set bucket_of_first {}
    foreach inst $insts {
        if {[is_second_stage $inst]} {
            set key [dict get $bucket_of_first [string map {stage2_q stage1_q} [$inst getName]]]
        } else {
            set arrival [dict get $leaf_arrival [dict get $leaf_of [$inst getName]]]
            set key [expr {-int(floor(double($arrival) / $bucket))}]
            dict set bucket_of_first [$inst getName] $key
        }
        lappend keyed [list $key $position $inst]
        incr position
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

dict for {chain insts} $chains {
    if {![llength $insts]} {
        error "scan chain $chain is empty"
    }
    set ordered [chain_order $insts]
    if {[string match *stage1_q* [[lindex $ordered end] getName]]} {
        error "scan chain $chain would end on a synchronizer first stage"
    }
    dict set chains $chain $ordered
}

# ============================================================================
# Old chain wiring
# ============================================================================
# The placement stitch left each scan input on the output of the flop
# before it, or on buffers that repair put on that wire. Those buffers go,
# and the ports keep their own buffers.
proc is_buffer {inst} {
    string match BUF* [[$inst getMaster] getName]
}

proc chain_head {chain} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        lappend loads $iterm
    }
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
}

proc chain_tail {chain} {
    set net [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
    set driver [net_driver $net]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
        return [[$driver getInst] findITerm A]
    }
    return ""
}

set heads {}
set tails {}
dict for {chain insts} $chains {
    dict set heads $chain [chain_head $chain]
    dict set tails $chain [chain_tail $chain]
}

set port_buffers {}
dict for {chain tail} $tails {
    if {$tail ne ""} {
        lappend port_buffers [[$tail getInst] getName]
    }
}
dict for {chain head} $heads {
    set driver [net_driver $head]
    if {$driver ne "NULL"} {
        lappend port_buffers [[$driver getInst] getName]
    }
}

foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
    }
}
dict for {chain tail} $tails {
    if {$tail ne ""} {
        $tail disconnect
    } else {
        [$block findBTerm "scan_out\[$chain\]"] disconnect
    }
}

# Buffers left with no load, and those behind them, go.
set removed 0
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        if {![is_buffer $inst] || [$inst getName] in $port_buffers} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set changed 1
        }
    }
}
puts "scan restitch: $removed buffers of the placement chains removed"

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

set listing [open $reports_dir/scan_chains.txt w]
set hops    {}
dict for {chain insts} $chains {
    set previous [dict get $heads $chain]
    set last_arrival ""
    set position 0
    foreach inst $insts {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
        set arrival [dict get $leaf_arrival [dict get $leaf_of [$inst getName]]]
        if {$last_arrival ne ""} {
            lappend hops [expr {$arrival - $last_arrival}]
        }
        set last_arrival $arrival
        puts $listing "$chain $position [$inst getName]"
        incr position
    }

    set tail [dict get $tails $chain]
    if {$tail ne ""} {
        $tail connect $previous
    } else {
        [$block findBTerm "scan_out\[$chain\]"] connect $previous
    }
}
close $listing

# Nets that the old chains left without a driver or load
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getBTerms]]} continue
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

set summary [open $reports_dir/scan_chains.rpt w]
dict for {chain insts} $chains {
    puts $summary [format "chain %2d  %5d flops" $chain [llength $insts]]
}
set later 0
set worst 0
foreach hop $hops {
    if {$hop > 0} {
        incr later
    }
    if {$hop > $worst} {
        set worst $hop
    }
}
puts $summary [format "hops to a later leaf: %d of %d, latest by %d ps" $later [llength $hops] $worst]
close $summary
puts "scan restitch: [format {hops to a later leaf: %d of %d, latest by %d ps} $later [llength $hops] $worst]"
