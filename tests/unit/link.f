${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/rayne_clock_gate.sv
rtl/rayne_link.sv
tests/unit/tb_link.sv
