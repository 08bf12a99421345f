# ============================================================================
# rayne_tbu_eco.toml  Sign-off configuration of release 1.1
# ============================================================================

include = "signoff/rayne_tbu.limits.toml"
design  = "build/eco/src/design.json"

# ============================================================================
# Function
# ============================================================================
# The sources are the patched copy that make eco-sources writes, and the
# macros are simulated by that copy's models.
[[macro]]
name  = "fakeram_256x128"
model = ["build/eco/src/sim/rayne_sram_probe_pkg.sv", "build/eco/src/sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["build/eco/src/sim/rayne_sram_probe_pkg.sv", "build/eco/src/sim/fakeram7_64x256.v"]

# Scan ports and the test pins of the clock gates are held off in the
# simulations of the netlists and of the mutants.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into chains after global placement"

# Sign-off takes twelve runs at most from design.json, which the release
# runs fill, so the run of the codeword select is a bench of its own.
[[extra_bench]]
top      = "rayne_tbu_tb"
files    = ["build/eco/src/sim/rayne_sram_probe_pkg.sv", "build/eco/src/sim/fakeram_256x128.v",
            "build/eco/src/sim/fakeram7_64x256.v", "build/eco/src/model/rayne_model_pkg.sv",
            "build/eco/src/tb/rayne_axi_master.sv", "build/eco/src/tb/rayne_axi_slave.sv",
            "build/eco/src/tb/rayne_ahb_master.sv", "build/eco/src/tb/rayne_tcu_model.sv",
            "build/eco/src/tb/rayne_scoreboard.sv", "build/eco/src/tb/rayne_tbu_tb.sv"]
inc      = ["build/eco/src/tb", "build/eco/src/tests/cases"]
plusargs = ["+test=ecc_inject"]
