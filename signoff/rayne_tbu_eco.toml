# ============================================================================
# rayne_tbu_eco.toml  Sign-off configuration of release 1.1
# ============================================================================

include = ["signoff/rayne_tbu.limits.toml", "signoff/rayne_tbu.common.toml"]
design  = "build/eco/src/design.json"

# The sources are the patched copy that make eco-sources writes. The netlist
# for the equivalence check is a synthesis of that copy, and the layout is
# the ECO of the release 1.0 layout.
[files]
synth = "build/eco/flow/synth/rayne_tbu.v"
def   = "build/eco/flow/layout/6_final.def"
gds   = "build/eco/flow/layout/6_final.gds"

# ============================================================================
# Frozen layout
# ============================================================================
# The ECO starts from release 1.0's routed layout. It adds cells and rewires
# nets, so the netlist and logic change, new cells stand on the base layers
# and touched nets are routed again on every metal layer. Nothing else may
# change: no start cell moves or goes, and the clock tree gains only the four
# flops of the new field and its write data.
[frozen]
start  = "build/flow/layout/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.inject_codeword_q*", "u_ahb.u_slave.access_wdata[12]*", "u_ahb.u_slave.access_wdata[13]*"]
reason = "the four new flops of the ERR_INJECT codeword field and of its write data join the clock tree as sinks"

# The edits add 2,119 cells (eco/README.rst, section 3). Repair of the new
# nets may add up to a tenth of that, 212 cells, and the capture hold repair
# up to eight delay cells for each of the 61 endpoints that miss capture hold
# or removal on release 1.0, 488 cells. The frozen check records the nets
# that were routed again as its figure nets_rerouted.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_added"
max    = 2819

# ============================================================================
# Hand-off views
# ============================================================================
# The ECO layout's abstract and models are committed beside release 1.0's,
# and each must equal the one that make eco-views builds from the layout.
[[rebuilt]]
committed = "views/eco/rayne_tbu.lef"
built     = "build/eco/flow/views/rayne_tbu.lef"

[[rebuilt]]
committed = "views/eco/rayne_tbu_SS.lib"
built     = "build/eco/flow/views/rayne_tbu_SS.lib"

[[rebuilt]]
committed = "views/eco/rayne_tbu_TT.lib"
built     = "build/eco/flow/views/rayne_tbu_TT.lib"

[[rebuilt]]
committed = "views/eco/rayne_tbu_FF.lib"
built     = "build/eco/flow/views/rayne_tbu_FF.lib"

[[rebuilt]]
committed = "views/eco/rayne_tbu_shift_SS.lib"
built     = "build/eco/flow/views/rayne_tbu_shift_SS.lib"

[[rebuilt]]
committed = "views/eco/rayne_tbu_shift_FF.lib"
built     = "build/eco/flow/views/rayne_tbu_shift_FF.lib"

# ============================================================================
# Inputs that the function does not read
# ============================================================================
# Write-data bits 12 and 13 now carry the codeword field.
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
