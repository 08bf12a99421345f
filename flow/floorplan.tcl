# ============================================================================
# floorplan.tcl  Die, macros, channels, pins and routing blockages
# ============================================================================

source flow/setup.tcl
read_design ""

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Outline
# ============================================================================
# Flops are counted at the area of their scan twin, since the swap comes
# after the floorplan and must not change the utilization.
set macro_area 0.0
set cell_area  0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
        set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        incr flop_count
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
}
set site_w     [expr {double([$site getWidth]) / $dbu}]
set row_h      [expr {double([$site getHeight]) / $dbu}]
set core_side  [expr {sqrt(($macro_area + $cell_area) / $core_utilization)}]
set core_w     $core_side_frozen
set core_h     $core_side_frozen
set die_w      [expr {$core_w + 2 * $core_margin}]
set die_h      [expr {$core_h + 2 * $core_margin}]

initialize_floorplan \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_w}] [expr {$core_margin + $core_h}]] \
    -site      $site_name
source $platform_dir/openRoad/make_tracks.tcl

set report [open $reports_dir/floorplan.rpt w]
puts $report [format "%-28s %10.1f" "macro area (um2)"            $macro_area]
puts $report [format "%-28s %10.1f" "cell area, scan flops (um2)" $cell_area]
puts $report [format "%-28s %10d"   "flops"                       $flop_count]
puts $report [format "%-28s %10.2f" "utilization target"          $core_utilization]
puts $report [format "%-28s %10.3f" "core side, exact (um)"       $core_side]
puts $report [format "%-28s %10.3f" "core width (um)"             $core_w]
puts $report [format "%-28s %10.3f" "core height (um)"            $core_h]
puts $report [format "%-28s %10.3f" "die width (um)"              $die_w]
puts $report [format "%-28s %10.3f" "die height (um)"             $die_h]
puts $report [format "%-28s %10.4f" "utilization at this core" \
    [expr {($macro_area + $cell_area) / ($core_w * $core_h)}]]

# ============================================================================
# Macros
# ============================================================================
set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_margin + $core_w}]
set core_ury [expr {$core_margin + $core_h}]
set centre_x [expr {$die_w / 2.0}]

set m4_grid  [$block findTrackGrid [$tech findLayer M4]]
set m4_ys    [$m4_grid getGridY]
set m4_first [lindex $m4_ys 0]
set m4_pitch [expr {[lindex $m4_ys 1] - $m4_first}]

# Places a macro with its lower-left corner at x y, then moves it by less
# than one M4 pitch towards the core centre so that its pins sit on tracks.
proc place_on_track {inst x y orientation toward} {
    global dbu m4_first m4_pitch
    set name [$inst getName]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set pin  [$inst findITerm {rd_out[0]}]
    set box  [$pin getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set off   [expr {($pin_y - $m4_first) % $m4_pitch}]
    if {$off != 0} {
        set shift [expr {$toward eq "down" ? -$off : $m4_pitch - $off}]
        set y [expr {$y + double($shift) / $dbu}]
        $inst setPlacementStatus PLACED
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    }
    $inst setPlacementStatus FIRM
}

# Finds the macros of one master, in the order of the name patterns given.
# Names are matched without the escapes that the database keeps.
proc macros_of {master_name patterns} {
    set all {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend all $inst
        }
    }
    set found {}
    foreach pattern $patterns {
        set matches {}
        foreach inst $all {
            if {[regexp -- $pattern [string map {\\ {}} [$inst getName]]]} {
                lappend matches $inst
            }
        }
        if {[llength $matches] != 1} {
            error "macro pattern $pattern matches [llength $matches] instances of $master_name"
        }
        lappend found [lindex $matches 0]
    }
    if {[llength $found] != [llength $all]} {
        error "[llength $all] instances of $master_name, [llength $found] slots"
    }
    return $found
}

# North edge: main TLB ways 0 and 1, ways 2 and 3, stage-2 ways 0 and 1, each
# pair facing its channel. The outer pairs sit in the corners.
set tlb_macros [macros_of $tlb_macro $north_macros]
set tlb_master [[lindex $tlb_macros 0] getMaster]
set tlb_w      [expr {double([$tlb_master getWidth]) / $dbu}]
set tlb_h      [expr {double([$tlb_master getHeight]) / $dbu}]
set pair_w     [expr {2 * $tlb_w + $channel_width}]
set tlb_y      [expr {$core_ury - $tlb_h}]
set pair_x     [list $core_llx [expr {$centre_x - $pair_w / 2}] [expr {$core_urx - $pair_w}]]

set north_pairs {}
foreach {west east} $tlb_macros left $pair_x {
    set x [expr {round($left * 1000) / 1000.0}]
    place_on_track $west $x $tlb_y MY down
    place_on_track $east [expr {$x + $tlb_w + $channel_width}] $tlb_y R0 down
    lappend north_pairs [list $x [expr {$x + $pair_w}]]
}

# South edge: the CD ways face a channel under the die centre, where the
# clk_core pin enters, and the STE cache stands in the south-east corner with
# its own channel to the west. All three are flipped so that their read data
# pins face the middle of the die.
lassign [macros_of $config_macro $south_macros] cd_way0 cd_way1 ste_way
set cfg_master [$cd_way0 getMaster]
set cfg_w      [expr {double([$cfg_master getWidth]) / $dbu}]
set cfg_h      [expr {double([$cfg_master getHeight]) / $dbu}]
set cd_x       [expr {round(($centre_x - $channel_width / 2 - $cfg_w) * 1000) / 1000.0}]
place_on_track $cd_way0 $cd_x $core_lly R180 up
place_on_track $cd_way1 [expr {$cd_x + $cfg_w + $channel_width}] $core_lly MX up
place_on_track $ste_way [expr {$core_urx - $cfg_w}] $core_lly MX up
set ahb_corner_x $cd_x

# ============================================================================
# Placement blockages and halos
# ============================================================================
# The slots between the backs of neighbouring north pairs carry the link
# pins' wires, so global placement puts no cell in them. The blockages are
# soft because the rows under them keep their end caps and taps, and repair
# may still put a port buffer there.
for {set i 0} {$i < [llength $north_pairs] - 1} {incr i} {
    set x1 [lindex $north_pairs $i 1]
    set x2 [lindex $north_pairs [expr {$i + 1}] 0]
    create_blockage -soft -region [list $x1 [expr {$tlb_y - $macro_halo}] $x2 $core_ury]
}

tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master  $tap_cell \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

# ============================================================================
# Pins
# ============================================================================
# The pins are frozen at the positions of release 1.0, which release 1.1
# kept, so that a revision drops into the SoC unchanged. The pin placer
# placed them first (upstream AXI on the west edge, downstream AXI on the
# east, the TCU link in the two north slots, AHB, scan, resets and the fabric
# clock in the south-west corner, clk_core south of the die centre); since
# its result follows the netlist, each pin is now placed where the released
# LEF view has it (flow/pin_positions.tcl, written by scripts/pin_positions.py).
source flow/pin_positions.tcl

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set placed 0
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ne "NONE"} {
            set placed 1
        }
    }
    if {!$placed} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "pins without a released position: [lrange $unplaced 0 9] ([llength $unplaced] in all)"
}

# ============================================================================
# M7 reservation
# ============================================================================
# Bands of M7 obstruction keep a third of the layer's tracks for the top
# level's buses. They lie clear of the bump columns, where M7 power straps
# join M6 to the mesh.
set m7         [$tech findLayer M7]
set band_w     [expr {$m7_band_pitch * $m7_band_share}]
set die_top    [expr {round($die_h * $dbu)}]
for {set x [expr {$m7_band_pitch / 2}]} {$x + $band_w / 2 <= $die_w} {set x [expr {$x + $m7_band_pitch}]} {
    set x1 [expr {round(($x - $band_w / 2) * $dbu)}]
    set x2 [expr {round(($x + $band_w / 2) * $dbu)}]
    odb::dbObstruction_create $block $m7 $x1 0 $x2 $die_top
}

close $report
write_db $results_dir/2_1_floorplan.odb
