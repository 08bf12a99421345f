${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
sim/rayne_sram_probe_pkg.sv
sim/fakeram_256x128.v
sim/fakeram7_64x256.v
rtl/rayne_clock_gate.sv
rtl/rayne_ecc_encode.sv
rtl/rayne_ecc_decode.sv
rtl/rayne_sram_256x128.sv
rtl/rayne_sram_64x256.sv
rtl/rayne_way_store.sv
tests/unit/tb_way_store.sv
