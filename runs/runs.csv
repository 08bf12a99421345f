run,rtl,utlb_entries,stage,synth_cells,placed_cells,core_um,utilization_pct,clk_core_wns_ps,clk_core_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,record
r01,uncommitted,16,3_3_place,,,,,-217.0,-382.4,9.9,not routed,not routed,,r01_first_placement.rst
r02,3ea32b7,16,3_3_place,44476,48891,200.88,51.9,62.7,0,18.0,not routed,not routed,,r02_ci_flow.rst
r03,3ea32b7,8 16 32,synthesis,40439 44476 53115,,,,,,,,,,r03_unit_count.rst
r04,3ea32b7,16,3_3_place crossings and structure,44476,48891,200.88,51.9,,,,not routed,not routed,,r04_crossings_structure.rst
r05,ca7c7a9,16,6_final signoff,44445,57770,200.88,55.3,-3.5,-3.5,8.5,0,0,9038.6,r05_first_routed_signoff.rst
r06,696ac04,16,6_final signoff,44451,58792,200.88,55.5,4.1,0,15.5,0,0,9115.6,r06_eco_signoff.rst
r07,d4b1a38,16,6_final signoff,44354,58485,200.88,55.5,32.0,0,15.1,0,0,9111.3,r07_mesh_signoff.rst
r08,4d4bc9d,16,6_final signoff,45229,59401,200.88,55.6,58.9,0,15.3,0,0,9145.3,r08_clean_rebuild_signoff.rst
r09,a216c72,16,6_final signoff (r08 layout),45229,59401,200.88,55.6,58.9,0,15.3,0,0,9145.3,r09_final_signoff.rst
r10,8ba0f44,16,6_final clock check,45314,,200.88,,89.1,0,16.0,0,,,r10_error_log_layout.rst
r11,8ba0f44,16,6_final clock-tree variants A B C,45314,,200.88,,53.8,0,16.0,0,,,r11_clock_tree.rst
r12,af6c028,16,6_final signoff,45305,60762,200.88,55.9,65.9,0,15.0,0,0,9284.2,r12_closure_signoff.rst
r13,85b5889,16,6_final make signoff (clean clone),45305,60762,200.88,55.9,65.9,0,15.0,0,0,9284.2,r13_clean_signoff.rst
r14,85b5889,16,release run on the r13 build,45305,60762,200.88,55.9,65.9,0,15.0,0,0,9284.2,r14_release.rst
r15,85b5889,16,6_final capture timing and scan capture,,,,,65.9,0,15.0,,,,r15_capture.rst
r16,f2ad582,16,6_final signoff in func shift and capture (release 1.0),45305,60762,200.88,55.9,65.9,0,-216.7,0,0,9284.2,r16_release_1_0_three_modes.rst
r17,f2ad582,16,codeword ECO 6_final signoff (release 1.1),48830,63370,200.88,56.7,64.7,0,0.4,0,0,9599.1,r17_codeword_eco.rst
r18,e195d91,16,clean clone make signoff-layout and eco-signoff-layout --release,48830,63370,200.88,56.7,64.7,0,0.4,0,0,9599.1,r18_clean_release.rst
r19,e9256c6,16,trial layouts to the routed repair (folded RTL),48839,,200.88,,,,,,,,r19_release_1_2_trials.rst
r20,495d223,16,6_final signoff of the folded RTL before area recovery,48830,55798,200.88,54.9,79.9,0,0.5,0,0,,r20_first_release_1_2_layout.rst
r21,812446a,16,6_final signoff slack electrical clocks and hold-cell trials,44613,,200.88,,62.9,0,-5.0,0,,,r21_scan_hold_and_hold_cells.rst
r22,e8b7a24,16,6_final make signoff --record (release 1.2),44604,51342,200.88,54.2,68.1,0,13.5,0,0,8611.0,r22_release_1_2_signoff.rst
r23,e7918e1,16,fresh clone make signoff --release (release 1.2),44604,51342,200.88,54.2,68.1,0,13.5,0,0,8611.0,r23_release_1_2_release_run.rst
r24,9bfa019,16,trial placement and layouts b1 s1 t2 f2 and routed repair trials at 1000 ps,44613,52155,200.88,54.1,24.3,0,13.7,0,,8570.5,r24_release_1_3_trials.rst
r25,8ac91b7,16,fresh clone make signoff --record of both grades (release 1.3),44604,52155,200.88,54.1,24.3,0,13.7,0,0,8570.5,r25_release_1_3_signoff.rst
r26,8ac91b7,16,signoff run --release of both grades in r25's clone (release 1.3),44604,52155,200.88,54.1,24.3,0,13.7,0,0,8570.5,r26_release_1_3_release_run.rst
r27,8c4d70f,16,credit register layouts and routed hold trials A to D at 1000 ps,44500,,200.88,,12.5,0,14.2,0,,,r27_release_1_4_trials.rst
r28,5d1cb9a,16,fresh clone make signoff --record of both grades (release 1.4),44491,51404,200.88,54.0,14.6,0,9.8,0,0,8514.7,r28_release_1_4_signoff.rst
r29,2f1f39a,16,fresh clone empty environment make signoff --release of both grades (release 1.4),44491,51404,200.88,54.0,14.6,0,9.8,0,0,8514.7,r29_release_1_4_release_run.rst
r30,61e0d03,16,layout of the four RTL mends with slack-only sign-off at both grades,44573,,200.88,,27.5,0,9.4,0,,,r30_rtl_mends_layout.rst
r31,52b6d5e,16,fresh clone make signoff --record of both grades (four RTL mends),44564,,200.88,,27.5,0,9.4,0,0,8495.4,r31_rtl_mends_signoff.rst
r32,346af8d,16,routed hold repair with a setup bound: layout with slack-only sign-off at both grades,,,200.88,,38.8,0,9.2,0,,,r32_hold_setup_bound.rst
r33,4a68214,16,fresh clone make signoff --record of both grades (setup-bounded hold repair); 850 MHz failed rebuilt on views committed later,44564,51570,200.88,51.94,38.8,0,9.2,0,0,8504.8,r34_hold_bound_signoff.rst
r34,d7cd422,16,fresh clone make signoff --record of both grades (setup-bounded hold repair),44564,51570,200.88,51.94,38.8,0,9.2,0,0,8504.8,r34_hold_bound_signoff.rst
r35,0aab5b1,16,slack-only sign-off of the committed layout (DEF md5 dca9749a) at both grades for the integration notes,,,200.88,,38.8,0,9.2,,,,r35_handoff_figures.rst
r36,2f1f39a,16,make views in a fresh clone of release 1.4 (DEF md5 479d5f01) for the model comparison,44491,,200.88,,,,,,,,r35_handoff_figures.rst
