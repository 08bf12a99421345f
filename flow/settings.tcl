# ============================================================================
# settings.tcl  Layout settings by stage
# ============================================================================

# ============================================================================
# Setup
# ============================================================================
set design_top        rayne_tbu
set thread_count      4
set site_name         asap7sc7p5t
set dont_use_cells    {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG*}
set tap_cell          TAPCELL_ASAP7_75t_R

# ============================================================================
# Floorplan
# ============================================================================
# Macros and standard cells over the core area, with every flop counted at
# the area of its scan twin because the swap follows the floorplan.
set core_utilization  0.52
set core_margin       1.08

# Core side frozen with the RTL at commit 26473f5: 13,095.2 um2 of macros and
# 7,847.4 um2 of cells (flops as scan flops) over a core of 200.88 um square
# give 51.90%. The floorplan reports the utilization that the cells of the
# current netlist give at this outline.
set core_side_frozen  200.88
set channel_width     14.0
set macro_halo        1.0

set tlb_macro         fakeram_256x128
set config_macro      fakeram7_64x256
set macro_clock_pin   clk

# Macro slots from west to east, by instance name: main TLB ways 0 to 3 and
# stage-2 ways 0 and 1 on the north edge, CD ways 0 and 1 and the STE cache
# on the south edge.
set north_macros      {{g_tlb_way\[0\]} {g_tlb_way\[1\]} {g_tlb_way\[2\]} {g_tlb_way\[3\]} {g_tlb_way\[4\]} {g_tlb_way\[5\]}}
set south_macros      {{g_config_way\[1\]} {g_config_way\[2\]} {g_config_way\[0\]}}

# Pins: frozen at release 1.0's positions (flow/pin_positions.tcl), side
# pins on M4 and north and south pins on M5.

# A third of the M7 tracks is left to the top level, in bands of this pitch.
set m7_band_pitch     12.5
set m7_band_share     0.3333

# ============================================================================
# Power grid
# ============================================================================
set bump_pitch        50.0
# The M7 and M9 pairs repeat at a quarter of the bump pitch. On M7 each pair
# then lies midway between two reservation bands.
set mesh_pitch        12.5
set rail_width        0.018
set m5_strap          {width 0.120 spacing 0.072 pitch 5.4 offset 0.300}
set m6_strap          {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap          {width 0.544 spacing 0.544}
# Most of the static drop is taken laterally in the M8 and M9 mesh, between
# the bumps and the macros and corners farthest from them. M8 carries no
# feed point, so it takes pairs of the widest strap the kit allows at half
# the mesh pitch. Each M9 strap is centred on the feed points of its bumps,
# the VSS strap 2.6 um west of the bump column and the VDD strap 1.0 um east,
# and is widened to the kit's largest width around them.
set m8_strap          {width 2.000 spacing 1.100 pitch 6.25}
set m9_strap          {width 2.000 spacing 1.600 feed -2.6}

# ============================================================================
# Placement
# ============================================================================
set tap_distance      25
set place_density     0.60
set setup_margin      0
set signal_layers     M2-M7
set clock_layers      M4-M7

# ============================================================================
# Clock tree
# ============================================================================
# The block-level gate is the root of the core tree. It and every other gate
# and buffer of the tree are SLVT, which brings the latest sink of the 1.0 GHz
# grade under 300 ps.
set root_gate         u_wake.u_block_gate.u_icg
# The root gate stands 1 um east of the die centre, midway between the
# central M7 supply pair and the next reservation band, where the wide trunk
# has room on M7.
set root_gate_x       102.5
set root_gate_cell    ICGx4_ASAP7_75t_SL
set clock_gate_cell   ICGx3_ASAP7_75t_SL
set root_trunk_gate_cell ICGx8DC_ASAP7_75t_SL
set wake_prefix       u_wake.
# The tree takes no BUFx4. Levels of it carried a few fF each at about
# 25 ps a level, so the balanced branches came out over 350 ps.
set clock_buffers     {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_wire_layer  M5
set clock_max_skew    40
set trunk_layers      M6-M7
# The kit's width table on M6 and M7 steps from 0.032 um straight to 0.16 um,
# so the trunk takes the first wide step, at the spacing that wide wires need.
set trunk_width       {M6 0.160 M7 0.160}
set trunk_spacing     {M6 0.072 M7 0.072}
# Hold is repaired on the extracted routed layout, to a margin that covers
# the difference to sign-off's extraction, which read the worst register
# path 6 ps lower (run r20). Scan inputs and input ports take their own,
# since sign-off read a chain head 4.6 ps lower than the layout tool and
# hangs the port budgets on another register (run r21).
# Input port buffers may be sized up to these for hold, while the port's
# setup slack stays above the guard (ps).
set port_delay_cells  {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set port_hold_target  10
set port_setup_guard  150
set hold_cells        {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}
# Routed hold repair takes the cell with the most delay for its area, which
# is the weakest delay cell or a plain BUFx2 at about 10 ps a cell at FF, and
# strung 1,986 of them (run r21). Barred there, the two largest delay cells
# mend most misses with one cell (1,253 cells on the same routed database).
set routed_hold_barred {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */BUFx2_ASAP7_75t_* */BUFx3_ASAP7_75t_* */BUFx4_ASAP7_75t_*}
set plain_buffers     {*/BUFx2_ASAP7_75t_* */BUFx3_ASAP7_75t_* */BUFx4_ASAP7_75t_*}
# The func, scan and port rounds leave every path through a new hold cell
# hold_setup_guard (ps) above the 100th worst func endpoint at SS. The guard
# covers the port paths, whose budgets the layout tool and sign-off hang on
# different registers: sign-off read the worst port path at 1,000 ps 15.9 ps
# higher than the layout tool (run r30).
set guard_endpoints   100
set hold_setup_guard  20
set hold_margin       11
set scan_hold_margin  12
set port_hold_margin  20
# Single-buffer stages taken out of the free-running branch's head
set free_branch_bypass 1
# The fabric tree's root delay, one buffer a stage
set fabric_delay_cell BUFx4_ASAP7_75t_L
set fabric_delay_max  12

# ============================================================================
# Routing
# ============================================================================
set route_seed        1
set eco_setup_margin  10
# Func setup slack (ps) under which the capture hold round leaves a path alone
set capture_setup_guard 150
set port_buffer_cell  BUFx4_ASAP7_75t_R
# Each gap takes fill of the implant of its neighbours, so every flavour is
# listed.
set fill_cells        {}
foreach flavour {SL L R} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}

# ============================================================================
# Scan
# ============================================================================
set core_chain_count  15
set fabric_chain      15
set chain_row_band    10.0
