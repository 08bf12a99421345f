# ============================================================================
# scan_swap.tcl  Replace plain flops by their scan twins
# ============================================================================

source flow/setup.tcl
read_design $results_dir/2_2_power.odb

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [$block findNet scan_en]

# Every DFFHQN becomes the SDFH of the same drive and flavour under the same
# name, so the equivalence check pairs it with its RTL register. The two
# masters differ in pin count, so the instance is made anew and its nets are
# moved across. The reset synchronizers' DFFASRHQN flops have no scan twin
# and stay as they are.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_en
    incr swapped
}
puts "scan swap: $swapped flops"

global_connect
write_db $results_dir/2_3_scan.odb
