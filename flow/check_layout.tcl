# ============================================================================
# check_layout.tcl  Constraints, macros and supplies of a placed stage
# ============================================================================

source flow/setup.tcl
set stage $::env(STAGE)
read_db $results_dir/$stage.odb
source $platform_dir/setRC.tcl

set faults {}
proc fault {text} {
    lappend ::faults $text
}

# ============================================================================
# Constraints
# ============================================================================
# Every query of the constraints must find something, so each one is
# wrapped while the files are read.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::plain_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::plain_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            fault "constraint query matches nothing: QUERY $args"
        }
        return $found
    }]
}
read_sdc $::env(FLOW_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename ::plain_$query $query
}

estimate_parasitics -placement
check_setup -verbose > $reports_dir/$stage.constrained.rpt
set file [open $reports_dir/$stage.constrained.rpt]
set text [string trim [read $file]]
close $file
if {$text ne ""} {
    fault "unconstrained or unclocked paths, see $reports_dir/$stage.constrained.rpt"
}

# ============================================================================
# Placement and macros
# ============================================================================
if {[catch {check_placement -verbose -report_file_name $reports_dir/$stage.placement.rpt}]} {
    fault "illegal placement, see $reports_dir/$stage.placement.rpt"
}

set block [ord::get_db_block]
set core  [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "macro $name is not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "macro $name lies outside the core"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            fault "macro $name overlaps $other"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $boxes] != 18} {
    fault "expected 9 macros, found [expr {[llength $boxes] / 2}]"
}

# ============================================================================
# Supplies
# ============================================================================
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 5} {
                fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $reports_dir/$stage.grid_$net.rpt}]} {
        fault "supply net $net is not in one piece, see $reports_dir/$stage.grid_$net.rpt"
    }
}

# ============================================================================
# Verdict
# ============================================================================
set report [open $reports_dir/$stage.check.rpt w]
foreach text $faults {
    puts $report "FAIL $text"
}
puts $report "[llength $faults] faults"
close $report
foreach text $faults {
    puts "FAIL $text"
}
if {[llength $faults]} {
    error "layout check of $stage found [llength $faults] faults"
}
puts "layout check of $stage passed"
