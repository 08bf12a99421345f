# ============================================================================
# rayne_tbu.common.toml  Supplies, modes and checks of the layout
# ============================================================================

# ============================================================================
# Supply bumps and power window
# ============================================================================
# Bumps stand at 50 um pitch from the die origin, centred 25 um in, with VDD
# and VSS alternating in both directions. A bump pad is taken as 16 um
# across, and each feeds its own net at five points on the M9 strap under it.
# The activity is taken from the start of the workload, after the MBIST and
# fills that begin the full-load run.
[power]
from_ns = "workload_start_ns"
sources.VDD = [
    ["M9", 26.0, 19.0], ["M9", 26.0, 22.0], ["M9", 26.0, 25.0], ["M9", 26.0, 28.0], ["M9", 26.0, 31.0],
    ["M9", 26.0, 119.0], ["M9", 26.0, 122.0], ["M9", 26.0, 125.0], ["M9", 26.0, 128.0], ["M9", 26.0, 131.0],
    ["M9", 76.0, 69.0], ["M9", 76.0, 72.0], ["M9", 76.0, 75.0], ["M9", 76.0, 78.0], ["M9", 76.0, 81.0],
    ["M9", 76.0, 169.0], ["M9", 76.0, 172.0], ["M9", 76.0, 175.0], ["M9", 76.0, 178.0], ["M9", 76.0, 181.0],
    ["M9", 126.0, 19.0], ["M9", 126.0, 22.0], ["M9", 126.0, 25.0], ["M9", 126.0, 28.0], ["M9", 126.0, 31.0],
    ["M9", 126.0, 119.0], ["M9", 126.0, 122.0], ["M9", 126.0, 125.0], ["M9", 126.0, 128.0], ["M9", 126.0, 131.0],
    ["M9", 176.0, 69.0], ["M9", 176.0, 72.0], ["M9", 176.0, 75.0], ["M9", 176.0, 78.0], ["M9", 176.0, 81.0],
    ["M9", 176.0, 169.0], ["M9", 176.0, 172.0], ["M9", 176.0, 175.0], ["M9", 176.0, 178.0], ["M9", 176.0, 181.0],
]
sources.VSS = [
    ["M9", 22.4, 69.0], ["M9", 22.4, 72.0], ["M9", 22.4, 75.0], ["M9", 22.4, 78.0], ["M9", 22.4, 81.0],
    ["M9", 22.4, 169.0], ["M9", 22.4, 172.0], ["M9", 22.4, 175.0], ["M9", 22.4, 178.0], ["M9", 22.4, 181.0],
    ["M9", 72.4, 19.0], ["M9", 72.4, 22.0], ["M9", 72.4, 25.0], ["M9", 72.4, 28.0], ["M9", 72.4, 31.0],
    ["M9", 72.4, 119.0], ["M9", 72.4, 122.0], ["M9", 72.4, 125.0], ["M9", 72.4, 128.0], ["M9", 72.4, 131.0],
    ["M9", 122.4, 69.0], ["M9", 122.4, 72.0], ["M9", 122.4, 75.0], ["M9", 122.4, 78.0], ["M9", 122.4, 81.0],
    ["M9", 122.4, 169.0], ["M9", 122.4, 172.0], ["M9", 122.4, 175.0], ["M9", 122.4, 178.0], ["M9", 122.4, 181.0],
    ["M9", 172.4, 19.0], ["M9", 172.4, 22.0], ["M9", 172.4, 25.0], ["M9", 172.4, 28.0], ["M9", 172.4, 31.0],
    ["M9", 172.4, 119.0], ["M9", 172.4, 122.0], ["M9", 172.4, 125.0], ["M9", 172.4, 128.0], ["M9", 172.4, 131.0],
]

# ============================================================================
# Modes
# ============================================================================
# The configuration of each speed grade sets clk_core_period in ps under
# [vars]: the func clock and the crossings' bound of every mode follow it
# (constraints/rayne_tbu_period.sdc).
[[mode]]
name = "func"
sdc  = ["constraints/rayne_tbu_func.sdc"]
vars = { CLK_CORE_PERIOD = "$clk_core_period" }

[[mode]]
name = "shift"
sdc  = ["constraints/rayne_tbu_shift.sdc"]
vars = { CLK_CORE_PERIOD = "$clk_core_period" }

[[mode]]
name = "capture"
sdc  = ["constraints/rayne_tbu_capture.sdc"]
vars = { CLK_CORE_PERIOD = "$clk_core_period" }

# ============================================================================
# Capture clocks
# ============================================================================
# Capture runs on the shift clocks, with the functional uncertainties.
[[timing.clock]]
name           = "clk_core"
modes          = ["capture"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name           = "clk_fabric"
modes          = ["capture"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.075]

# ============================================================================
# Port budgets beside the specification's
# ============================================================================
# The specification budgets the functional ports in func mode only. Shift
# mode keeps the same budgets, and the scan ports get a fifth of the period
# in func mode and 2 ns of the 10 ns shift period.
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.235]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.235]
load_ff   = 10

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 2.0]
load_ff   = 10

[[timing.port]]
name      = "s_axi_*"
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "m_axi_*"
modes     = ["shift"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "tcu_*"
modes     = ["shift"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 1.125]
output_ns = [0.0, 1.125]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Capture keeps the functional budgets of shift. The tester drives the scan
# ports and the resets up to 2 ns into the 10 ns period.
[[timing.port]]
name      = "scan_in*"
modes     = ["capture"]
input_ns  = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_out*"
modes     = ["capture"]
output_ns = [0.0, 2.0]
load_ff   = 10

[[timing.port]]
name      = "rst_*"
modes     = ["capture"]
input_ns  = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "s_axi_*"
modes     = ["capture"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "m_axi_*"
modes     = ["capture"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "tcu_*"
modes     = ["capture"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "ahb_*"
modes     = ["capture"]
input_ns  = [0.0, 1.125]
output_ns = [0.0, 1.125]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Clocks, resets and test controls carry a driver but no budget.
[[timing.port]]
name   = "clk_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "rst_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "scan_mode"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "scan_en"
driver = "BUFx2_ASAP7_75t_R"

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeram_256x128"
model = ["sim/rayne_sram_probe_pkg.sv", "sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/rayne_sram_probe_pkg.sv", "sim/fakeram7_64x256.v"]

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into chains after global placement"

# ============================================================================
# Crossings and asynchronous inputs
# ============================================================================
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_fabric_n"]
modes  = ["func"]
reason = "both resets are asserted asynchronously and released through a two-flop synchronizer in every domain that uses them"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_fabric_n"]
modes  = ["capture"]
reason = "in capture scan_mode carries both reset pins past the synchronizers into the reset terms of both domains, and the capture constraints time them as tester inputs on the edge that both clocks share"

[[crossing]]
scheme = "static"
from   = ["scan_mode", "scan_en"]
reason = "test controls, held by case analysis in each mode and changed by the tester only while the clocks are stopped"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.u_slave.request_q", "u_ahb.u_crossing.acknowledge_q", "u_regs.irq_q"]
reason = "request and acknowledge levels of the register handshake, and the error log interrupt level"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.u_slave.access_write", "u_ahb.u_slave.access_word", "u_ahb.u_slave.access_wdata",
          "u_ahb.u_crossing.reply_rdata", "u_ahb.u_crossing.reply_error"]
reason = "register access and reply words, held while the handshake level is up and read only after its synchronized edge"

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
