run,level,stage,setup_wns_ns,setup_tns_ns,hold_worst_slack_ns,overflow,drc_count,cell_area_um2,utilization,record
r01,dab_branch,synthesis,,,,,,482108,,r01_cell_counts.rst
r01,dab_sync,synthesis,,,,,,341318,,r01_cell_counts.rst
r02,dab_branch,3_5_place_dp,0.000,0.000,-0.529,not routed,not routed,568992,0.609,r02_first_placement.rst
r02,dab_sync,3_5_place_dp,-1.552,-31.030,-0.360,not routed,not routed,410836,0.403,r02_first_placement.rst
r02,dab_branch,3_6_place_repair_timing,0.000,0.000,0.039,not routed,not routed,560885,0.600,r02_first_placement.rst
r02,dab_sync,3_6_place_repair_timing,0.000,0.000,0.049,not routed,not routed,408420,0.401,r02_first_placement.rst
r03,dab_sync,2_4_floorplan_pdn,,,,not routed,not routed,,,r03_top_grid.rst
r04,dab_branch,3_3_place_gp,0.000,0.000,-0.400,not routed,not routed,570433,0.617,r04_outline.rst
r04,dab_branch,3_5_place_dp,0.000,0.000,-0.406,not routed,not routed,566343,0.612,r04_outline.rst
r04,dab_branch,3_6_place_repair_timing,0.000,0.000,0.040,not routed,not routed,568437,0.614,r04_outline.rst
r04,dab_sync,3_3_place_gp,-1.365,-23.220,-0.378,not routed,not routed,429672,0.422,r04_outline.rst
r04,dab_sync,3_5_place_dp,-1.729,-26.576,-0.392,not routed,not routed,431849,0.425,r04_outline.rst
r04,dab_sync,3_6_place_repair_timing,0.000,0.000,0.049,not routed,not routed,432482,0.425,r04_outline.rst
r05,dab_branch,4_cts,0.000,0.000,0.086,not routed,not routed,581083,0.628,r05_partition_route.rst
r05,dab_branch,5_1_grt,0.000,0.000,0.091,0,not routed,584280,0.632,r05_partition_route.rst
r05,dab_branch,6_final,0.000,0.000,0.100,0,0,584280,0.632,r05_partition_route.rst
r06,dab_branch,3_place,0.000,0.000,0.041,not routed,not routed,566826,0.613,r06_partition_gds.rst
r06,dab_branch,4_cts,0.000,0.000,0.090,not routed,not routed,581312,0.628,r06_partition_gds.rst
r06,dab_branch,5_1_grt,0.000,0.000,0.091,0,not routed,586249,0.634,r06_partition_gds.rst
r06,dab_branch,6_final,0.000,0.000,0.099,0,0,586249,0.634,r06_partition_gds.rst
r07,dab_branch,4_cts,0.000,0.000,0.090,not routed,not routed,581312,0.628,r07_partition_clock_layers.rst
r07,dab_branch,5_1_grt,0.000,0.000,0.090,0,not routed,585701,0.633,r07_partition_clock_layers.rst
r07,dab_branch,6_final,0.000,0.000,0.115,0,0,585701,0.633,r07_partition_clock_layers.rst
r08,dab_sync,4_cts,0.000,0.000,0.100,not routed,not routed,441659,0.434,r08_top_clock_tree.rst
r09,dab_sync,3_place,0.000,0.000,0.051,not routed,not routed,433155,0.426,r09_top_global_route.rst
r09,dab_sync,4_cts,0.000,0.000,0.100,not routed,not routed,445704,0.438,r09_top_global_route.rst
r09,dab_sync,5_1_grt,,,,13258,not routed,,,r09_top_global_route.rst
r11,dab_sync,3_place,0.000,0.000,0.086,not routed,not routed,436447,0.429,r11_top_bank_floorplan.rst
r11,dab_sync,4_cts,0.000,0.000,0.100,not routed,not routed,445199,0.438,r11_top_bank_floorplan.rst
r11,dab_sync,5_1_grt,0.000,0.000,0.078,2496,not routed,448779,0.441,r11_top_bank_floorplan.rst
r11,dab_sync,6_final,0.000,0.000,0.051,2496,0,448779,0.441,r11_top_bank_floorplan.rst
r13,dab_sync,3_place,0.000,0.000,0.080,not routed,not routed,435864,0.428,r13_second_signoff.rst
r13,dab_sync,4_cts,0.000,0.000,0.089,not routed,not routed,446591,0.439,r13_second_signoff.rst
r13,dab_sync,5_1_grt,0.000,0.000,0.059,0,not routed,449015,0.441,r13_second_signoff.rst
r13,dab_sync,6_final,0.000,0.000,0.055,0,0,449015,0.441,r13_second_signoff.rst
r14a,dab_sync,3_place,0.000,0.000,0.087,not routed,not routed,435030,0.428,r14_port_registers.rst
r14a,dab_sync,4_cts,0.000,0.000,0.089,not routed,not routed,445357,0.438,r14_port_registers.rst
r14a,dab_sync,5_1_grt,0.000,0.000,0.076,0,not routed,448812,0.441,r14_port_registers.rst
r14a,dab_sync,6_final,0.000,0.000,0.098,0,0,448812,0.441,r14_port_registers.rst
r14b,dab_sync,3_place,0.000,0.000,0.089,not routed,not routed,435670,0.428,r14_port_registers.rst
r14b,dab_sync,4_cts,0.000,0.000,0.101,not routed,not routed,446437,0.439,r14_port_registers.rst
r14b,dab_sync,5_1_grt,0.000,0.000,0.100,0,not routed,449897,0.442,r14_port_registers.rst
r14b,dab_sync,6_final,0.000,0.000,0.058,0,0,449897,0.442,r14_port_registers.rst
r14c,dab_sync,6_final,0.000,0.000,0.069,0,0,449597,0.442,r14_port_registers.rst
r15,dab_sync,bench,,,,,,,,r15_bench_mutants.rst
r16,dab_sync,regression,,,,,,,,r16_regression.rst
r17a,dab_sync,sign-off slack,,,-0.021,not read,not read,,,r17_both_mode_hold.rst
r17b,dab_sync,sign-off slack,0.000,0.000,0.042,not read,not read,,,r17_both_mode_hold.rst
r17c,dab_sync,sign-off slack,0.000,0.000,0.019,not read,not read,466800,,r17_both_mode_hold.rst
r17d,dab_sync,sign-off slack,0.000,0.000,0.028,not read,not read,463580,,r17_both_mode_hold.rst
r17d,dab_branch,sign-off slack,0.000,0.000,0.074,not read,not read,586770,,r17_both_mode_hold.rst
r17e,dab_sync,sign-off slack,0.000,0.000,0.057,not read,not read,,,r17_both_mode_hold.rst
r17e,dab_branch,sign-off slack,0.000,0.000,0.103,not read,not read,,,r17_both_mode_hold.rst
r18,dab_branch,3_place,0.000,0.000,0.042,not routed,not routed,569460,0.616,r18_release_signoff.rst
r18,dab_branch,4_cts,0.000,0.000,0.140,not routed,not routed,587298,0.635,r18_release_signoff.rst
r18,dab_branch,5_1_grt,0.000,0.000,0.148,26,not routed,592349,0.640,r18_release_signoff.rst
r18,dab_branch,6_final,0.000,0.000,0.139,26,0,592349,0.640,r18_release_signoff.rst
r18,dab_sync,3_place,0.000,0.000,0.051,not routed,not routed,437303,0.430,r18_release_signoff.rst
r18,dab_sync,4_cts,0.000,0.000,0.150,not routed,not routed,447767,0.440,r18_release_signoff.rst
r18,dab_sync,5_1_grt,0.000,0.000,0.085,0,not routed,455247,0.448,r18_release_signoff.rst
r18,dab_sync,6_final,0.000,0.000,0.113,0,0,455247,0.448,r18_release_signoff.rst
r19,dab_branch,3_place,0.000,0.000,0.042,not routed,not routed,569460,0.616,r19_release.rst
r19,dab_branch,4_cts,0.000,0.000,0.140,not routed,not routed,587298,0.635,r19_release.rst
r19,dab_branch,5_1_grt,0.000,0.000,0.148,26,not routed,592349,0.640,r19_release.rst
r19,dab_branch,6_final,0.000,0.000,0.139,26,0,592349,0.640,r19_release.rst
r19,dab_sync,3_place,0.000,0.000,0.051,not routed,not routed,437303,0.430,r19_release.rst
r19,dab_sync,4_cts,0.000,0.000,0.150,not routed,not routed,447767,0.440,r19_release.rst
r19,dab_sync,5_1_grt,0.000,0.000,0.085,0,not routed,455247,0.448,r19_release.rst
r19,dab_sync,6_final,0.000,0.000,0.113,0,0,455247,0.448,r19_release.rst
r20,dab_branch,3_place,0.000,0.000,0.042,not routed,not routed,569460,0.616,r20_outline.rst
r20,dab_branch,4_cts,0.000,0.000,0.140,not routed,not routed,587298,0.635,r20_outline.rst
r20,dab_branch,5_1_grt,0.000,0.000,0.148,26,not routed,592349,0.640,r20_outline.rst
r20,dab_branch,6_final,0.000,0.000,0.139,26,0,592349,0.640,r20_outline.rst
r20,dab_sync,3_place,0.000,0.000,0.059,not routed,not routed,436521,0.429,r20_outline.rst
r20,dab_sync,4_cts,0.000,0.000,0.150,not routed,not routed,449077,0.441,r20_outline.rst
r20,dab_sync,5_1_grt,0.000,0.000,0.124,0,not routed,456372,0.449,r20_outline.rst
r20,dab_sync,6_final,0.000,0.000,0.077,0,0,456372,0.449,r20_outline.rst
r21,dab_sync,bench,,,,,,,,r21_full_scale.rst
r22,dab_branch,3_place,0.000,0.000,0.042,not routed,not routed,569460,0.616,r22_release.rst
r22,dab_branch,4_cts,0.000,0.000,0.140,not routed,not routed,587298,0.635,r22_release.rst
r22,dab_branch,5_1_grt,0.000,0.000,0.148,26,not routed,592349,0.640,r22_release.rst
r22,dab_branch,6_final,0.000,0.000,0.139,26,0,592349,0.640,r22_release.rst
r22,dab_sync,3_place,0.000,0.000,0.059,not routed,not routed,436521,0.429,r22_release.rst
r22,dab_sync,4_cts,0.000,0.000,0.150,not routed,not routed,449077,0.441,r22_release.rst
r22,dab_sync,5_1_grt,0.000,0.000,0.124,0,not routed,456372,0.449,r22_release.rst
r22,dab_sync,6_final,0.000,0.000,0.077,0,0,456372,0.449,r22_release.rst
r23,dab_sync,6_final,0.000,0.000,0.077,0,0,456372,0.449,r23_partition_pin_antennas.rst
r24,dab_branch,3_place,0.000,0.000,0.042,not routed,not routed,569460,0.616,r24_release.rst
r24,dab_branch,4_cts,0.000,0.000,0.140,not routed,not routed,587298,0.635,r24_release.rst
r24,dab_branch,5_1_grt,0.000,0.000,0.148,26,not routed,592349,0.640,r24_release.rst
r24,dab_branch,6_final,0.000,0.000,0.139,26,0,592349,0.640,r24_release.rst
r24,dab_sync,3_place,0.000,0.000,0.059,not routed,not routed,436521,0.429,r24_release.rst
r24,dab_sync,4_cts,0.000,0.000,0.150,not routed,not routed,449077,0.441,r24_release.rst
r24,dab_sync,5_1_grt,0.000,0.000,0.124,0,not routed,456372,0.449,r24_release.rst
r24,dab_sync,6_final,0.000,0.000,0.077,0,0,456372,0.449,r24_release.rst
r25,dab_sync_eco1,6_final,,,,,0,,,r25_eco1.rst
r26,dab_sync_eco1,6_final,,,,,0,,,r26_eco1_closure.rst
r27,dab_branch,6_final,0.000,0.000,0.139,26,0,592349,0.640,r27_release.rst
r27,dab_sync_eco1,6_final,,,,,0,,,r27_release.rst
r28,dab_branch,6_final,,,,,0,,,r28_release_bars.rst
r28,dab_sync_eco1,6_final,,,,,0,,,r28_release_bars.rst
r29,dab_branch,3_place,0.000,0.000,0.051,not routed,not routed,575096,0.622,r29_repairs.rst
r29,dab_branch,4_cts,0.000,0.000,0.127,not routed,not routed,593175,0.641,r29_repairs.rst
r29,dab_branch,5_1_grt,0.000,0.000,0.008,202,not routed,599561,0.648,r29_repairs.rst
r29,dab_branch,6_final,0.000,0.000,0.041,202,0,599561,0.648,r29_repairs.rst
r29,dab_sync,3_place,0.000,0.000,0.087,not routed,not routed,453014,0.445,r29_repairs.rst
r29,dab_sync,4_cts,0.000,0.000,0.149,not routed,not routed,461547,0.454,r29_repairs.rst
r29,dab_sync,5_1_grt,0.000,0.000,0.089,0,not routed,467150,0.459,r29_repairs.rst
r29,dab_sync,6_final,0.000,0.000,0.112,0,0,467150,0.459,r29_repairs.rst
r30,dab_branch,6_final,0.000,0.000,0.041,202,0,599561,0.648,r30_release.rst
r30,dab_sync,6_final,0.000,0.000,0.112,0,0,467150,0.459,r30_release.rst
r31,dab_branch,6_final,0.000,0.000,0.041,202,0,599561,0.648,r31_release.rst
r31,dab_sync,6_final,0.000,0.000,0.112,0,0,467150,0.459,r31_release.rst
r32,dab_branch,6_final,,,,,0,,,r32_release_bars.rst
r32,dab_sync,6_final,,,,,0,,,r32_release_bars.rst
r33,dab_branch,reset bench,,,,,,,,r33_branch_reset.rst
