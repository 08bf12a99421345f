# ============================================================================
# abstract.tcl  LEF abstract with the M7 reservation left open
# ============================================================================

source flow/settings.tcl
set_thread_count $thread_count

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/abstract.lef

# ============================================================================
# M7 between the reservation bands
# ============================================================================
# The abstract blocks every layer that the block uses, M7 included. The
# bands that the floorplan kept free of the block's own wires are open to
# the top's buses, so M7 is blocked only between them.
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
        lappend bands [list [$box xMin] [$box xMax]]
    }
}
set bands [lsort -integer -index 0 $bands]
if {![llength $bands]} {
    error "the floorplan has no M7 reservation bands"
}

set open_x [$die xMin]
set rects {}
foreach band $bands {
    lassign $band x1 x2
    if {$x1 > $open_x} {
        lappend rects [list $open_x $x1]
    }
    set open_x $x2
}
if {$open_x < [$die xMax]} {
    lappend rects [list $open_x [$die xMax]]
}

proc um {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

set file [open $::env(VIEWS_DIR)/abstract.lef]
set text [read $file]
close $file

# Every M7 rectangle of the written abstract is replaced by the rectangles
# between the bands.
set lines {}
set in_m7 0
foreach line [split $text \n] {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set in_m7 [expr {$layer eq "M7"}]
        lappend lines $line
        if {$in_m7} {
            foreach rect $rects {
                lassign $rect x1 x2
                lappend lines "      RECT [um $x1] [um [$die yMin]] [um $x2] [um [$die yMax]] ;"
            }
        }
        continue
    }
    if {$in_m7 && [regexp {^\s*RECT\s} $line]} continue
    if {![regexp {^\s*RECT\s} $line]} {
        set in_m7 0
    }
    lappend lines $line
}
set file [open $::env(VIEWS_DIR)/rayne_tbu.lef w]
puts -nonewline $file [join $lines \n]
close $file
puts "abstract: [llength $bands] M7 bands kept open, [llength $rects] M7 obstructions"
