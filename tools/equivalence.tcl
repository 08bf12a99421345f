# ============================================================================
# equivalence.tcl  Placed or routed netlist for the equivalence check
# ============================================================================

source flow/setup.tcl
read_db $results_dir/$::env(EQUIV_STAGE).odb

set block [ord::get_db_block]

# The scan outputs exist only in the netlist, and the taps, end caps, fill
# and decap cells have no function, so the copy for the check leaves all of
# them out.
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
        odb::dbInst_destroy $inst
    }
}

write_verilog $::env(EQUIV_DIR)/in/netlist.v
