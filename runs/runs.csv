level,run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit
model_bank,place_before_scan,place,0.95,0.00,-0.79,,,,
model_bank,place_scan,place,0.80,0.00,-0.70,,,14228,
model_bank,cts_sram_on_tree,cts,0.66,0.00,0.14,,,19559,
model_bank,cts_no_insertion_delay,cts,0.72,0.00,0.14,,,18768,
model_bank,cts_sram_buffer_100um,cts,1.17,0.00,0.15,,,17861,
model_bank,cts_sram_buffer_200um,cts,1.06,0.00,0.15,,,17960,
model_bank,cts_sram_buffer_400um,cts,0.91,0.00,0.15,,,18223,
model_bank,signoff_first,signoff,1.083,0.00,0.086,0,0,17961,
model_bank,cts_hold_margin_025,cts,1.04,0.00,0.25,,,19397,
model_bank,route,route,1.02,0.00,0.25,0,0,19397,
model_bank,final,final,1.06,0.00,0.25,0,0,19397,
model_bank,signoff_final,signoff,1.067,0.00,0.243,0,0,19398,
noumea,place_trial,place,-0.13,-0.19,-0.54,,,434474,9fb3b69
noumea,scan_first,scan,-0.27,-0.47,-0.45,,,498706,
noumea,scan_shift_mode,scan,2.40,0.00,0.34,,,514946,
noumea,cts_buffers_200um,cts,0.14,0.00,-1.50,,,626022,
noumea,cts_buffers_400um,cts,0.11,0.00,0.23,,,641594,
noumea,route_global,route,-2.38,-27.37,0.29,0,,,
noumea,route_global_repaired,route,-0.01,-0.01,0.29,0,,,
noumea,final,final,-1.35,-21.55,-0.33,0,0,654828,
noumea,signoff_first,signoff,-2.239,-45.07,-0.253,0,,654828,
noumea,eco_extracted,final,-0.24,-0.85,0.08,0,0,,
noumea,rerun_scan_fix,final,-1.15,-18.33,,0,0,,16390ee
noumea,cts_rebuffer_strings,cts,-0.60,,0.11,,,,
noumea,route_global_split,route,-0.31,-0.31,,0,,,
noumea,eco_first,final,-1.33,-9.22,,0,0,,
noumea,signoff_quick1,signoff,-2.246,-35.18,-0.435,0,,,
noumea,freeze_place,place,,,,,,434975,0a316ed
noumea,freeze_route_global,route,0.07,0.00,0.34,0,,,7b8e41f
noumea,freeze_eco1_signoff,signoff,-0.638,-6.049,-0.037,0,,,7b8e41f
noumea,freeze_eco2_signoff,signoff,-0.564,-5.542,-0.037,0,,,
noumea,signoff_freeze,signoff,-0.548,-4.784,-0.004,0,0,676025,14f78ae
model_bank,signoff_full,signoff,1.064,0.00,0.226,0,0,19387,0a316ed
noumea,revised_place,place,,,,,,432618,e972151
noumea,revised_route_global,route,0.14,0.00,-0.13,0,,,e972151
noumea,revised_route,route,-4.97,-23.81,-2.25,,,,e972151
noumea,revised_eco,final,-1.64,-6.18,-2.13,,,659351,e972151
noumea,revised_place_channel_c,place,,,,,,448759,9274ffe
noumea,release_route_global,route,0.02,0.00,0.06,0,,,1ec2966
noumea,release_route,route,-0.61,-2.10,,,,,1ec2966
noumea,release_final,final,-0.06,-0.06,,0,,,1ec2966
noumea,release_signoff,signoff,-0.059,-0.059,-0.152,0,1,678883,1ec2966
model_bank,release_signoff,signoff,1.064,0.00,0.226,0,0,19387,1ec2966
noumea,eco_two_rounds,final,0.308,0.00,-0.130,,,,39bf43c
noumea,e5a_eco_trial_old_die,final,0.019,0.00,0.085,,,,519ae38
noumea,noumea_e6_eco_trial,final,0.467,0.00,0.107,,,,315c803
noumea,noumea_e6b_eco_trial,final,0.475,0.00,0.107,,,,ff601dc
noumea,closure_signoff,signoff,0.308,0.00,0.104,0,0,680525,ff601dc
model_bank,closure_signoff,signoff,1.064,0.00,0.226,0,0,19387,ff601dc
noumea,closure_rerun_signoff,signoff,0.308,0.00,0.104,0,0,680525,36daf97
model_bank,closure_rerun_signoff,signoff,1.064,0.00,0.226,0,0,19387,36daf97
noumea,closure_release_bars,signoff_release,0.308,0.00,0.104,0,0,680525,ff601dc
model_bank,closure_release_bars,signoff_release,1.064,0.00,0.226,0,0,19387,ff601dc
noumea,sensor_hold_release,signoff_release,0.483,0.00,0.100,0,0,684540,6401d38
noumea,sensor_hold_rerun_signoff,signoff,0.483,0.00,0.100,0,0,684535,c928610
model_bank,sensor_hold_rerun_signoff,signoff,1.064,0.00,0.226,0,0,19387,c928610
noumea,sensor_hold_rerun_release,signoff_release,0.483,0.00,0.100,0,0,684535,c928610
noumea,host_receiver_trial_2,route_global,,,,7538,,,c928610
noumea,host_receiver_trial_3,route_global,0.02,0.00,-0.13,0,,,c928610
noumea,clock_structure_t3,route_global,0.177,0.00,,,,,
noumea,clock_structure_t5,route_global,0.086,0.00,,,,,
noumea,clock_structure_t6,route_global,0.166,0.00,,,,,
noumea,clock_structure_t8,route_global,0.066,0.00,,,,,
noumea,clock_structure_t9,route_global,0.156,0.00,,,,,
noumea,clock_structure_t10,route_global,0.063,0.00,,,,,
noumea,clock_structure_t12,route_global,0.046,0.00,,,,,1e2c8dc
noumea,clock_structure_t12,signoff_timing,0.273,0.00,0.103,,,,1e2c8dc
noumea,release_1_1_signoff,signoff,0.273,0.00,0.103,0,0,674654,8a65215
model_bank,release_1_1_signoff,signoff,1.064,0.00,0.226,0,0,19387,8a65215
noumea,release_1_1_flat,flat_timing,0.005,0.00,0.090,,,,8a65215
noumea,release_1_1_release,signoff_release,0.273,0.00,0.103,0,0,674654,8a65215
model_bank,release_1_1_release,signoff_release,1.064,0.00,0.226,0,0,19387,8a65215
noumea,release_1_1_t13_eco_buffering_stopped,eco_1,0.170,0.00,0.121,,,,5d0ba51 scratch
noumea_eco,release_1_2_trial_a_unrouted_patch_nets,signoff_partial,0.238,0.00,0.101,,,,7186a49 working tree
noumea_eco,release_1_2_trial_l_spread_patch_route,patch_route,,,,0,0,,a0dd0d2 scratch (antenna round not clean)
noumea_eco,release_1_2_trial_n_spread_patch_route,patch_routed,,,,0,0,,85de436 scratch
noumea_eco,release_1_2_trial_p_spread_patch_func_repair,eco_2,-8.33,,0.10,,,,85de436 scratch (before repair -20.83 / -3803.38 / -2.33)
noumea_eco,release_1_2_trial_q_greedy_spread_placement_estimate,patch,-7.59,-2012.24,0.43,,,,85de436 scratch (after repair_design and repair_timing at placement -0.52)
noumea_eco,release_1_2_trial_q_global_placer_spread_placement_estimate,patch,-5.74,-1257.65,0.15,,,,85de436 scratch (after repair_design and repair_timing at placement +0.11)
noumea_eco,release_1_2_run_r_global_placer_patch,eco_1,-7.18,-1746.47,-2.32,0,0,,071a355 build/noumea_eco (func repair round's own estimate after repair +0.11 setup +0.10 hold)
noumea_eco,release_1_2_run_r_global_placer_patch_final,final,-0.34,-1.04,-2.32,,,,2d9a063 build/noumea_eco (final stage's report; paths not read)
noumea_eco,release_1_2_run_r_signoff_timing,final,-0.341,-1.041,0.103,,,,d304a59 build/noumea_eco (signoff --only timing; func and bist at slow; 5 endpoints)
noumea_eco,release_1_2_trial_t_second_round_on_run_r,eco_2,0.26,0.00,,,,,e0fc4a5 scratch (slow alone on the routed second round)
noumea_eco,release_1_2_run_s_two_rounds,final,0.24,0.00,,,,,e0fc4a5 build/noumea_eco (slow alone on the final database; before clk_res was left out of the setup repair)
noumea_eco,release_1_2_trial_v_third_round_on_run_s,eco_3,0.19,0.00,,,,,e0fc4a5 scratch (third round not taken)
noumea_eco,release_1_2_trial_w_committed_repair,final,0.38,0.00,,,,,e0fc4a5 scratch (slow alone on the final database)
noumea_eco,release_1_2_trial_y3_no_freed_nets,final,0.27,0.00,,,,,9f75ab2 scratch (slow alone on the final database; 9572 nets rerouted)
noumea_eco,release_1_2_trial_pa_leaf_by_parent_limit_10,eco_1,,,,,0,,d9c963c scratch (latest clk_core register 3.513 ns at slow on the patch's extraction)
noumea_eco,release_1_2_trial_pb_leaf_by_parent_limit_12,eco_1,,,,,0,,0429045 with the leaf by its parent's driver; scratch (latest clk_core register 3.542 ns at slow on the patch's extraction)
noumea_eco,release_1_2_run_z4_signoff_slack,final,0.219,0.000,0.103,,,,d9c963c build/noumea_eco (signoff --only frozen,goals,slack; nets_rerouted 9600; clock-tree check fails 0.559 ns skew at slow)
noumea_eco,release_1_2_trial_f_clock_wires_fixed_round1,eco_1r,-0.60,,,,9,,d9c963c scratch (clock wires held FIXED in the first func round; stuck at 9 Metal2 violations; stopped)
noumea_eco,release_1_2_run_z5_tree_held,final,0.2425,,0.103,,,,8f11a0f build/noumea_eco (signoff: electrical fails, clock fanout 10 on ten tree buffers; lvs and mutants pass; drc stopped)
noumea_eco,release_1_2_run_z6_new_parents,final,0.249,0.000,0.103,,,729694,213000e build/noumea_eco (signoff --only all but drc and mutants: 29 passed; nets_rerouted 9626; clock-tree skew 0.394 ns at slow; own checks pass)
noumea_eco,release_1_2_clean_run_0fea6d4,final,0.249,0.000,0.103,,0,729694,0fea6d4 clean make -j2 signoff (SIGNOFF PASS at all three levels; eco-flat-timing fails -0.073 ns at slow on the kit's Liberty revision 0.1.4, +0.249 on the platform's 0.1.3; clock-tree skew 0.410 ns at slow)
noumea,release_1_2_trial_folded_sources,route_global,0.059,,,0,,700173,97091f9 build/noumea scratch (release 1.1's flow on the sources with release 1.2's patches folded in and no pin repairs; placed cell area; stopped after global routing for the run of the repaired sources)
noumea,release_1_2_run_begun_cf9b0f6,signoff,0.347,0.00,0.102,0,,,821237a build/noumea begun at cf9b0f6 and resumed at 821237a from the clock tree (chip sign-off: crossings failed 10 of 13, lockup latch moved to a clk_core leaf and a reset entry that took nothing; ended during DRC with no verdict)
noumea,release_1_2_clean_run_a905f5c,route_global,0.206,,,0,,,a905f5c clean make -j2 signoff (global routes)
noumea,release_1_2_clean_run_a905f5c,flat_timing,0.860,0.00,0.129,,,,a905f5c clean make -j2 signoff (own flat timing; shift setup +0.204 at slow)
noumea,release_1_2_clean_run_a905f5c,signoff,0.044,0.00,0.130,0,,789817,a905f5c clean make -j2 signoff (SIGNOFF FAIL: drc M2Fil.h 23.539% and M3Fil.h 23.002% against 25%; 29 passed; func and bist setup +0.330 at slow)
model_bank,release_1_2_clean_run_a905f5c,signoff,1.064,0.00,0.226,0,0,19387,a905f5c clean make -j2 signoff (SIGNOFF PASS 28; release run SIGNOFF PASS 29)
noumea,release_1_2_resumed_run_af1b366,signoff,0.044,0.00,0.130,0,0,789817,af1b366 make -j2 signoff resumed from chip-gds with Metal2/Metal3 fill mend; chip sign-off by hand (SIGNOFF FAIL: drc only on stale pending row noumea:drc; 0 DRC markers; 29 passed; func and bist setup +0.330 at slow)
model_bank,release_1_2_resumed_run_af1b366,signoff,1.064,0.00,0.226,0,0,19387,af1b366 bank sign-off by hand on the clean run's database (SIGNOFF PASS 28)
noumea,release_1_2_rerun_c54993a,final,0.044,0.000,0.130,,,,c54993a flow from an empty build folder on this machine (make bank-abstract then chip-final; global routes +0.206); signoff --only slack: func and bist setup +0.330 at slow as the release run (two other machines' clean run: -0.417)
noumea,release_1_2_weak_drivers_4d1a4e9,final,0.029,0.000,0.129,,,,4d1a4e9 run from the ECO stage on the c54993a build; signoff --only slack (build/signoff/i40_slack2): func and bist setup +0.593 at slow; no whole sign-off run
noumea,release_1_2_whole_signoff_4d1a4e9,signoff,0.029,0.00,0.129,0,0,790405,4d1a4e9 make signoff on the c54993a build folder with the ECO stage run again at 4d1a4e9 (SIGNOFF PASS 30; own steps 47 passed 0 failed; func and bist setup +0.593 at slow)
noumea,trial_baseline_isa_c54993a_eco,final,-0.417,-1.434,0.131,,,,c54993a ECO stage on the routed database built with AVX2/FMA/AVX-512 masked (build/noumea_isa_old); signoff --only slack: func and bist setup -0.41731 at slow on bank 4 into above_threshold[2] as the two other machines
noumea,trial_baseline_isa_4d1a4e9,final,0.029,0.000,0.101,,,,4d1a4e9 flow from placement with AVX2/FMA/AVX-512 masked (build/noumea_isa); signoff --only slack: func and bist setup +0.641 at slow; no DRC run
