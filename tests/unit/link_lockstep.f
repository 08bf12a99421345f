${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/rayne_clock_gate.sv
rtl/rayne_link.sv
tests/unit/rayne_link_release13.sv
tests/unit/tb_link_lockstep.sv
