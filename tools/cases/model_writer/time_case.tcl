# ============================================================================
# time_case.tcl  Setup of input a on the netlist and on the model
# ============================================================================
set platform $::env(FLOW_HOME)/platforms/asap7
set source   $::env(CASE_SOURCE)

if {$source eq "netlist"} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
    read_verilog tools/cases/model_writer/fa_case.v
    link_design fa_case
} else {
    read_liberty $::env(CASE_DIR)/fa_case.lib
    read_verilog tools/cases/model_writer/fa_wrapper.v
    link_design fa_wrapper
}
read_sdc tools/cases/model_writer/fa_case.sdc

# Setup of a is the period less the worst slack from it
foreach slew {0 10 20 46 80} {
    set_input_transition $slew [get_ports {a b ci}]
    set path [find_timing_paths -from [get_ports a] -path_delay max]
    puts [format "%s input_slew %s setup %.2f" $source $slew [expr {1000 - [get_property $path slack]}]]
}
if {$source eq "netlist"} {
    set_input_transition 46 [get_ports {a b ci}]
    report_checks -from [get_ports a] -path_delay max -fields {slew cap} -digits 2
    set_disable_timing -from CON -to SN [get_cells u_adder]
    set path [find_timing_paths -from [get_ports a] -path_delay max]
    puts [format "netlist_without_con_to_sn input_slew 46 setup %.2f" [expr {1000 - [get_property $path slack]}]]
}
