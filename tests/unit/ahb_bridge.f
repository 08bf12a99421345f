${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
rtl/rayne_clock_gate.sv
rtl/rayne_sync.sv
rtl/rayne_reset_sync.sv
rtl/rayne_ahb_slave.sv
rtl/rayne_reg_crossing.sv
rtl/rayne_ahb_bridge.sv
rtl/rayne_regs.sv
tests/unit/tb_ahb_bridge.sv
