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
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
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
