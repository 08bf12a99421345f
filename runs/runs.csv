run,rtl,utlb_entries,stage,synth_cells,placed_cells,core_um,utilization_pct,clk_core_wns_ps,clk_core_tns_ps,hold_wns_ps,overflow,drc,record
r01,uncommitted,16,3_3_place,,,,,-217.0,-382.4,9.9,not routed,not routed,r01_first_placement.rst
r02,3ea32b7,16,3_3_place,44476,48891,200.88,51.9,62.7,0,18.0,not routed,not routed,r02_ci_flow.rst
r03,3ea32b7,8 16 32,synthesis,40439 44476 53115,,,,,,,,,r03_unit_count.rst
r04,3ea32b7,16,3_3_place crossings and structure,44476,48891,200.88,51.9,,,,not routed,not routed,r04_crossings_structure.rst
