# ============================================================================
# clock_tree.tcl  Clock tree from the root gate, trunk and repair
# ============================================================================

source flow/setup.tcl
read_design $results_dir/3_3_place.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Clock gates in LVT
# ============================================================================
# Synthesis leaves every gate at its smallest size, which drives the next
# tree buffer slowly, so all gates take the third size.
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster [$db findMaster $clock_gate_cell]
    }
}

# ============================================================================
# Root gate at the die centre
# ============================================================================
# The block-level gate moves to the centre, north of the clk_core pin, and
# the wake registers that drive its enable move with it.
set root   [$block findInst $root_gate]
$root swapMaster [$db findMaster $root_gate_cell]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set root_x   [expr {round($root_gate_x * $dbu) - [[$root getMaster] getWidth] / 2}]

foreach inst [$block getInsts] {
    if {[string first $wake_prefix [$inst getName]] == 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setLocation $root_x $centre_y
    }
}
detailed_placement
lassign [$root getLocation] x y
puts [format "root gate %s at %.3f %.3f um" [$root getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

# ============================================================================
# Tree
# ============================================================================
set_wire_rc -clock -layer $clock_wire_layer
build_clock_tree $clock_buffers $clock_root_buffer $clock_max_skew

# ============================================================================
# Macros on the register tree
# ============================================================================
# Each macro clock pin must hang on a leaf buffer of the root gate's tree,
# beside the registers, and never on a macro tree of its own that would be
# clocked ahead of them.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc on_tree_of {net root_net} {
    while {$net ne $root_net} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return 0
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 1
}

set root_net [[$root findITerm GCLK] getNet]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm clk] getNet]
    set registers 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isSequential] && ![[[$iterm getInst] getMaster] isBlock]} {
            incr registers
        }
    }
    if {![on_tree_of $net $root_net]} {
        error "macro [$inst getName] is clocked from [$net getName], off the root gate's tree"
    }
    puts "macro [$inst getName] on [$net getName] with $registers registers"
}

# ============================================================================
# Root gate on the root buffer
# ============================================================================
# The tree builder hangs the root gate on a leaf buffer that it shares with
# the few free-running registers, which puts a third buffer ahead of every
# gated branch and the pin-to-gate segment over its 90 ps. The gate moves up
# to the root buffer's output.
set clock_input [$root findITerm CLK]
set leaf [[driver_of [$clock_input getNet]] getInst]
if {[string match clkbuf* [$leaf getName]]} {
    set upper_net [[$leaf findITerm A] getNet]
    $clock_input disconnect
    $clock_input connect $upper_net
    puts "root gate moved from [$leaf getName] to [$upper_net getName]"
}

# ============================================================================
# Free-running branch
# ============================================================================
# The leaf that the gate left, and the buffer below it, each drive one
# buffer beside the root gate. They pad the free-running branch, which
# carries the queues' entry gates, a stage behind the gated branches, and
# they go.
proc single_buffer_load {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0} {
        set load [lindex $loads 0]
        if {[string match clkbuf* [[$load getInst] getName]] && [[$load getMTerm] getName] eq "A"} {
            return $load
        }
    }
    return NULL
}

set free_net   [[[$block findInst [$leaf getName]] findITerm A] getNet]
set bypassed   0
set free_input [single_buffer_load [[$leaf findITerm Y] getNet]]
while {$free_input ne "NULL" && $bypassed < $free_branch_bypass} {
    set padding [$leaf getName]
    set padded_net [[$leaf findITerm Y] getNet]
    $free_input disconnect
    $free_input connect $free_net
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $padded_net
    incr bypassed
    puts "free-running branch: $padding taken out"
    set leaf [$free_input getInst]
    set free_input [single_buffer_load [[$leaf findITerm Y] getNet]]
}

# ============================================================================
# Root gate on the trunk
# ============================================================================
# The tree builder puts one large buffer behind the root gate, which then
# drives nothing else. The gate takes its largest size and drives the
# buffer's loads itself, which takes a stage out of every gated branch.
set root_net [[$root findITerm GCLK] getNet]
set gate_buffer_input [single_buffer_load $root_net]
if {$gate_buffer_input ne "NULL"} {
    set gate_buffer [$gate_buffer_input getInst]
    set gate_buffer_net [[$gate_buffer findITerm Y] getNet]
    set loads {}
    foreach iterm [$gate_buffer_net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    $root swapMaster [$db findMaster $root_trunk_gate_cell]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $root_net
    }
    puts "root gate drives [llength $loads] loads of [$gate_buffer getName], which is taken out"
    odb::dbInst_destroy $gate_buffer
    odb::dbNet_destroy $gate_buffer_net
}

# ============================================================================
# Trunk
# ============================================================================
# The trunk is the buffer path from the clk_core pin to the root gate, the
# gate's own output and the first level of buffers below it. It is routed
# on M6 and M7 under a wide rule.
create_ndr -name clock_trunk -width $trunk_width -spacing $trunk_spacing

set trunk {}
set net [[$root findITerm CLK] getNet]
while {$net ne "NULL"} {
    lappend trunk $net
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
}
lappend trunk $root_net
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend trunk [[$inst findITerm Y] getNet]
    }
}
set trunk_names {}
foreach net $trunk {
    assign_ndr -ndr clock_trunk -net [$net getName]
    lappend trunk_names [$net getName]
}
keep_nets_on_layers $trunk_names $trunk_layers
puts "trunk nets: [llength $trunk_names]"

# ============================================================================
# Fabric clock delay
# ============================================================================
# In capture mode both clocks take the tester's edge, and the crossings and
# the fabric reset's clears through the scan bypass are timed between them.
# The fabric tree is delayed at its root until its mean arrival reaches the
# core tree's, so that those paths need no delay cells.
proc late_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {[regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        return $late
    }
    error "no clock arrival at [get_full_name $pin]"
}

proc mean_arrival {clock step} {
    set sum   0.0
    set count 0
    set index 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {$index % $step == 0} {
            set sum [expr {$sum + [late_arrival $pin]}]
            incr count
        }
        incr index
    }
    expr {$sum / $count}
}

estimate_parasitics -placement
set core_mean   [mean_arrival clk_core 10]
set fabric_mean [mean_arrival clk_fabric 1]
set fabric_port [$block findBTerm clk_fabric]
lassign [[[lindex [[$fabric_port getNet] getITerms] 0] getInst] getLocation] delay_x delay_y
set stage_delay 0.0
set stages      0
while {$core_mean - $fabric_mean > $stage_delay / 2} {
    if {$stages == $fabric_delay_max} {
        error "fabric clock still [format %.1f [expr {$core_mean - $fabric_mean}]] ps ahead after $stages delay stages"
    }
    insert_buffer -buffer_cell $fabric_delay_cell -net [get_nets [[$fabric_port getNet] getName]] \
        -buffer_name fabric_delay -net_name fabric_delay_net \
        -location [list [expr {double($delay_x) / $dbu}] [expr {double($delay_y) / $dbu}]]
    estimate_parasitics -placement
    set last_mean   $fabric_mean
    set fabric_mean [mean_arrival clk_fabric 1]
    set stage_delay [expr {$fabric_mean - $last_mean}]
    incr stages
}
puts [format "fabric clock delay: %d stages, mean arrival %.1f ps against %.1f ps of clk_core" \
          $stages $fabric_mean $core_mean]

# ============================================================================
# Scan chains
# ============================================================================
source flow/scan_restitch.tcl

# ============================================================================
# Timing repair on the built tree
# ============================================================================
# Port budgets follow the mean clock arrival once the tree stands, so the
# constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Case analysis holds scan_en constant in functional mode, which hides its
# buffer tree from the slew repair. The case is lifted for that repair only.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_setup_only $setup_margin
detailed_placement
check_placement -verbose

# ============================================================================
# Reports and results
# ============================================================================
set report $reports_dir/4_1_cts.timing.rpt
report_clock_latency -digits 1 > $report
report_clock_skew -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

global_connect
write_db $results_dir/4_1_cts.odb
