{
  "top": "rayne_tbu",
  "files": [
    "rtl/rayne_pkg.sv",
    "rtl/rayne_ahb_bridge.sv",
    "rtl/rayne_ahb_slave.sv",
    "rtl/rayne_cache_array.sv",
    "rtl/rayne_clock_gate.sv",
    "rtl/rayne_config_slice.sv",
    "rtl/rayne_ecc_decode.sv",
    "rtl/rayne_ecc_encode.sv",
    "rtl/rayne_fill_writer.sv",
    "rtl/rayne_ingress_queue.sv",
    "rtl/rayne_inval_engine.sv",
    "rtl/rayne_issue_arbiter.sv",
    "rtl/rayne_link.sv",
    "rtl/rayne_mbist.sv",
    "rtl/rayne_miss_queue.sv",
    "rtl/rayne_output_register.sv",
    "rtl/rayne_pipeline.sv",
    "rtl/rayne_reg_crossing.sv",
    "rtl/rayne_regs.sv",
    "rtl/rayne_reset_sync.sv",
    "rtl/rayne_sram_256x128.sv",
    "rtl/rayne_sram_64x256.sv",
    "rtl/rayne_sync.sv",
    "rtl/rayne_tbu.sv",
    "rtl/rayne_tlb_slice.sv",
    "rtl/rayne_utlb.sv",
    "rtl/rayne_valid_bits.sv",
    "rtl/rayne_wake.sv",
    "rtl/rayne_way_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rayne_tbu_tb",
    "files": [
      "sim/rayne_sram_probe_pkg.sv",
      "sim/fakeram_256x128.v",
      "sim/fakeram7_64x256.v",
      "model/rayne_model_pkg.sv",
      "tb/rayne_axi_master.sv",
      "tb/rayne_axi_slave.sv",
      "tb/rayne_ahb_master.sv",
      "tb/rayne_tcu_model.sv",
      "tb/rayne_scoreboard.sv",
      "tb/rayne_tbu_tb.sv"
    ],
    "inc": [
      "tb",
      "tests/cases"
    ],
    "data": [],
    "plusargs": [
      "+test=full_load",
      "+test=idle",
      "+test=load25",
      "+test=hit_rate",
      "+test=main_hit_latency",
      "+test=sweep",
      "+test=ordering",
      "+test=misses",
      "+test=ecc",
      "+test=resets",
      "+test=ahb_mbist",
      "+test=link"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rayne_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/rayne_tbu_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
