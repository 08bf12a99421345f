# ============================================================================
# eco_function.tcl  Functional ECO on the routed release layout
# ============================================================================

set ::clock_tree_built 1
source flow/setup.tcl
read_design $::env(ECO_START)
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
set rules $platform_dir/rcx_patterns.rules
set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Start cells and nets
# ============================================================================
# Every start cell is locked in place and kept from change, and so is every
# start net but those the edits join. Repair and legalization can then only
# size, buffer and move the new cells.
remove_fillers

set start_status [dict create]
set kept_cells   {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    if {[$inst isDoNotTouch]} {
        lappend kept_cells [$inst getName]
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set start_cells [dict size $start_status]
puts "start cells without fill: $start_cells"

set touched [dict create]

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [string map {\[ \\\[ \] \\\]} $name]]
    }
    if {$net eq "NULL"} {
        set bterm [$::block findBTerm $name]
        if {$bterm ne "NULL"} {
            set net [$bterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block $name]
                $net setSigType SIGNAL
                $bterm connect $net
            }
        }
    }
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $net setSigType SIGNAL
    }
    dict set ::touched [$net getName] 1
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "cell $name not found"
    }
    return $inst
}

# ============================================================================
# Edits
# ============================================================================
# The edit list is written from the release netlist by the project's ECO
# script: each line creates a cell on its nets or moves one pin to a net.
proc eco_cell {name master pins} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
        error "no master $master"
    }
    set inst [odb::dbInst_create $::block $cell [string map {\[ \\[ \] \\]} $name]]
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        $iterm connect [find_net $net]
    }
    lappend ::new_cells $inst
}

proc eco_move {name pin net} {
    set iterm [[find_inst $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] 1
    }
    $iterm disconnect
    $iterm connect [find_net $net]
}

global_route -start_incremental

set new_cells {}
set edits [open $::env(ECO_EDITS)]
foreach line [split [read $edits] \n] {
    if {$line eq "" || [string match "#*" $line]} continue
    switch [lindex $line 0] {
        cell    { eco_cell {*}[lrange $line 1 end] }
        move    { eco_move {*}[lrange $line 1 end] }
        default { error "unknown edit: $line" }
    }
}
close $edits
puts "cells added by the edits: [llength $new_cells]"
puts "nets touched by the edits: [dict size $touched]"

foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# ============================================================================
# Placement of the new cells
# ============================================================================
# Each new cell starts at the mean of the placed pins on its nets of few
# pins, so that a cell goes to the macro pin or register that it serves, and
# legalization then takes the nearest free sites. Nets of many pins, such as
# the mask bits and codeword enables, say little about a cell's place.
proc pin_centre {inst limit} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[llength [$net getITerms]] > $limit} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
            set box [$other getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $new_cells {
        if {[$inst isPlaced]} continue
        set centre [pin_centre $inst 12]
        if {$centre eq "" && $pass >= 2} {
            set centre [pin_centre $inst 100000]
        }
        if {$centre ne ""} {
            $inst setLocation {*}$centre
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $new_cells {
    if {![$inst isPlaced]} {
        error "no place found for [$inst getName]"
    }
}

global_connect
detailed_placement
check_placement -verbose

# ============================================================================
# Repair of the new nets
# ============================================================================
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# ============================================================================
# Capture mode hold
# ============================================================================
# Release 1.0 misses hold and removal in capture, where both clocks share the
# tester's edge and the fabric domain's insertion is 200 ps below the core's.
# The nets into every endpoint that misses, at either corner, are opened to
# repair, which then delays them with new cells. Endpoints that meet hold
# stay closed, and the margin of the repair leaves room for the difference
# between estimated and extracted wires.
proc open_capture_endpoints {margin} {
    set opened 0
    foreach corner {slow fast} {
        foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
                          -group_path_count 10000 -endpoint_path_count 1] {
            set pin [get_property $path endpoint]
            set net [[sta::sta_to_db_pin $pin] getNet]
            if {$net ne "NULL" && [$net isDoNotTouch]} {
                $net setDoNotTouch 0
                dict set ::touched [$net getName] 1
                incr opened
            }
        }
    }
    return $opened
}

set capture_hold_margin 20

read_sdc $::env(CAPTURE_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -min -digits 1
puts "capture endpoints opened to repair: [open_capture_endpoints 0]"
repair_timing -hold -hold_margin $capture_hold_margin
report_worst_slack -min -digits 1

read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1

detailed_placement
check_placement -verbose

# Every net that the edits or the repair changed loses its wires and is
# routed again.
set rerouted 0
foreach net [$block getNets] {
    if {[$net isDoNotTouch] || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "nets routed again: $rerouted"
global_route -end_incremental

# ============================================================================
# Route
# ============================================================================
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
# Timing repair on the touched nets
# ============================================================================
extract_for_timing $rules
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_on_routed_wires \
    -rules        $rules \
    -setup_margin $eco_setup_margin \
    -hold_margin  $hold_margin \
    -seed         $route_seed

read_sdc $::env(CAPTURE_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -min -digits 1
puts "capture endpoints opened to repair: [open_capture_endpoints 0]"
repair_on_routed_wires \
    -rules        $rules \
    -setup_margin $eco_setup_margin \
    -hold_margin  $capture_hold_margin \
    -seed         $route_seed
report_worst_slack -min -digits 1

read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Fill and results
# ============================================================================
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
        $inst setPlacementStatus [dict get $start_status $name]
    }
    $inst setDoNotTouch [expr {$name in $kept_cells}]
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

filler_placement $fill_cells
check_placement -verbose
global_connect

extract_for_timing $rules
set report $reports_dir/5_3_eco.timing.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $results_dir/5_3_eco.odb
