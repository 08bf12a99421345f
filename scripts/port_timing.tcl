# ============================================================================
# port_timing.tcl  Port setup, hold and clock-to-output at one corner
# ============================================================================

# The routed netlist and the model in its wrapper are both timed with every
# sampled port budget at zero and no clock uncertainty, so that the figures
# belong to the block alone.
set source   $::env(PORT_SOURCE)
set out_file $::env(PORT_TIMING)

set inputs {
    s_axi_arvalid {s_axi_araddr[47]} s_axi_awvalid
    m_axi_arready m_axi_awready
    tcu_rsp_valid {tcu_rsp_data[0]} tcu_peer_up tcu_req_credit
    ahb_hsel {ahb_haddr[2]} {ahb_hwdata[0]}
    {scan_in[0]} {scan_in[15]}
}
set outputs {
    s_axi_arready s_axi_awready
    m_axi_arvalid {m_axi_araddr[12]}
    tcu_req_valid {tcu_req_data[0]} tcu_link_up tcu_rsp_credit
    ahb_hreadyout {ahb_hrdata[0]} ahb_irq
    {scan_out[0]} {scan_out[15]}
}

# ============================================================================
# Design and constraints
# ============================================================================
if {$source eq "netlist"} {
    foreach lib $::env(VIEW_LIB_FILES) {
        read_liberty $lib
    }
    read_verilog $::env(PORT_NETLIST)
    link_design rayne_tbu
    read_spef $::env(PORT_SPEF)

    # The model's own constraints, derates included, with the budgets of the
    # sampled ports replaced below.
    set ::clock_tree_built 1
    read_sdc $::env(PORT_SDC)
    set_propagated_clock [all_clocks]
} else {
    read_liberty $::env(PORT_MODEL)
    read_verilog $::env(PORT_WRAPPER)
    link_design rayne_tbu_wrapper

    # The mode's constraints and the files that they source give the
    # clocks, the load and the derates.
    set file [open $::env(PORT_SDC)]
    set text [read $file]
    close $file
    foreach {line path} [regexp -all -inline -line {^source (\S+\.sdc)$} $text] {
        set file [open $path]
        append text \n [read $file]
        close $file
    }

    # The clocks are propagated so that the model's clock tree arcs give
    # the insertion delay inside the block.
    # A period may be the grade's variable, which the period file sets.
    source constraints/rayne_tbu_period.sdc
    foreach {line name period} [regexp -all -inline -line {^create_clock -name (\S+)\s+-period (\S+)} $text] {
        create_clock -name $name -period [subst $period] [get_ports $name]
    }
    set load [lindex [regexp -inline -line {^set_load (\S+) \[all_outputs\]} $text] 1]
    set_load $load [all_outputs]
    set_propagated_clock [all_clocks]

    # The model's setup and hold arcs hold the block's derates, but its
    # delay arcs do not, so the top derates them as it derates any cell.
    # The block-wide derates of the constraints are taken for that.
    foreach {line edge value} [regexp -all -inline -line \
            {^set_timing_derate (-early|-late)\s+(\S+) -cell_delay$} $text] {
        set_timing_derate $edge $value -cell_delay
    }
}
set_clock_uncertainty 0 [all_clocks]

# Each port times against the clock of its interface.
proc port_clock {port} {
    if {[string match ahb_* $port] || $port eq "scan_in\[15\]" || $port eq "scan_out\[15\]"} {
        return clk_fabric
    }
    return clk_core
}

foreach port $inputs {
    set_input_delay 0 -clock [port_clock $port] [get_ports $port]
}
foreach port $outputs {
    set_output_delay 0 -clock [port_clock $port] [get_ports $port]
}

# ============================================================================
# Worst path between the port and the block's registers
# ============================================================================
# Paths from one port to another are left out, since the model and the
# netlist place them on the same arcs as the register paths.
proc worst_slack_of {direction port delay} {
    if {$direction eq "in"} {
        set paths [find_timing_paths -from [get_ports $port] -path_delay $delay \
            -group_path_count 100 -endpoint_path_count 1 -sort_by_slack]
    } else {
        set paths [find_timing_paths -to [get_ports $port] -path_delay $delay \
            -group_path_count 100 -endpoint_path_count 100 -sort_by_slack]
    }
    foreach path $paths {
        set far [expr {$direction eq "in" ? [get_property $path endpoint] : [get_property $path startpoint]}]
        if {[$far is_top_level_port]} continue
        return [get_property $path slack]
    }
    return ""
}

# ============================================================================
# Figures
# ============================================================================
# At an input, setup is the period less the setup slack and hold is the
# hold slack negated. At an output, the latest clock-to-output is the period
# less the setup slack and the earliest is the hold slack.
set file [open $out_file w]
foreach port $inputs {
    set period [get_property [get_clocks [port_clock $port]] period]
    set setup  [worst_slack_of in $port max]
    set hold   [worst_slack_of in $port min]
    puts $file [format "%-20s setup %s" $port [expr {$setup eq "" ? "none" : [format %.2f [expr {$period - $setup}]]}]]
    puts $file [format "%-20s hold %s"  $port [expr {$hold  eq "" ? "none" : [format %.2f [expr {-$hold}]]}]]
}
foreach port $outputs {
    set period [get_property [get_clocks [port_clock $port]] period]
    set late   [worst_slack_of out $port max]
    set early  [worst_slack_of out $port min]
    puts $file [format "%-20s clock_to_output_max %s" $port [expr {$late  eq "" ? "none" : [format %.2f [expr {$period - $late}]]}]]
    puts $file [format "%-20s clock_to_output_min %s" $port [expr {$early eq "" ? "none" : [format %.2f $early]}]]
}
close $file
puts "port timing of the $source written to $out_file"

# ============================================================================
# Arcs from output pins
# ============================================================================
# The layout tool's model writer leaves out a cell's arcs from one output to
# another (the full adder's CON to SN), which the timer follows. Every port
# is timed with and without those arcs, and a port whose worst slack moves
# is listed, since its model figure would miss that path.
if {$source eq "netlist" && [info exists ::env(PORT_ARCS)]} {
    set ports [concat [all_inputs] [all_outputs]]
    set before [dict create]
    foreach port $ports {
        dict set before [get_full_name $port] [get_property $port slack_max]
    }

    set masters {}
    foreach cell [get_lib_cells */*] {
        foreach arc_set [$cell timing_arc_sets] {
            set from [$arc_set from]
            if {$from ne "NULL" && [sta::liberty_port_direction $from] eq "output"} {
                dict lappend masters [get_name $cell] [list [get_name $from] [get_name [$arc_set to]]]
            }
        }
    }
    set disabled 0
    dict for {master arcs} $masters {
        foreach inst [get_cells -hierarchical -quiet -filter "ref_name == $master"] {
            foreach arc [lsort -unique $arcs] {
                set_disable_timing -from [lindex $arc 0] -to [lindex $arc 1] $inst
            }
            incr disabled
        }
    }

    set file [open $::env(PORT_ARCS) w]
    puts $file [format "timed %d ports, %d cells with arcs from an output pin" [llength $ports] $disabled]
    foreach port $ports {
        set name  [get_full_name $port]
        set with  [dict get $before $name]
        set without [get_property $port slack_max]
        if {![string is double -strict $with] || ![string is double -strict $without]} continue
        if {abs($with) > 1e20 || abs($without) > 1e20} continue
        if {abs($without - $with) >= 0.05} {
            puts $file [format "%-24s %.2f %.2f" $name $with $without]
        }
    }
    close $file
    puts "ports moved by arcs from output pins written to $::env(PORT_ARCS)"
}
