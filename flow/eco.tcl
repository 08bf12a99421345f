# ============================================================================
# eco.tcl  Timing repair on the extracted routed layout
# ============================================================================

set ::clock_tree_built 1
source flow/setup.tcl
read_design $results_dir/5_2_route.odb
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
set rules $platform_dir/rcx_patterns.rules

# ============================================================================
# Extracted timing
# ============================================================================
# The port budgets hang on the register nearest the mean clock arrival, so
# the constraints are read again once the wires are extracted.
extract_for_timing $rules
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ============================================================================
# Port buffers
# ============================================================================
# Timing repair may take out a port's buffer and let the port drive logic
# directly. Each input that reaches anything but buffers and inverters gets
# a buffer again, and the port buffers are kept by dont_touch through the
# repair.
set block [ord::get_db_block]
set restored 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set buffers {}
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]} {
            lappend buffers [[$iterm getInst] getName]
        }
    }
    if {[llength $buffers] == [llength [$net getITerms]]} {
        foreach name $buffers {
            set_dont_touch [get_cells $name]
        }
        continue
    }
    set name [string map {[ _ ] _} [$bterm getName]]
    insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] \
        -buffer_name port_buffer_$name -net_name port_net_$name
    set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
    set_dont_touch [get_cells [$buffer getName]]
    puts "port [$bterm getName] buffered by [$buffer getName]"
    incr restored
}
puts "port buffers restored: $restored"

# ============================================================================
# Repair, route and fill
# ============================================================================
# Fill leaves the rows no room for new cells, so it is taken out for the
# repair and laid again after it. Case analysis holds scan_en constant in
# functional mode, which hides its buffer tree from the slew repair, so the
# case is lifted for that repair only.
remove_fillers
detailed_placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
# The scan inputs are set aside in the first round and take their own margin
# in the last, as in the earlier stages. Capture mode adds the crossings and
# the fabric reset.
set scan_inputs [get_pins */SI]
allow_hold_cells 1
set_dont_use [get_lib_cells $routed_hold_barred]

# A hold cell on a path near the setup target costs the clock rate. The
# func, scan and port rounds give the hold repair a setup margin of its own:
# a hold cell may go only where every path through it keeps the slack of the
# 100th worst func endpoint at SS and the guard. The repair then splits the
# loads of a net, and delays the branch that misses hold alone. The bound is
# taken again before each round, since the rounds between move it.
proc hold_setup_bound {} {
    set slacks {}
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count $::guard_endpoints \
                      -endpoint_path_count 1 -sort_by_slack] {
        if {[$path check_role] in {recovery removal}} continue
        lappend slacks [get_property $path slack]
    }
    set slacks [lsort -real $slacks]
    set last  [expr {min($::guard_endpoints, [llength $slacks]) - 1}]
    set bound [expr {[lindex $slacks $last] + $::hold_setup_guard}]
    puts [format "hold repair setup bound: %.1f ps" $bound]
    return $bound
}

set_false_path -hold -to $scan_inputs
repair_on_routed_wires \
    -rules              $rules \
    -setup_margin       $eco_setup_margin \
    -hold_margin        $hold_margin \
    -hold_setup_margin  [hold_setup_bound] \
    -seed               $route_seed

# Capture mode times the func paths at its own slow clocks, and its hold
# repair would pad them. Every net that a func path within the guard of the
# setup target runs through, by the worst slack at its driver, is kept from
# change in that round.
set guarded_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [sta::db_to_sta_pin $iterm]
            break
        }
    }
    if {$driver eq ""} {
        set bterms [$net getBTerms]
        if {[llength $bterms] == 0} continue
        set driver [sta::db_to_sta_pin [lindex $bterms 0]]
    }
    set slack [get_property $driver slack_max]
    if {[string is double -strict $slack] && $slack < $capture_setup_guard} {
        lappend guarded_nets [sta::db_net_to_sta $net]
    }
}
puts "func nets kept from the capture round: [llength $guarded_nets]"

read_sdc $::env(CAPTURE_SDC)
set_propagated_clock [all_clocks]
set_false_path -hold -to $scan_inputs
if {[llength $guarded_nets]} {
    set_dont_touch $guarded_nets
}
report_worst_slack -min -digits 1
repair_on_routed_wires \
    -rules        $rules \
    -setup_margin $eco_setup_margin \
    -hold_margin  $hold_margin \
    -seed         $route_seed

if {[llength $guarded_nets]} {
    unset_dont_touch $guarded_nets
}

# Reading the constraints again keeps the exceptions set here before, so
# the scan inputs are released by hand (run r21 repaired none of them).
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
unset_path_exceptions -hold -to $scan_inputs
report_worst_slack -min -digits 1
repair_on_routed_wires \
    -rules              $rules \
    -setup_margin       $eco_setup_margin \
    -hold_margin        $scan_hold_margin \
    -hold_setup_margin  [hold_setup_bound] \
    -seed               $route_seed

# The layout tool and sign-off hang the input budgets on different
# reference registers, which moved the hold of port paths by up to 8 ps
# between them (run r20). Paths from the ports take a margin of their own.
set_false_path -hold -from [all_registers]
report_worst_slack -min -digits 1
repair_on_routed_wires \
    -rules              $rules \
    -setup_margin       $eco_setup_margin \
    -hold_margin        $port_hold_margin \
    -hold_setup_margin  [hold_setup_bound] \
    -seed               $route_seed
unset_path_exceptions -hold -from [all_registers]
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# A miss that the setup bound left unrepaired is repaired last with the
# plain setup margin, so that hold is met before the recovery.
report_worst_slack -min -digits 1
if {[worst_slack -min] < $hold_margin} {
    repair_on_routed_wires \
        -rules        $rules \
        -setup_margin $eco_setup_margin \
        -hold_margin  $hold_margin \
        -seed         $route_seed
}

# ============================================================================
# Hold cell recovery
# ============================================================================
# The rounds leave most repaired paths 30 to 60 ps above their margin at FF,
# often with a second hold cell where one would do (run r28). A hold cell
# goes again where the worst hold path through it keeps the port margin, the
# largest of the rounds, without the cell's own delay. Cells are taken from
# the most spare down, and the timing is updated after each.
extract_for_timing $rules
proc hold_spare {name} {
    set output [get_pins $name/Y]
    set slack  [get_property $output slack_min]
    set after  [get_property $output arrival_min_rise]
    set before [get_property [get_pins $name/A] arrival_min_rise]
    foreach value [list $slack $after $before] {
        if {![string is double -strict $value] || abs($value) > 1e6} {
            return -1e9
        }
    }
    return [expr {$slack - ($after - $before)}]
}

set ranked {}
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        lappend ranked [list [$inst getName] [hold_spare [$inst getName]]]
    }
}
report_worst_slack -min -digits 1
global_route -start_incremental
set recovered 0
foreach entry [lsort -real -decreasing -index 1 $ranked] {
    set name [lindex $entry 0]
    if {[hold_spare $name] < $port_hold_margin} continue
    remove_buffers [get_cells $name]
    if {[$block findInst $name] eq "NULL"} {
        incr recovered
    }
}
global_route -end_incremental
puts "hold cells recovered: $recovered of [llength $ranked]"

# The cells were judged in func alone, so capture must keep its margin too.
foreach sdc [list $::env(CAPTURE_SDC) $::env(FLOW_SDC)] {
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    set worst_hold [worst_slack -min]
    puts [format "hold after recovery, %s: %.1f" [file tail $sdc] $worst_hold]
    if {$worst_hold < $hold_margin} {
        error "hold recovery leaves hold at $worst_hold ps under $sdc, below the margin"
    }
}
allow_hold_cells 0
unset_dont_use [get_lib_cells $plain_buffers]
filler_placement $fill_cells
check_placement -verbose
global_connect

# ============================================================================
# Closing route
# ============================================================================
# The repair's own routing can leave a marker between two wide trunk nets,
# which further passes over the same wires do not clear. The first net of
# each marker loses its wires and is routed again around the others.
set drc_report $reports_dir/5_3_eco.drc.rpt
detailed_route -output_drc $drc_report -or_seed $route_seed

for {set round 1} {$round <= 3} {incr round} {
    set marked {}
    set report [open $drc_report]
    foreach line [split [read $report] "\n"] {
        if {[regexp {^\s*srcs: net:(\S+)} $line -> name] && $name ni $marked} {
            lappend marked $name
        }
    }
    close $report
    if {[llength $marked] == 0} break

    puts "closing route, round $round: [join $marked { }]"
    global_route -start_incremental
    foreach name $marked {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_report -or_seed $route_seed
}

# ============================================================================
# Reports and results
# ============================================================================
extract_for_timing $rules
set report $reports_dir/5_3_eco.timing.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $results_dir/5_3_eco.odb
