# ============================================================================
# port_delay.tcl  Input port buffers sized for hold
# ============================================================================

# A port bit fans out to the entries of its queue, whose registers capture it
# after the register that its budget hangs on. A slower port buffer then does
# the work of a hold cell at every entry. A port whose setup slack would fall
# below the guard keeps its buffer, so no delay lands on a setup-critical
# stem. The guard is read in the constraints loaded, so a mode with slower
# clocks sizes only the ports that it names.

proc port_slack {port delay scene} {
    set worst ""
    foreach path [find_timing_paths -from $port -path_delay $delay -scenes $scene -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc port_buffer {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
        return ""
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
        return ""
    }
    return $inst
}

proc delay_input_ports {hold_target setup_guard {pattern *}} {
    set block [ord::get_db_block]
    allow_hold_cells 1
    set sized 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
        if {![string match $pattern [$bterm getName]]} continue
        set buffer [port_buffer $bterm]
        if {$buffer eq ""} continue
        set port [get_ports [string map {[ \\[ ] \\]} [$bterm getName]]]

        set hold [port_slack $port min fast]
        if {$hold eq "" || $hold >= $hold_target} continue
        set setup [port_slack $port max slow]
        if {$setup eq "" || $setup < $setup_guard} continue

        set kept  [[$buffer getMaster] getName]
        set first [expr {[lsearch -exact $::port_delay_cells $kept] + 1}]
        foreach cell [lrange $::port_delay_cells $first end] {
            replace_cell [$buffer getName] $cell
            set setup [port_slack $port max slow]
            if {$setup ne "" && $setup < $setup_guard} {
                replace_cell [$buffer getName] $kept
                break
            }
            set kept $cell
            set hold [port_slack $port min fast]
            if {$hold eq "" || $hold >= $hold_target} break
        }
        if {[[$buffer getMaster] getName] in $::port_delay_cells} {
            incr sized
        }
    }
    allow_hold_cells 0
    puts "port buffers sized for hold: $sized"
}
