${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
sim/rayne_sram_probe_pkg.sv
sim/fakeram_256x128.v
sim/fakeram7_64x256.v
rtl/rayne_pkg.sv
rtl/rayne_ahb_bridge.sv
rtl/rayne_ahb_slave.sv
rtl/rayne_cache_array.sv
rtl/rayne_clock_gate.sv
rtl/rayne_config_slice.sv
rtl/rayne_ecc_decode.sv
rtl/rayne_ecc_encode.sv
rtl/rayne_fill_writer.sv
rtl/rayne_ingress_queue.sv
rtl/rayne_inval_engine.sv
rtl/rayne_issue_arbiter.sv
rtl/rayne_link.sv
rtl/rayne_mbist.sv
rtl/rayne_miss_queue.sv
rtl/rayne_output_register.sv
rtl/rayne_pipeline.sv
rtl/rayne_reg_crossing.sv
rtl/rayne_regs.sv
rtl/rayne_reset_sync.sv
rtl/rayne_sram_256x128.sv
rtl/rayne_sram_64x256.sv
rtl/rayne_sync.sv
rtl/rayne_tbu.sv
rtl/rayne_tlb_slice.sv
rtl/rayne_utlb.sv
rtl/rayne_valid_bits.sv
rtl/rayne_wake.sv
rtl/rayne_way_store.sv
tests/unit/tb_core_release.sv
