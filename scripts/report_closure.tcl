# ============================================================================
# report_closure.tcl  Closure figures of one mode and corner
# ============================================================================

source flow/settings.tcl
source $::env(LAYOUT_STEPS)
set_thread_count $thread_count

# Sign-off's timer switches the inputs of a gate one at a time. The layout
# tool switches inputs that carry one signal together unless told, which put
# 5 ps more on an AO33 of the worst func path at SS and 5.7 ps less slack.
time_inputs_one_by_one

set def_file    $::env(CLOSURE_DEF)
set spef_file   $::env(CLOSURE_SPEF)
set mode        $::env(CLOSURE_MODE)
set corner      $::env(CLOSURE_CORNER)
set items       $::env(CLOSURE_ITEMS)
set report_file $::env(CLOSURE_REPORT)
set liberty_dir $::env(CLOSURE_LIBERTY_DIR)

set sdc_file    $::env(CLOSURE_SDC)

foreach file [list $def_file $spef_file $sdc_file] {
    if {![file readable $file]} {
        error "missing input $file"
    }
}

set report [open $report_file w]
proc out {args} {
    puts $::report [join $args]
}

out "=== $mode at $corner"
out "read: $def_file"
out "read: $spef_file"
out "read: $sdc_file"

# ============================================================================
# Layout, libraries and parasitics
# ============================================================================
# Sign-off times the clock gates from its own copies of the sequential
# libraries, without the enable conditions on their clock arcs. Those copies
# are read where the sign-off folder holds them, so that the figures agree.
foreach lef $::env(CLOSURE_LEFS) {
    read_lef $lef
}
foreach lib $::env(CLOSURE_LIBS) {
    if {[file readable $liberty_dir$lib]} {
        set lib $liberty_dir$lib
        out "read: $lib"
    }
    read_liberty $lib
}
read_def $def_file
read_spef $spef_file

# ============================================================================
# Constraints
# ============================================================================
# The constraints are the ones that sign-off wrote out as it read them, in
# ns. The port budgets then hang on the same reference registers as there,
# where a session of its own could pick a neighbour a few ps apart.
set file [open $sdc_file]
set sdc_text [string map [list "\\\n" " "] [read $file]]
close $file

set references {}
foreach {line clock pin} [regexp -all -inline \
        {set_input_delay [^\n]*-clock \[get_clocks \{(\S+)\}\][^\n]* -reference_pin \[get_pins \{([^\}]+)\}\]} \
        $sdc_text] {
    dict set references $clock $pin 1
}

# Sign-off's timer times an output budget on a reference register from that
# register's clock arrival on the side of the check (late for setup, early
# for hold), with no CRPR. The layout tool takes the other side and a CRPR
# credit, which cost the outputs 36 to 41 ps of setup slack. Each such budget
# is therefore set again without its reference pin, less sign-off's arrival
# at the register, which the layout tool times from the ideal edge as well.
proc parse_output_delay {args} {
    set record [dict create flags {} sides {}]
    while {[llength $args]} {
        set args [lassign $args word]
        switch -- $word {
            -clock         { set args [lassign $args clock]; dict set record clock $clock }
            -reference_pin { set args [lassign $args pin]; dict set record reference $pin }
            -max - -min    { dict lappend record sides [string range $word 1 end] }
            -rise - -fall - -clock_fall - -add_delay - -source_latency_included - -network_latency_included {
                dict lappend record flags $word
            }
            default {
                if {![dict exists $record value]} {
                    dict set record value $word
                } else {
                    dict set record objects $word
                }
            }
        }
    }
    foreach key {clock reference value objects} {
        if {![dict exists $record $key]} {
            error "output budget without $key: set_output_delay $args"
        }
    }
    lappend ::output_budgets $record
}

# The parser returns each object query as a list (command, pattern).
proc object_names {query} {
    if {[lindex $query 0] eq "list"} {
        return [concat {*}[lmap item [lrange $query 1 end] { object_names $item }]]
    }
    if {[lindex $query 0] ni {get_pins get_ports get_clocks}} {
        error "unparsed object in an output budget: $query"
    }
    lindex $query end
}

interp create -safe sdc_parser
sdc_parser alias set_output_delay parse_output_delay
foreach command {get_pins get_ports get_clocks list} {
    sdc_parser alias $command list $command
}

set output_budgets {}
set kept {}
foreach line [split $sdc_text \n] {
    if {[regexp {^\s*set_output_delay\s.*-reference_pin} $line]} {
        sdc_parser eval $line
    } else {
        lappend kept $line
    }
}
interp delete sdc_parser

set read_sdc_file [file rootname $report_file].sdc
set file [open $read_sdc_file w]
puts $file [join $kept \n]
close $file

set_cmd_units -time ns
read_sdc $read_sdc_file

set output_shift {}
foreach record $output_budgets {
    set reference [get_pins [object_names [dict get $record reference]]]
    set ports [get_ports [object_names [dict get $record objects]]]
    set clock [object_names [dict get $record clock]]
    set sides [dict get $record sides]
    if {![llength $sides]} {
        set sides {max min}
    }
    foreach side $sides {
        set arrival [get_property $reference arrival_${side}_rise]
        if {$arrival eq "" || [string match *INF $arrival]} {
            error "no clock arrival at the output budgets' reference [get_full_name $reference]"
        }
        set flags [lsearch -all -inline -not -exact [dict get $record flags] -add_delay]
        set_output_delay [expr {[dict get $record value] - $arrival}] -clock [get_clocks $clock] {*}$flags \
            -$side -add_delay $ports
        foreach port $ports {
            dict set output_shift [get_full_name $port] $side [expr {$arrival * 1000.0}]
        }
    }
}
set_cmd_units -time ps
out "read: $read_sdc_file"
out [format "output budgets on a reference register, set again from the ideal edge: %d ports" \
    [dict size $output_shift]]
out [format "period %s %.1f" $mode [get_property [get_clocks clk_core] period]]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set macro_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macro_names [string map {\\ {}} [$inst getName]] 1
    }
}
if {[dict size $macro_names] != 9} {
    error "expected 9 macros, found [dict size $macro_names]"
}

proc instance_of {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    get_full_name [get_cells -of_objects $pin]
}

proc clock_pin_of {instance} {
    foreach name {CLK clk} {
        set pin [get_pins -quiet $instance/$name]
        if {$pin ne ""} {
            return $pin
        }
    }
    error "no clock pin on $instance"
}

proc master_of {name} {
    [[ord::get_db_block] findInst $name] getMaster
}

proc value_of {table key} {
    expr {[dict exists $table $key] ? [dict get $table $key] : 0}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc ps {seconds} {
    expr {$seconds * 1e12}
}

# Hold repair names every cell that it adds holdN, in every stage and mode,
# and so does the hold pass inside setup repair. On release 1.1 the cells of
# that name in each stage's database match the counts of the stage logs.
proc is_hold_cell {name} {
    regexp {^hold\d+$} $name
}

# The hold buffers of the kit also turn up under other names, where repair
# sized a port buffer or a rebuffer down to one. They delay a path as much.
proc is_delay_cell {name} {
    string match HB*xp67_ASAP7_75t_* [[master_of $name] getName]
}

proc late_arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return $value
}

# ============================================================================
# Delay of a path by part
# ============================================================================
# A cell after a macro output in the same cycle belongs to the ECC decode. A
# cell whose fanin holds the RAM stage registers of one way slice belongs to
# that slice's compare, and one that joins two or more slices to the select.
set part_names {launch clock_to_output ecc_decode compare select wire hold_buffers other_cells}

proc cell_part {pin} {
    set instance [instance_of $pin]
    if {[is_hold_cell $instance]} {
        return hold_buffers
    }
    set ways {}
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
        set name [instance_of $start]
        if {[dict exists $::macro_names $name]} {
            return ecc_decode
        }
        if {[regexp {^u_caches\.g_(tlb|config)_way\[(\d+)\]\.u_slice\.u_store\.read_} $name -> kind way]} {
            dict set ways $kind$way 1
        }
    }
    switch [dict size $ways] {
        0       { return other_cells }
        1       { return compare }
        default { return select }
    }
}

# Returns the parts of the data arrival in ps, with the capture side: clock
# edge, capture clock latency, library check, and uncertainty with CRPR.
proc path_parts {end delay} {
    foreach part $::part_names {
        dict set parts $part 0.0
    }
    set points [get_property $end points]
    set first  [get_property [lindex $points 0] pin]
    set start  [get_property [lindex $points 0] arrival]
    # A bound set with -ignore_clock_latency counts from the launching clock
    # pin, so its launch latency is zero.
    set bound [$end is_path_delay]
    if {[get_property $first is_port]} {
        dict set parts launch $start
    } elseif {$bound} {
        dict set parts clock_to_output $start
    } else {
        set instance [instance_of $first]
        set clock_pin [clock_pin_of $instance]
        set latency [late_arrival $clock_pin]
        if {$delay eq "min"} {
            set latency [get_property $clock_pin arrival_min_rise]
        }
        dict set parts launch $latency
        dict set parts clock_to_output [expr {$start - $latency}]
    }
    set previous $start
    foreach point [lrange $points 1 end] {
        set pin     [get_property $point pin]
        set arrival [get_property $point arrival]
        set step    [expr {$arrival - $previous}]
        set previous $arrival
        if {[get_property $pin direction] eq "input" || [get_property $pin is_port]} {
            dict set parts wire [expr {[dict get $parts wire] + $step}]
        } else {
            set part [cell_part $pin]
            dict set parts $part [expr {[dict get $parts $part] + $step}]
        }
    }
    set total [tcl::mathop::+ {*}[dict values $parts]]
    set arrival [ps [$end data_arrival_time]]
    if {abs($total - $arrival) > 0.5} {
        error "parts of the path to [get_full_name [get_property $end endpoint]] add to $total ps, arrival $arrival ps"
    }

    set clock  [$end target_clk]
    set period [expr {$clock in {NULL ""} ? 0.0 : [get_property $clock period]}]
    set setup  [expr {$delay eq "max"}]
    dict set parts edge    [expr {$setup ? $period : 0.0}]
    dict set parts capture [ps [$end target_clk_delay]]
    dict set parts check   [ps [$end margin]]
    set pin [get_full_name [get_property $end endpoint]]
    if {[dict exists $::output_shift $pin $delay]} {
        set shift [dict get $::output_shift $pin $delay]
        dict set parts capture [expr {[dict get $parts capture] + $shift}]
        dict set parts check   [expr {[dict get $parts check] + ($setup ? $shift : -$shift)}]
    }
    set required [ps [$end data_required_time]]
    if {$bound} {
        dict set parts edge   [expr {$required - [dict get $parts capture] + ($setup ? 1 : -1) * [dict get $parts check]}]
        dict set parts margin 0.0
    } elseif {$setup} {
        dict set parts margin [expr {$required - [dict get $parts edge] - [dict get $parts capture] + [dict get $parts check]}]
    } else {
        dict set parts margin [expr {$required - [dict get $parts edge] - [dict get $parts capture] - [dict get $parts check]}]
    }
    dict set parts slack [ps [$end slack]]
    return $parts
}

proc endpoint_kind {end} {
    set pin [get_property $end endpoint]
    if {[get_property $pin is_port]} {
        return "output port"
    }
    set instance [instance_of $pin]
    set port [get_property [get_property $pin liberty_port] name]
    if {[dict exists $::macro_names $instance]} {
        return "macro input $port"
    }
    if {[string match ICG* [[master_of $instance] getName]]} {
        return "clock gate enable"
    }
    if {$port eq "SI"} {
        return "scan input"
    }
    return "register $port"
}

# The path behind a figure is also given in the parts of the closure
# summary: launch, hold cells, other cells with clock to output, wire, edge,
# capture latency, check and uncertainty with CRPR.
proc figure_path {figure delay end} {
    out [format "figure %s %.2f" $figure [ps [$end slack]]]
    split_line $figure $delay $end
}

proc split_line {name delay end} {
    set parts [path_parts $end $delay]
    set logic 0.0
    foreach part {clock_to_output ecc_decode compare select other_cells} {
        set logic [expr {$logic + [dict get $parts $part]}]
    }
    out [format "split %s %.1f %.1f %.1f %.1f %.1f %.1f %.1f %.1f %.1f" $name [dict get $parts slack] \
        [dict get $parts launch] [dict get $parts hold_buffers] $logic [dict get $parts wire] \
        [dict get $parts edge] [dict get $parts capture] [dict get $parts check] [dict get $parts margin]]
}

proc path_table {title delay ends {figure ""}} {
    if {$figure ne ""} {
        figure_path $figure $delay [lindex $ends 0]
    }
    out ""
    out $title
    set head [format "%-3s %8s %8s %8s %8s %8s %8s %8s %8s %8s %8s %8s %8s %8s" \
        "" slack launch c-to-q ecc cmp select wire hold other edge capture check unc+crpr]
    out $head
    set number 0
    set names {}
    foreach end $ends {
        incr number
        set parts [path_parts $end $delay]
        set row [format "%-3s %8.1f" $number [dict get $parts slack]]
        set kind [endpoint_kind $end]
        if {[$end is_path_delay]} {
            append kind ", max delay bound in the edge column"
        }
        foreach part [concat $::part_names edge capture check margin] {
            append row [format " %8.1f" [dict get $parts $part]]
        }
        out $row
        lappend names [format "%-3s %s -> %s (%s)" $number \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] $kind]
    }
    foreach line $names {
        out $line
    }
}

proc worst_ends {delay count args} {
    set ends [find_timing_paths -path_delay $delay -group_path_count $count -sort_by_slack {*}$args]
    if {![llength $ends]} {
        error "no $delay path found for $args"
    }
    lrange $ends 0 [expr {$count - 1}]
}

# ============================================================================
# Setup paths
# ============================================================================
set macro_clocks [lmap name [dict keys $macro_names] { get_pins $name/clk }]
set macro_inputs {}
foreach name [dict keys $macro_names] {
    foreach pin [get_pins $name/*] {
        if {[get_property $pin direction] eq "input" && ![get_property $pin is_register_clock]} {
            lappend macro_inputs $pin
        }
    }
}

if {"setup" in $items} {
    figure_path setup_slack_${mode}_$corner max [worst_ends max 1]
    path_table "Five worst clk_core setup paths (ps)" max [worst_ends max 5 -path_group clk_core]

    path_table "Worst RAM stage path, from a macro clock pin (ps)" max [worst_ends max 1 -from $macro_clocks]
    path_table "Worst CMP stage path, from a RAM stage register (ps)" max \
        [worst_ends max 1 -from [get_cells u_caches.*.u_store.read_*]]
    path_table "Worst path into a macro input (ps)" max [worst_ends max 1 -to $macro_inputs]
}

if {"setup_worst" in $items} {
    path_table "Worst setup path (ps)" max [worst_ends max 1] setup_slack_${mode}_$corner
    path_table "Worst clk_core setup path (ps)" max [worst_ends max 1 -path_group clk_core]
}

# ============================================================================
# Setup endpoints by class
# ============================================================================
# Each setup endpoint counts under the class of its worst path, as
# scripts/classify_signoff.py counts sign-off's table, so that the counts and
# worst slacks can be held to it. Recovery checks stay out, as there.
proc interface_of {name} {
    if {[regexp {^(s_axi|m_axi|tcu|ahb|scan|rst)_} $name -> prefix]} {
        return $prefix
    }
    return other
}

proc is_gate_enable {pin} {
    expr {[get_property $pin lib_pin_name] eq "ENA" && [string match ICG* [[master_of [instance_of $pin]] getName]]}
}

proc end_class {end} {
    set start [get_property $end startpoint]
    set pin   [get_property $end endpoint]
    if {[get_property $start is_port]} {
        return in:[interface_of [get_full_name $start]]
    }
    if {[get_property $pin is_port]} {
        return out:[interface_of [get_full_name $pin]]
    }
    if {[dict exists $::macro_names [instance_of $start]]} {
        return ram_stage
    }
    if {[dict exists $::macro_names [instance_of $pin]]} {
        return macro_in
    }
    if {[is_gate_enable $pin]} {
        return gate_en
    }
    return reg_reg
}

proc setup_ends {} {
    if {![info exists ::setup_ends]} {
        set ::setup_ends {}
        set ::setup_roles {}
        foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
                         -sort_by_slack] {
            set role [$end check_role]
            if {$role in {recovery removal}} {
                continue
            }
            dict incr ::setup_roles $role
            lappend ::setup_ends $end
        }
    }
    return $::setup_ends
}

# A line that the assembly holds to sign-off's own timing table of the mode
# and corner: quantity, argument (class, rank or -) and value.
proc table_line {quantity argument value} {
    out [format "table %s %s %s %s %s" $quantity $::mode $::corner $argument $value]
}

if {"classes" in $items} {
    set counts {}
    set failing {}
    set failing_total {}
    set worst {}
    set all_failing 0
    foreach end [setup_ends] {
        set class [end_class $end]
        set slack [ps [$end slack]]
        dict incr counts $class
        dict incr failing $class 0
        if {![dict exists $worst $class]} {
            dict set worst $class $end
            dict set failing_total $class 0.0
        }
        if {$slack < 0} {
            dict incr failing $class
            dict set failing_total $class [expr {[dict get $failing_total $class] + $slack}]
            incr all_failing
        }
    }
    table_line count - [llength [setup_ends]]
    table_line failing - $all_failing

    out ""
    out "Setup endpoints by class of their worst path: [llength [setup_ends]] endpoints\
        ([join [lmap {role count} $::setup_roles {format "%s %d" $role $count}] {, }]), $all_failing under 0 ps"
    out [format "%-12s %9s %8s %9s %11s  %s" class endpoints failing "worst ps" "failing ps" "worst path"]
    foreach class [lsort [dict keys $counts]] {
        set end [dict get $worst $class]
        out [format "%-12s %9d %8d %9.1f %11.1f  %s -> %s" $class [dict get $counts $class] [dict get $failing $class] \
            [ps [$end slack]] [dict get $failing_total $class] [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]]]
    }
    foreach class [lsort [dict keys $counts]] {
        set end [dict get $worst $class]
        table_line worst $class [format %.2f [ps [$end slack]]]
        table_line failing $class [dict get $failing $class]
        split_line class_$class max $end
        path_table "Worst path of class $class (ps)" max [list $end]
    }
}

# ============================================================================
# Hold cells on the worst setup endpoints
# ============================================================================
# Each of the worst setup endpoints is held to carry no hold cell and no
# delay cell on its worst path.
set worst_endpoint_count 100

# Returns the hold and delay cells of the path and their delay in ps.
proc delay_cells_on {end} {
    set cells {}
    set delay 0.0
    set points [get_property $end points]
    set previous [get_property [lindex $points 0] arrival]
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set step [expr {$arrival - $previous}]
        set previous $arrival
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
            continue
        }
        set instance [instance_of $pin]
        if {[is_hold_cell $instance] || [is_delay_cell $instance]} {
            lappend cells "$instance [[master_of $instance] getName]"
            set delay [expr {$delay + $step}]
        }
    }
    list $cells $delay
}

if {"worst_endpoints" in $items} {
    set ends [lrange [setup_ends] 0 [expr {$worst_endpoint_count - 1}]]
    if {[llength $ends] < $worst_endpoint_count} {
        error "only [llength $ends] setup endpoints, fewer than $worst_endpoint_count"
    }
    set last [lindex $ends end]
    table_line rank $worst_endpoint_count [format %.2f [ps [$last slack]]]
    set carrying {}
    set delays {}
    foreach end $ends {
        lassign [delay_cells_on $end] cells delay
        if {[llength $cells]} {
            lappend delays $delay
            lappend carrying [format "%8.1f %7.1f  %s -> %s: %s" [ps [$end slack]] $delay \
                [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] [join $cells {, }]]
        }
    }
    out ""
    out [format "The %d worst setup endpoints, %.1f to %.1f ps: %d carry a hold or delay cell on their worst path" \
        $worst_endpoint_count [ps [[lindex $ends 0] slack]] [ps [$last slack]] [llength $carrying]]
    if {[llength $delays]} {
        out [format "delay in those cells: %.1f ps at most, %.1f ps on average" [tcl::mathfunc::max {*}$delays] \
            [mean $delays]]
        out [format "%8s %7s" slack delay]
    }
    foreach line $carrying {
        out $line
    }
    out [format "check worst_endpoints_with_hold_cells %d" [llength $carrying]]
}

# ============================================================================
# Clock-gate enables
# ============================================================================
# The worst setup or hold check at the enable of a clock gate, from any
# start. Inferred gating checks on other cells are counted as well.
if {"gating" in $items} {
    set gate_enables {}
    foreach inst [get_cells *] {
        if {[string match ICG* [get_property $inst ref_name]]} {
            lappend gate_enables [get_pins [get_full_name $inst]/ENA]
        }
    }
    set delay [expr {$corner eq "SS" ? "max" : "min"}]
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    set end [worst_ends $delay 1 -to $gate_enables]
    table_line enable_$check - [format %.2f [ps [$end slack]]]
    split_line gate_enable_${check}_${mode}_$corner $delay $end
    path_table "Worst clock-gate enable, $check, of [llength $gate_enables] gates (ps)" $delay [list $end]
    set inferred 0
    foreach end [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1] {
        incr inferred [$end is_gated_clock]
    }
    out "inferred clock-gating checks: $inferred"
}

# ============================================================================
# Hold cells on the worst setup path
# ============================================================================
# A hold cell on the worst path delays its setup-critical registers, most
# often from a stem that they share with early registers that needed the
# delay. Every cell of the path is listed, and its hold cells are counted.
if {"stem" in $items} {
    set end [worst_ends max 1]
    set stem_holds {}
    out ""
    out "Cells of the worst setup path, from [get_full_name [get_property $end startpoint]]\
        to [get_full_name [get_property $end endpoint]] (ps)"
    out [format "%-10s %8s  %-24s %s" "" arrival cell instance]
    foreach point [lrange [get_property $end points] 1 end] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
            continue
        }
        set instance [instance_of $pin]
        set kind "path cell"
        if {[is_hold_cell $instance]} {
            set kind "hold cell"
            lappend stem_holds $instance
        }
        out [format "%-10s %8.1f  %-24s %s" $kind [get_property $point arrival] [[master_of $instance] getName] $instance]
    }
    out [format "check worst_path_hold_cells %d" [llength $stem_holds]]
}

# ============================================================================
# Hold paths
# ============================================================================
if {"hold" in $items} {
    path_table "Worst hold path (ps)" min [worst_ends min 1] hold_slack_${mode}_$corner
    path_table "Worst hold path into a macro input (ps)" min [worst_ends min 1 -to $macro_inputs]
}

# ============================================================================
# Clock latency
# ============================================================================
# Every register clock pin and every macro clock pin is a sink. The figures
# are late arrivals of the rising edge, derates included.
proc clock_sinks {clock} {
    set sinks [all_registers -clock $clock -clock_pins]
    if {$clock eq "clk_core"} {
        foreach name [dict keys $::macro_names] {
            set pin [get_pins $name/clk]
            if {$pin ni $sinks} {
                lappend sinks $pin
            }
        }
    }
    return $sinks
}

if {"latency" in $items} {
    out ""
    out "Clock latency at the sinks (ps): late arrivals, the mean of the midway arrivals of the registers,"
    out "and the midway arrival of the register that the port budgets of sign-off's constraints hang on"
    out [format "%-12s %7s %8s %8s %8s %8s %8s  %s" clock sinks earliest mean latest skew midway "budget reference"]
    foreach clock {clk_core clk_fabric} {
        set values {}
        set midway {}
        foreach pin [clock_sinks $clock] {
            lappend values [late_arrival $pin]
            if {![dict exists $::macro_names [instance_of $pin]]} {
                lappend midway [expr {([late_arrival $pin] + [get_property $pin arrival_min_rise]) / 2}]
            }
        }
        set low  [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        out [format "figure clock_arrival_%s_%s_%s %.2f" $clock $mode $corner [mean $midway]]
        if {![dict exists $references $clock] || [dict size [dict get $references $clock]] != 1} {
            error "the port budgets of $clock hang on no single register in $sdc_file"
        }
        set reference [get_pins [dict keys [dict get $references $clock]]]
        set reference_midway [expr {([late_arrival $reference] + [get_property $reference arrival_min_rise]) / 2}]
        out [format "%-12s %7d %8.1f %8.1f %8.1f %8.1f %8.1f  %.1f at %s" $clock [llength $values] $low [mean $values] \
            $high [expr {$high - $low}] [mean $midway] $reference_midway [get_full_name $reference]]
    }
}

# ============================================================================
# Clock tree segments
# ============================================================================
# The clock path of a sink is traced back through buffers and gates to the
# clock port. The segments follow the insertion budget: pin to the output of
# the block-level gate, on to the first gate below it, and from there to the
# sink.
proc clock_path {sink} {
    set path [list $sink]
    set pin $sink
    while {1} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            error "clock path of [get_full_name $sink] breaks at [get_full_name $pin]"
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} {
            set port [get_ports -quiet -of_objects $net]
            if {$port eq ""} {
                error "clock path of [get_full_name $sink] has no driver at [get_full_name $net]"
            }
            return [linsert $path 0 $port]
        }
        set driver [lindex $driver 0]
        set cell   [get_cells -of_objects $driver]
        set input  [get_pins -quiet -of_objects $cell -filter "name == A"]
        if {$input eq ""} {
            set input [get_pins -quiet -of_objects $cell -filter "name == CLK"]
        }
        if {$input eq ""} {
            error "clock path of [get_full_name $sink] passes [get_full_name $cell], which has no clock input"
        }
        set path [linsert $path 0 $driver]
        set path [linsert $path 0 $input]
        set pin $input
    }
}

proc tree_segments {sink} {
    set root [get_full_name [get_pins $::root_gate/GCLK]]
    set path [clock_path $sink]
    set names [lmap pin $path { get_full_name $pin }]
    set at_root [lsearch -exact $names $root]
    set total [late_arrival $sink]
    set stages [expr {[llength $path] / 2 - 1}]
    if {$at_root < 0} {
        return [list free "" "" $total $stages]
    }
    set root_arrival [late_arrival [lindex $path $at_root]]
    set gate ""
    for {set index [expr {$at_root + 1}]} {$index < [llength $path]} {incr index} {
        if {[string match */GCLK [lindex $names $index]]} {
            set gate [expr {[late_arrival [lindex $path [expr {$index - 1}]]] - $root_arrival}]
            break
        }
    }
    list gated $root_arrival $gate $total $stages
}

proc show_clock_path {label sink} {
    out ""
    out "$label: clock path to [get_full_name $sink]"
    foreach pin [clock_path $sink] {
        if {[get_property $pin is_port] || [get_property $pin direction] eq "output" || $pin eq $sink} {
            set instance [instance_of $pin]
            set cell [expr {$instance eq "" ? "port" : [[master_of $instance] getName]}]
            out [format "  %8.1f  %-24s %s" [late_arrival $pin] $cell [get_full_name $pin]]
        }
    }
}

if {"tree" in $items} {
    set sinks [clock_sinks clk_core]
    set latest {}
    set earliest {}
    set latest_macro {}
    set latest_flop {}
    foreach pin $sinks {
        set arrival [late_arrival $pin]
        set instance [instance_of $pin]
        if {$latest eq "" || $arrival > [lindex $latest 0]} {
            set latest [list $arrival $pin]
        }
        if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
            set earliest [list $arrival $pin]
        }
        if {[dict exists $macro_names $instance]} {
            if {$latest_macro eq "" || $arrival > [lindex $latest_macro 0]} {
                set latest_macro [list $arrival $pin]
            }
        } elseif {$latest_flop eq "" || $arrival > [lindex $latest_flop 0]} {
            set latest_flop [list $arrival $pin]
        }
    }

    out ""
    lassign [list [lindex $latest 0] [lindex $earliest 0]] late early
    out [format "clk_core sinks at %s: latest %.1f ps, earliest %.1f ps, skew %.1f ps (latest less earliest)" \
        $corner $late $early [expr {$late - $early}]]
    out [format "check latest_clk_core_sink_ps %.1f" $late]

    out ""
    out "clk_core insertion by segment (ps): pin to the block-level gate output, on to the first gate below it, total"
    out [format "%-14s %8s %8s %8s %7s  %s" sink to_root to_gate total stages pin]
    foreach {label entry} [list latest $latest "latest macro" $latest_macro "latest flop" $latest_flop] {
        set pin [lindex $entry 1]
        lassign [tree_segments $pin] kind root gate total stages
        if {$kind eq "free"} {
            set root "before"
        } else {
            set root [format %.1f $root]
        }
        if {$gate eq ""} {
            set gate "none"
        } else {
            set gate [format %.1f $gate]
        }
        out [format "%-14s %8s %8s %8.1f %7d  %s" $label $root $gate $total $stages [get_full_name $pin]]
    }

    set spread {}
    foreach pin $sinks {
        lassign [tree_segments $pin] kind root gate total stages
        if {[dict exists $macro_names [instance_of $pin]]} {
            dict lappend spread macro $total
        } else {
            dict lappend spread register $total
        }
        if {$kind eq "free"} {
            dict lappend spread free $total
            continue
        }
        dict lappend spread to_root $root
        dict lappend spread below_root [expr {$total - $root}]
        if {$gate eq ""} {
            dict lappend spread ungated [expr {$total - $root}]
        } else {
            dict lappend spread to_gate $gate
            dict lappend spread from_gate [expr {$total - $root - $gate}]
        }
    }
    out ""
    out [format "%-36s %7s %8s %8s %8s" "segment (ps)" sinks least mean most]
    foreach {key label} {
        to_root    "pin to block-level gate output"
        below_root "block-level gate to sink"
        to_gate    "block-level gate to first gate"
        from_gate  "first gate to sink"
        ungated    "block-level gate to sink, no gate"
        free       "pin to sink, before the block gate"
        macro      "pin to macro clock pin"
        register   "pin to register clock pin"
    } {
        if {[dict exists $spread $key]} {
            set values [dict get $spread $key]
            out [format "%-36s %7d %8.1f %8.1f %8.1f" $label [llength $values] [tcl::mathfunc::min {*}$values] \
                [mean $values] [tcl::mathfunc::max {*}$values]]
        }
    }

    show_clock_path "Latest sink" [lindex $latest 1]
    show_clock_path "Latest macro clock pin" [lindex $latest_macro 1]
}

# ============================================================================
# Clock gates by level
# ============================================================================
# Each gate is put at the level that section 10.1 of the specification gives
# it. The block-level gate is the flow's root gate. A gate is entry-level
# where it serves one entry or group of an RTL generate loop (g_entry,
# g_group), the RAM stage register of a way slice, a register group below a
# unit gate, or a unit that runs ahead of the block-level gate on clk_core.
# Every other gate, behind the block-level gate or on clk_fabric, serves a
# unit or a part of one. The registers behind each gate are counted on the
# clock tree as built.
proc gates_on {path} {
    set gates {}
    foreach pin $path {
        if {![get_property $pin is_port] && [get_property $pin lib_pin_name] eq "GCLK"} {
            lappend gates [string map {\\ {}} [instance_of $pin]]
        }
    }
    return $gates
}

proc gate_level {name above clock} {
    if {$name eq $::root_gate} {
        return {block "root of clk_core"}
    }
    if {[regexp {\.g_(entry|group)\[\d+\]\.} $name -> loop]} {
        return [list entry "one $loop of a generate loop"]
    }
    if {[string match *.u_store.u_stage_gate.* $name]} {
        return {entry "RAM stage register of a slice"}
    }
    if {$clock eq "clk_core" && $::root_gate ni $above} {
        return {entry "ahead of the block-level gate"}
    }
    if {[llength [lsearch -all -inline -not -exact $above $::root_gate]]} {
        return {entry "below a unit gate"}
    }
    return {unit "a unit or a part of one"}
}

proc source_kind {pin} {
    if {[get_property $pin is_port]} {
        return "input port"
    }
    set instance [instance_of $pin]
    if {[dict exists $::macro_names $instance]} {
        return "macro"
    }
    return "register"
}

if {"gating" in $items && $corner eq "SS"} {
    set gates {}
    foreach inst [get_cells *] {
        if {[string match ICG* [get_property $inst ref_name]]} {
            set name [string map {\\ {}} [get_full_name $inst]]
            set path [clock_path [get_pins [get_full_name $inst]/CLK]]
            dict set gates $name inst $inst
            dict set gates $name clock [get_full_name [lindex $path 0]]
            dict set gates $name above [gates_on $path]
            dict set gates $name direct 0
            dict set gates $name behind 0
        }
    }
    if {![dict exists $gates $::root_gate]} {
        error "the root gate $::root_gate is not in $def_file"
    }

    foreach clock {clk_core clk_fabric} {
        foreach sink [clock_sinks $clock] {
            if {[string match ICG* [get_property [get_cells -of_objects $sink] ref_name]]} {
                continue
            }
            set on_path [gates_on [clock_path $sink]]
            if {[llength $on_path]} {
                set name [lindex $on_path end]
                dict set gates $name direct [expr {[dict get $gates $name direct] + 1}]
            }
            foreach name $on_path {
                dict set gates $name behind [expr {[dict get $gates $name behind] + 1}]
            }
        }
    }

    set enables [lmap name [dict keys $gates] { get_pins [get_full_name [dict get $gates $name inst]]/ENA }]
    set worst {}
    foreach end [find_timing_paths -path_delay max -to $enables -group_path_count 100000 -endpoint_path_count 1] {
        dict set worst [string map {\\ {}} [instance_of [get_property $end endpoint]]] $end
    }

    set rows {}
    set level_worst {}
    set level_count {}
    dict for {name gate} $gates {
        if {![dict exists $worst $name]} {
            error "no setup path to the enable of $name"
        }
        lassign [gate_level $name [dict get $gate above] [dict get $gate clock]] level basis
        set end [dict get $worst $name]
        set slack [ps [$end slack]]
        set start [get_property $end startpoint]
        set registers 0
        set ports 0
        foreach pin [get_fanin -to [get_pins [get_full_name [dict get $gate inst]]/ENA] -startpoints_only -flat] {
            if {[get_property $pin is_port]} {
                incr ports
            } else {
                incr registers
            }
        }
        dict incr level_count $level
        if {![dict exists $level_worst $level] || $slack < [lindex [dict get $level_worst $level] 0]} {
            dict set level_worst $level [list $slack $end]
        }
        lappend rows [list $level $name [dict get $gate clock] [dict get $gate direct] [dict get $gate behind] \
            $slack [string map {\\ {}} [get_full_name $start]] [source_kind $start] $registers $ports $basis]
        out "gate_level $name $level"
    }
    if {[dict get $level_count block] != 1} {
        error "[dict get $level_count block] block-level gates"
    }
    set block_behind [dict get $gates $::root_gate behind]
    dict for {name gate} $gates {
        if {[dict get $gate behind] > $block_behind} {
            error "$name gates [dict get $gate behind] registers, more than the block-level gate's $block_behind"
        }
    }

    out ""
    out "Clock gates by level at $corner: worst setup slack at the enable (ps)"
    out [format "%-6s %6s %9s  %s" level gates "worst ps" "worst path"]
    foreach level {block unit entry} {
        if {![dict exists $level_worst $level]} {
            error "no $level-level gate in $def_file"
        }
        lassign [dict get $level_worst $level] slack end
        table_line enable_setup $level [format %.2f $slack]
        out [format "%-6s %6d %9.1f  %s -> %s" $level [dict get $level_count $level] $slack \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }

    out ""
    out "Clock gates: sinks behind each (its own, and with the gates below it), the worst setup slack at its"
    out "enable, the registers and input ports in the enable's fanin, the basis of its level, and the source"
    out "of the worst path to the enable"
    out [format "%-6s %-58s %-10s %5s %6s %8s %5s %5s  %-30s %s" level gate clock own behind slack regs ports \
        basis source]
    foreach row [lsort -index 1 [lsort -index 0 -command {apply {{a b} {
            expr {[lsearch {block unit entry} $a] - [lsearch {block unit entry} $b]}}}} $rows]] {
        lassign $row level name clock own behind slack start kind registers ports basis
        out [format "%-6s %-58s %-10s %5d %6d %8.1f %5d %5d  %-30s %s (%s)" $level $name $clock $own $behind \
            $slack $registers $ports $basis $start $kind]
    }
}

# ============================================================================
# Hold cells on the s_axi inputs
# ============================================================================
# The s_axi input path with the most delay in hold and delay cells, worst
# hold path of each endpoint, and the figures that set its hold: the input's
# min budget on its reference register, the capturing register's clock
# arrival against the mean of the clk_core sinks, and the library hold time
# with the uncertainty.
if {"s_axi_hold" in $items} {
    set most {}
    foreach end [find_timing_paths -path_delay min -from [get_ports -filter "direction == input" s_axi_*] \
                     -group_path_count 1000000 -endpoint_path_count 1] {
        lassign [delay_cells_on $end] cells held
        if {$most eq "" || $held > [lindex $most 0] + 0.05
            || ($held > [lindex $most 0] - 0.05 && [$end slack] < [[lindex $most 1] slack])} {
            set most [list $held $end $cells]
        }
    }
    if {$most eq ""} {
        error "no hold path from an s_axi input"
    }
    lassign $most held end cells
    set parts [path_parts $end min]

    set register [instance_of [get_property $end endpoint]]
    set capture_pin [clock_pin_of $register]
    set capture [late_arrival $capture_pin]
    set sink_mean [mean [lmap pin [clock_sinks clk_core] { late_arrival $pin }]]
    if {![dict exists $references clk_core] || [dict size [dict get $references clk_core]] != 1} {
        error "the port budgets of clk_core hang on no single register in $sdc_file"
    }
    set reference [get_pins [dict keys [dict get $references clk_core]]]
    set reference_early [get_property $reference arrival_min_rise]
    set port [get_full_name [get_property $end startpoint]]
    set budget ""
    foreach line [split $sdc_text \n] {
        if {[string match "set_input_delay * -min *" $line] && [string first "\[get_ports \{$port\}\]" $line] >= 0} {
            regexp {^set_input_delay (\S+) } $line -> budget
        }
    }
    if {$budget eq ""} {
        error "no min budget of $port in $sdc_file"
    }
    set budget [expr {$budget * 1000.0}]
    set launch [dict get $parts launch]
    set arrival [ps [$end data_arrival_time]]
    set unheld [expr {$arrival - $held}]
    set required [ps [$end data_required_time]]
    set slack [ps [$end slack]]
    if {abs($required - ($capture + [dict get $parts check] + [dict get $parts margin])) > 0.5} {
        error "hold requirement of [get_full_name [get_property $end endpoint]] does not add up from its parts"
    }

    out ""
    out [format "s_axi input hold path with the most hold and delay cell delay, of %s at %s (ps)" $mode $corner]
    out [format "  %-52s %8s  %s" "input port" "" $port]
    out [format "  %-52s %8s  %s" "capturing register" "" [get_full_name [get_property $end endpoint]]]
    out [format "  %-52s %8.1f  %s" "reference register's early clock arrival" $reference_early \
        [get_full_name $reference]]
    out [format "  %-52s %8.1f" "min budget of the input" $budget]
    out [format "  %-52s %8.1f" "driving cell of the input" [expr {$launch - $reference_early - $budget}]]
    out [format "  %-52s %8.1f" "arrival at the port" $launch]
    out [format "  %-52s %8.1f" "data arrival without hold and delay cells" $unheld]
    out [format "  %-52s %8.1f" "capturing register's late clock arrival" $capture]
    out [format "  %-52s %8.1f" "mean late clock arrival of the clk_core sinks" $sink_mean]
    out [format "  %-52s %8.1f" "capturing register above the mean" [expr {$capture - $sink_mean}]]
    out [format "  %-52s %8.1f" "library hold time" [dict get $parts check]]
    out [format "  %-52s %8.1f" "uncertainty and CRPR" [dict get $parts margin]]
    out [format "  %-52s %8.1f" "hold requirement (clock arrival, hold, uncertainty)" $required]
    out [format "  %-52s %8.1f" "hold and delay cells on the path" $held]
    out [format "  %-52s %8.1f" "slack" $slack]
    out [format "  The cells make up the %.1f ps by which the requirement lies above the arrival without them,\
        plus the slack: %.1f - %.1f + %.1f = %.1f ps." [expr {$required - $unheld}] $required $unheld $slack \
        [expr {$required - $unheld + $slack}]]
    out "  Hold and delay cells: [join $cells {, }]"
    split_line s_axi_hold_cells_${mode}_$corner min $end
    path_table "s_axi input path with the most hold and delay cell delay (ps)" min [list $end]
}

# ============================================================================
# Hold and delay cells
# ============================================================================
# Each hold cell is counted once: by the loads at the end of its chain of
# hold cells and buffers, by what drives that chain, and by the first stage
# whose database holds it. The stages are listed in flow order.
set load_kinds {"macro input" "output port" "scan input" "register data" "clock-gate enable"
                "asynchronous set/reset" "other"}
set source_kinds {"input port" "register" "macro" "logic"}

proc load_kind {pin} {
    set name [instance_of $pin]
    if {[dict exists $::macro_names $name]} {
        return "macro input"
    }
    set master [master_of $name]
    if {[string match ICG* [$master getName]]} {
        return "clock-gate enable"
    }
    if {[$master isSequential]} {
        switch -- [get_property [get_property $pin liberty_port] name] {
            SI            { return "scan input" }
            D             { return "register data" }
            SETN - RESETN { return "asynchronous set/reset" }
        }
    }
    return "other"
}

proc chain_loads {instance} {
    set loads {}
    set queue [list $instance]
    set seen [dict create $instance 1]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        set output [get_pins -of_objects [get_cells $current] -filter "direction == output"]
        set net [get_nets -quiet -of_objects $output]
        if {$net eq ""} {
            continue
        }
        foreach port [get_ports -quiet -of_objects $net] {
            if {[get_property $port direction] eq "output"} {
                lappend loads "output port"
            }
        }
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set name [instance_of $pin]
            if {[is_hold_cell $name] || [string match BUF* [[master_of $name] getName]]} {
                if {![dict exists $seen $name]} {
                    dict set seen $name 1
                    lappend queue $name
                }
                continue
            }
            lappend loads [load_kind $pin]
        }
    }
    return $loads
}

proc chain_source {instance} {
    set current $instance
    while {1} {
        set input [get_pins -of_objects [get_cells $current] -filter "direction == input"]
        set net [get_nets -quiet -of_objects [lindex $input 0]]
        if {$net eq ""} {
            return "unconnected"
        }
        if {[get_ports -quiet -of_objects $net] ne ""} {
            return "input port"
        }
        set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
        set name [instance_of $driver]
        if {[is_hold_cell $name]} {
            set current $name
            continue
        }
        if {[dict exists $::macro_names $name]} {
            return "macro"
        }
        set master [master_of $name]
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
            return "register"
        }
        return "logic"
    }
}

proc count_row {table kinds key} {
    lmap kind $kinds {
        expr {[dict exists $table [list $key $kind]] ? [dict get $table [list $key $kind]] : 0}
    }
}

if {"hold_cells" in $items} {
    set holds {}
    set masters {}
    set renamed {}
    foreach inst [$block getInsts] {
        if {[is_hold_cell [$inst getName]]} {
            lappend holds [$inst getName]
            dict incr masters [[$inst getMaster] getName]
        } elseif {[is_delay_cell [$inst getName]]} {
            regsub {\d+$} [$inst getName] {} prefix
            dict incr renamed $prefix
        }
    }
    set in_layout [dict create]
    foreach name $holds {
        dict set in_layout $name 1
    }

    set stages {}
    set stage_of {}
    set stage_notes {}
    foreach {stage list_file} $::env(CLOSURE_STAGE_HOLDS) {
        if {![file readable $list_file]} {
            error "missing list of hold cells $list_file"
        }
        out "read: $list_file"
        set file [open $list_file]
        set names [split [string trim [read $file]] \n]
        close $file
        set gone 0
        set listed 0
        foreach name $names {
            if {$name eq ""} {
                continue
            }
            incr listed
            if {![dict exists $in_layout $name]} {
                incr gone
            } elseif {![dict exists $stage_of $name]} {
                dict set stage_of $name $stage
            }
        }
        lappend stages $stage
        lappend stage_notes [format "%-16s %7d %7d" $stage $listed $gone]
    }
    if {![llength $stages]} {
        error "no stage database was listed for the hold cells"
    }
    lappend stages unlisted

    set table {}
    set box_x {}
    set box_y {}
    foreach name $holds {
        set loads [chain_loads $name]
        set kind "other"
        foreach candidate $load_kinds {
            if {$candidate in $loads} {
                set kind $candidate
                break
            }
        }
        set stage [expr {[dict exists $stage_of $name] ? [dict get $stage_of $name] : "unlisted"}]
        set source [chain_source $name]
        foreach row [list $kind all] {
            dict incr table [list $row $stage]
            dict incr table [list $row $source]
        }
        lassign [[$block findInst $name] getLocation] x y
        lappend box_x [expr {double($x) / $dbu}]
        lappend box_y [expr {double($y) / $dbu}]
    }

    foreach kinds [list $stages $source_kinds] {
        if {[tcl::mathop::+ 0 {*}[count_row $table $kinds all]] != [llength $holds]} {
            error "the hold cells by [join $kinds /] do not add up to the [llength $holds] in the layout"
        }
    }

    out ""
    out "Hold and delay cells: [llength $holds] in the layout ([join [lmap {master count} $masters {format "%s %d" $master $count}] {, }])"
    out [format "%-16s %7s %7s" "stage database" "holds" "gone"]
    foreach line $stage_notes {
        out $line
    }

    out ""
    out "Hold and delay cells by pin fed and by the stage that added them"
    set head [format "%-24s %7s" feeds all]
    foreach stage $stages {
        append head [format " %14s" $stage]
    }
    out $head
    foreach kind [concat $load_kinds all] {
        set row [count_row $table $stages $kind]
        set line [format "%-24s %7d" [expr {$kind eq "all" ? "total" : $kind}] [tcl::mathop::+ 0 {*}$row]]
        foreach value $row {
            append line [format " %14d" $value]
        }
        out $line
    }

    out ""
    out "Hold and delay cells by pin fed and by the driver of their chain"
    out [format "%-24s %7s %10s %10s %7s %7s" feeds all "from port" "from reg" macro logic]
    foreach kind [concat $load_kinds all] {
        set row [count_row $table $source_kinds $kind]
        out [format "%-24s %7d %10d %10d %7d %7d" [expr {$kind eq "all" ? "total" : $kind}] \
            [tcl::mathop::+ 0 {*}$row] {*}$row]
    }
    if {[llength $holds]} {
        out [format "placed within x %.1f to %.1f um, y %.1f to %.1f um" [tcl::mathfunc::min {*}$box_x] \
            [tcl::mathfunc::max {*}$box_x] [tcl::mathfunc::min {*}$box_y] [tcl::mathfunc::max {*}$box_y]]
    }
    if {[dict size $renamed]} {
        out "Delay cells under other names, by name: [join [lmap {prefix count} $renamed {format "%s %d" $prefix $count}] {, }]"
    }
    out [format "check hold_cells %d" [llength $holds]]
}

# ============================================================================
# Threshold voltage
# ============================================================================
# Standard cells by threshold voltage, from the suffix of their names, with
# their leakage at this corner under the default switching state. Macros,
# taps, fill and decaps stand aside, and every other cell counts.
if {"vt" in $items} {
    set flavours {R RVT L LVT SL SLVT}
    set aside {}
    set cells {}
    set leakage {}
    set corner_handle [sta::cmd_corner]
    foreach inst [get_cells *] {
        set name [get_full_name $inst]
        set master [get_property $inst ref_name]
        set power [lindex [sta::instance_power $inst $corner_handle] 2]
        if {[dict exists $macro_names $name]} {
            set group macros
        } elseif {[regexp {^(FILLER|DECAP)} $master]} {
            set group fill
        } elseif {[string match TAPCELL* $master]} {
            set group taps
        } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> tag]} {
            set flavour [dict get $flavours $tag]
            dict incr cells $flavour
            dict set leakage $flavour [expr {[value_of $leakage $flavour] + $power}]
            continue
        } else {
            error "$name is a $master, of no known threshold voltage"
        }
        dict incr aside $group
        dict set leakage $group [expr {[value_of $leakage $group] + $power}]
    }
    set total [tcl::mathop::+ 0 {*}[dict values $cells]]
    if {$total == 0} {
        error "no standard cell in $def_file"
    }
    foreach flavour {LVT RVT SLVT} {
        out [format "vt %s %d %.6e" $flavour [value_of $cells $flavour] [value_of $leakage $flavour]]
    }
    foreach group {macros taps fill} {
        out [format "vt_aside %s %d %.6e" $group [value_of $aside $group] [value_of $leakage $group]]
    }
    out [format "check slvt_cell_percent %.2f" [expr {100.0 * [value_of $cells SLVT] / $total}]]
}

close $report
