# ============================================================================
# check_cells.tcl  SLVT share and utilization of the routed layout
# ============================================================================

set def_file       $::env(CELLS_DEF)
set synth_netlist  $::env(CELLS_SYNTH)
set report         $::env(CELLS_REPORT)
set run_label      $::env(CHECK_RUN)
set slvt_max       35.0
set floorplan_low  51.0
set floorplan_high 52.0

# The SLVT views are read as well, so that any SLVT cell is counted rather
# than refused.
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_lef $::env(SLVT_LEF)
read_def $def_file

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master_area {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
if {$core_area <= 0} {
    error "$def_file has no core area"
}

# ============================================================================
# Routed cells
# ============================================================================
# Standard cells are all core cells but fill and decaps. Taps count in the
# utilization and not in the SLVT share.
set logic_cells 0
set slvt_cells  0
set taps        0
set cell_area   0.0
set macro_area  0.0
set macros      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    if {[regexp {^(FILLER|DECAP)} $name]} {
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[string match TAPCELL* $name]} {
        incr taps
        continue
    }
    incr logic_cells
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt_cells
    }
}
if {$logic_cells == 0} {
    error "$def_file holds no standard cell"
}
set routed_share [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set slvt_share   [expr {100.0 * $slvt_cells / $logic_cells}]

# ============================================================================
# Synthesized cells at the floorplan
# ============================================================================
# The floorplan counts every flop at the area of its scan twin, since the
# scan swap follows it.
set synth_area  0.0
set synth_cells 0
set in [open $synth_netlist]
while {[gets $in line] >= 0} {
    if {![regexp {^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($} $line -> name instance]} {
        continue
    }
    if {$name eq "module"} {
        continue
    }
    if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
        set name SDFHx${drive}_ASAP7_75t_$flavour
    }
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        close $in
        error "$synth_netlist instantiates $name, which no LEF holds"
    }
    if {![$master isBlock]} {
        set synth_area [expr {$synth_area + [master_area $master]}]
        incr synth_cells
    }
}
close $in
if {$synth_cells == 0} {
    error "$synth_netlist holds no standard cell"
}
set floorplan_share [expr {100.0 * ($synth_area + $macro_area) / $core_area}]

# ============================================================================
# Report
# ============================================================================
set slvt_verdict      [expr {$slvt_share <= $slvt_max ? "PASS" : "FAIL"}]
set floorplan_verdict [expr {$floorplan_share >= $floorplan_low && $floorplan_share <= $floorplan_high ? "PASS" : "FAIL"}]
set verdict [expr {$slvt_verdict eq "PASS" && $floorplan_verdict eq "PASS" ? "PASS" : "FAIL"}]

set out [open $report w]
puts $out "SLVT share and utilization of $def_file"
puts $out "run: $run_label"
puts $out ""
puts $out [format "%-36s %12.1f" "core area (um2)" $core_area]
puts $out [format "%-36s %12d" "macros" $macros]
puts $out [format "%-36s %12.1f" "macro area (um2)" $macro_area]
puts $out [format "%-36s %12d" "synthesized cells" $synth_cells]
puts $out [format "%-36s %12.1f" "synthesized cell area (um2)" $synth_area]
puts $out [format "%-36s %12d" "routed standard cells, taps aside" $logic_cells]
puts $out [format "%-36s %12d" "taps" $taps]
puts $out [format "%-36s %12.1f" "routed cell area with taps (um2)" $cell_area]
puts $out [format "%-36s %12d" "SLVT cells" $slvt_cells]
puts $out ""
puts $out [format "%-36s %11.2f%%  %s <= %.0f%%" "SLVT share" $slvt_share $slvt_verdict $slvt_max]
puts $out [format "%-36s %11.2f%%  %s %.0f%% to %.0f%%" "utilization at the floorplan" $floorplan_share \
               $floorplan_verdict $floorplan_low $floorplan_high]
puts $out [format "%-36s %11.2f%%  reported" "utilization after routing" $routed_share]
puts $out ""
puts $out "$verdict cells"
close $out

set in [open $report]
puts [read $in]
close $in
if {$verdict ne "PASS"} {
    exit 1
}
