# ============================================================================
# write_model.tcl  Timing model of the full-adder case at SS
# ============================================================================
set platform $::env(FLOW_HOME)/platforms/asap7
set out_dir  $::env(CASE_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_verilog tools/cases/model_writer/fa_case.v
link_design fa_case
read_sdc tools/cases/model_writer/fa_case.sdc
write_timing_model -library_name fa_case $out_dir/fa_case.lib
