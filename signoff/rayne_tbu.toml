# ============================================================================
# rayne_tbu.toml  Sign-off configuration of rayne_tbu
# ============================================================================

include = ["signoff/rayne_tbu.limits.toml", "signoff/rayne_tbu.common.toml"]
design  = "design.json"

[files]
synth = "build/flow/synth/rayne_tbu.v"
def   = "build/flow/layout/6_final.def"
gds   = "build/flow/layout/6_final.gds"

# ============================================================================
# Hand-off views
# ============================================================================
# The abstract, the three functional models and the two shift models are
# committed, and each must equal the one that make views builds from the
# layout.
[[rebuilt]]
committed = "views/rayne_tbu.lef"
built     = "build/flow/views/rayne_tbu.lef"

[[rebuilt]]
committed = "views/rayne_tbu_SS.lib"
built     = "build/flow/views/rayne_tbu_SS.lib"

[[rebuilt]]
committed = "views/rayne_tbu_TT.lib"
built     = "build/flow/views/rayne_tbu_TT.lib"

[[rebuilt]]
committed = "views/rayne_tbu_FF.lib"
built     = "build/flow/views/rayne_tbu_FF.lib"

[[rebuilt]]
committed = "views/rayne_tbu_shift_SS.lib"
built     = "build/flow/views/rayne_tbu_shift_SS.lib"

[[rebuilt]]
committed = "views/rayne_tbu_shift_FF.lib"
built     = "build/flow/views/rayne_tbu_shift_FF.lib"

# ============================================================================
# Goals of release 1.2
# ============================================================================
# The cell power is the full-load power without the macros, and must stay
# below release 1.1's 7.1398 mW.
[[goal]]
figure = "synth_cells"
max    = 47424

[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.050

[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.005

[[goal]]
figure = "hold_slack_capture_FF_ns"
min    = 0.005

[[goal]]
figure = "clock_skew_ns"
max    = 0.080

[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 7.139

# ============================================================================
# Inputs that the function does not read
# ============================================================================
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]",
          "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]",
          "ahb_hwdata[14]", "ahb_hwdata[15]",
          "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]",
          "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]",
          "tcu_rsp_data[122]", "tcu_rsp_data[123]", "tcu_rsp_data[124]", "tcu_rsp_data[125]",
          "tcu_rsp_data[126]", "tcu_rsp_data[127]"]
reason = "NONSEQ and SEQ transfers are served alike, no writable register field lies in these write-data bits, and response bits 127:122 are reserved in every message"

# ============================================================================
# Faults
# ============================================================================
# Every micro-TLB hit also enables all nine macros. The wrapper assertion on
# the enable reasons cannot see it, and the testbench enable counts must.
[[fault]]
patch = "tests/faults/utlb_hit_reads_macros.patch"
fails = "bench"
