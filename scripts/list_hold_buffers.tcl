# ============================================================================
# list_hold_buffers.tcl  Hold cells of one stage's database
# ============================================================================

set database $::env(HOLD_DATABASE)
set list_file $::env(HOLD_LIST)

if {![file readable $database]} {
    error "missing database $database"
}
read_db $database

# A stage may add no hold cell, so an empty list is written too.
set names {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
        lappend names [$inst getName]
    }
}

set file [open $list_file w]
puts $file [join [lsort $names] \n]
close $file
puts "[llength $names] hold cells in $database"
