# ============================================================================
# equivalence.tcl  Placed netlist for the equivalence check
# ============================================================================

source flow/setup.tcl
read_db $results_dir/3_3_place.odb

set block [ord::get_db_block]

# The scan outputs exist only in the netlist, and the taps and end caps have
# no function, so the copy for the check leaves all of them out.
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}

write_verilog $::env(EQUIV_DIR)/in/placed.v
