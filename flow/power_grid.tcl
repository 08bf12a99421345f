# ============================================================================
# power_grid.tcl  Rails, straps, bump mesh and macro supply joins
# ============================================================================

source flow/setup.tcl
read_design $results_dir/2_1_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

# ============================================================================
# Supply nets
# ============================================================================
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Standard cell grid
# ============================================================================
# Each VDD and VSS strap pair of M7 and M8 is centred on a bump column or
# row, which lie on the bump pitch from the die origin, and more pairs follow
# at the layer's pitch between them.
proc pair_offset {pitch width spacing origin} {
    set pair   [expr {$width * 2 + $spacing}]
    set centre [expr {fmod($::bump_pitch / 2.0 - $origin, $pitch)}]
    if {$centre < $pair / 2.0} {
        set centre [expr {$centre + $pitch}]
    }
    expr {$centre - $pair / 2.0}
}

define_pdn_grid -name core -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch 0.54 -offset 0 -followpins

dict with m5_strap {
    add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
dict with m6_strap {
    add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
dict with m7_strap {
    add_pdn_stripe -grid core -layer M7 -width $width -spacing $spacing -pitch $mesh_pitch \
        -offset [pair_offset $mesh_pitch $width $spacing $core_x]
}
dict with m8_strap {
    add_pdn_stripe -grid core -layer M8 -width $width -spacing $spacing -pitch $pitch \
        -offset [pair_offset $pitch $width $spacing $core_y]
}
# The offset places the centre of the first strap of a pair, VSS here.
dict with m9_strap {
    add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch $mesh_pitch \
        -offset [expr {fmod($bump_pitch / 2.0 + $feed - $core_x, $mesh_pitch)}]
}

# The default via arrays between M6 and M7 and between M8 and M9 break the
# cut spacing rules of the kit, so their cut pitch is given.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Macro grid
# ============================================================================
# The M5 straps of the core grid cross every macro and join its M4 supply
# stripes.
define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells [list $tlb_macro $config_macro] -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

write_db $results_dir/2_2_power.odb
