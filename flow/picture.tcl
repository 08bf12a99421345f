# ============================================================================
# picture.tcl  Small picture of the routed layout
# ============================================================================

# The script runs in the GUI, offscreen, since highlights and the drawing of
# placed cells need it. Any error must end the session, or the GUI would
# stay open, and the GUI exits with status 0 in either case, so the Makefile
# judges the run by the picture file.
if {[catch {
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    read_def $::env(RESULTS_DIR)/6_final.def
    set block [ord::get_db_block]

    # Trunk nets, which carry the wide rule
    set trunk 0
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            select -type Net -name [$net getName] -highlight 4
            incr trunk
        }
    }
    if {!$trunk} {
        error "no net of the layout carries the trunk's rule"
    }

    # Pin shapes are too small to show at this scale, so each port's net and
    # its port buffer mark where the pins lie.
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        select -type Net -name [$net getName] -highlight 1
        foreach iterm [$net getITerms] {
            select -type Inst -name [[$iterm getInst] getName] -highlight 1
        }
    }

    # Every net but the highlighted ones is hidden, so that the supply mesh
    # and the signal wires leave the macros and placed cells in view.
    gui::fit
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set margin 6.0
    set span   [expr {[$die xMax] / double($dbu) + 2 * $margin}]
    save_image \
        -area           [list -$margin -$margin [expr {$span - $margin}] [expr {$span - $margin}]] \
        -resolution     [expr {$span / 800.0}] \
        -display_option {Nets/Signal false} \
        -display_option {Nets/Clock false} \
        -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} \
        -display_option {Instances/Physical/* false} \
        -display_option {Misc/Instances/Names false} \
        -display_option {Blockages/Routing false} \
        -display_option {Blockages/Placement false} \
        -display_option {{Misc/Highlight selected} true} \
        $::env(PICTURE)
} message]} {
    puts "picture failed: $message"
    exit 1
}
puts "picture: $trunk trunk nets"
exit
