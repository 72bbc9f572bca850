run,date,commit,stage,wns_ns,tns_ns,hold_wns_ns,overflow_tracks,drc_count,cell_area_um2,utilization_pct
r01_p0_60,2026-12-20,aaa7829+wt,global route trial,0.854,0.000,,1998,,,
r02_density_030,2026-12-20,47b1a3e+wt,global route trial,0.873,0.000,,6231,,,
r03_edge_soft_035,2026-12-20,47b1a3e+wt,global route trial,0.881,0.000,,2721,,,
r04_port0_bands,2026-12-20,47b1a3e+wt,global route trial,0.971,0.000,,8432,,,
r05_p0_80,2026-12-20,47b1a3e+wt,global route trial,0.877,0.000,,6543,,,
r06_column_keepouts,2026-12-20,47b1a3e+wt,global route trial,0.704,0.000,,20474,,,
r07_p0_80_density_040,2026-12-20,47b1a3e+wt,global route trial,0.920,0.000,,1766,,,
r08_builder_tree,2026-12-20,47b1a3e+wt,sign-off slack and electrical,0.912,0.000,0.009,3,0,738108,49.8
r09_designed_tree,2026-12-20,78ef5d5+wt,sign-off slack electrical clocks,1.099,0.000,0.088,7,0,794036,50.8
r10_designed_tree_2,2026-12-20,78ef5d5+wt,sign-off slack electrical clocks,0.964,0.000,0.124,11,0,807888,51.0
r11_test_enable_tree,2026-12-20,82162bf+wt,sign-off slack electrical clocks,1.089,0.000,0.127,1,0,810689,51.0
r12_scan_tree_spans,2026-12-20,82162bf+wt,sign-off slack electrical clocks,1.155,0.000,0.113,1,0,806018,51.0
r13_scan_tree_rebuild,2026-12-20,82162bf+wt,sign-off slack electrical clocks,1.106,0.000,0.100,1,0,803346,50.9
r14_scan_out_buffers,2026-12-20,82162bf+wt,full sign-off,1.052,0.000,0.101,0,0,816946,51.1
r15_scan_tree_pairs,2026-12-20,82162bf+wt,sign-off slack electrical clocks,1.142,0.000,0.080,1,0,830033,51.4
r16_slew_margin,2026-12-20,82162bf+wt,full sign-off,1.145,0.000,0.081,1,0,830116,51.4
r17_eleven_boxes,2026-12-20,4852d92,full sign-off,0.864,0.000,0.125,2,0,766027,51.3
r18_rows_cut_enable_tree,2026-12-20,627f481,sign-off slack and electrical,0.908,0.000,0.076,1,0,,
r19_release_layout,2026-12-21,3220d0b,full sign-off and own checks,0.908,0.000,0.076,1,0,781851,53.0
release_1_1,2026-12-21,cd4bfbd,full sign-off with the release bars and own checks,0.908,0.000,0.076,1,0,781851,53.0
eco1_record,2026-12-21,e754368,full sign-off of ECO 1 and own checks,0.908,0.000,0.076,1,0,781806,53.0
release_1_2,2026-12-21,6f76a41,release run of ECO 1: full sign-off with the release bars and own checks,0.908,0.000,0.076,1,0,781806,53.0
r20_baseline,2026-12-21,beb89b0,full sign-off and own checks,1.074,0.000,0.124,4,0,789437,
r21_release_tree,2026-12-21,d9bded0,sign-off groups before the fault runs,0.934,0.000,0.122,2,0,,
r22_routed_trims,2026-12-21,459b143,full sign-off and own checks,0.934,0.000,0.122,2,0,736060,
r23_trim_removal,2026-12-21,459b143+wt,sign-off power and slack,1.004,0.000,0.069,2,0,,
r24_far_taps_downsized,2026-12-21,459b143+wt,sign-off power slack electrical,0.970,0.000,0.062,2,0,,
r25_release_layout,2026-12-21,1beb0d7,full sign-off and own checks,1.004,0.000,0.063,2,0,732526,
release_2_0,2026-12-21,7b5ba04,release run: full sign-off with the release bars and own checks,1.004,0.000,0.063,2,0,732526,
P1_region_a_pin_4_rows,2026-12-21,9fcc68e+wt,global route trial (stopped in legalization),,,,,,,
P2_region_a_pin_6_rows,2026-12-21,9fcc68e+wt,global route trial,0.722,0.000,0.150,5,,,
P3_port0_band,2026-12-21,9fcc68e+wt,global route trial,0.840,0.000,0.150,,,,
P4_firm_capture,2026-12-21,9fcc68e+wt,global route trial,0.548,0.000,0.150,3,,,
P5_firm_capture_and_write,2026-12-21,9fcc68e+wt,global route trial,0.432,0.000,0.150,3,,,
r26_registers_at_pins,2026-12-21,9fcc68e+wt,sign-off parasitics slack electrical clocks,0.908,0.000,0.109,3,0,,
r26b_far_repeaters,2026-12-21,9fcc68e+wt,sign-off parasitics slack electrical clocks,0.908,0.000,0.107,3,0,,
r27_spare_sites_kept,2026-12-21,9fcc68e+wt,sign-off parasitics slack electrical clocks,0.895,0.000,0.105,2,0,,
r27_record,2026-12-21,0641c44,full sign-off and own checks (faults group failed),0.895,0.000,0.105,2,0,720866,
release_2_1,2026-12-21,185670a,release run: full sign-off with the release bars and own checks,0.895,0.000,0.105,2,0,720866,
eco2_trial,2026-12-22,79317c6,ECO 2 trial round: frozen goals placement routing antenna crossings structure equiv parasitics slack electrical clocks,0.895,0.000,0.104,,0,720866,
eco2_record_first,2026-12-22,557f70d,ECO 2 record run (patched copies not built: bench and equivalence groups could not run),0.895,0.000,0.104,,0,720866,
eco2_record,2026-12-22,0fc19d1,ECO 2 record run: full sign-off and own checks,0.895,0.000,0.104,,0,720866,
release_2_2,2026-12-22,8def85b,release run of ECO 2: full sign-off with the release bars and own checks,0.895,0.000,0.104,,0,720866,
b1_90,2026-12-22,f378f8b,sign-off partial at 90 MHz (parasitics slack clocks power): release 2.2's RTL on release 2.1's floorplan,0.708,0.000,0.100,1,0,,
r2_90,2026-12-22,efbfeb3+wt,stopped in detailed routing: pins placed by centre,,,,0,204,,
r3_90,2026-12-22,efbfeb3,sign-off partial at 90 MHz: P0 gap widened and pins drawn as rectangles,0.957,0.000,0.113,0,0,,
r4_90,2026-12-22,e95e31a+wt,floorplan check: spares at 2.00 % of the cell area,,,,0,0,,
r5_90,2026-12-22,47df822+wt,floorplan check: chain 3 ends within four gates of pix_ready,,,,0,0,722840,
r6_90,2026-12-22,730a789,full sign-off at 90 and 80 MHz: electrical failed on three test-mode select pins at 1.155 ns,0.983,0.000,0.098,0,0,664620,
r7_90,2026-12-22,a56e482,record run at 90 and 80 MHz: SIGNOFF PASS on both; own checks 11 of 12 (rc-correlation failed at the slow corner),0.983,0.000,0.098,0,0,664681,
r8_90,2026-12-22,ec5e0ed,record run at 90 and 80 MHz with the set-up's layer coverage at 0.35: SIGNOFF PASS on both; own checks 12 of 12,0.878,0.000,0.115,0,0,656038,
release_3_0,2026-12-22,ceef96f,release run at 90 and 80 MHz: SIGNOFF PASS on both with the release bars; own checks 12 of 12,0.878,0.000,0.115,0,0,656038,
