# ============================================================================
# list_hold_buffers.tcl  Hold buffers of one stage's database
# ============================================================================

set database $::env(HOLD_DATABASE)
set list_file $::env(HOLD_LIST)

if {![file readable $database]} {
    error "missing database $database"
}
read_db $database

set names {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
        lappend names [$inst getName]
    }
}
if {![llength $names]} {
    error "$database holds no hold buffer"
}

set file [open $list_file w]
puts $file [join [lsort $names] \n]
close $file
puts "[llength $names] hold buffers in $database"
