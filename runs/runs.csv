run,design,lanes,stage,cells,cell_area_um2,tile_um,utilisation,setup_wns_ps,setup_tns_ps,hold_wns_ps,record,overflow,drc_violations
first_synthesis,wge_tile,1,1_synth,8792,1115.4,,,,,,first_synthesis.rst,,
first_synthesis,wge_tile,2,1_synth,17121,2158.1,,,,,,first_synthesis.rst,,
first_synthesis,wge_tile,3,1_synth,25701,3225.2,,,,,,first_synthesis.rst,,
abc_default,wge_tile,2,3_place,18382,2414.4,60.048 x 73.440,0.552,-52.1,-254.2,-7.6,first_synthesis.rst,,
abc_delay,wge_tile,2,3_place,17843,,60.048 x 73.440,0.542,23.8,0.0,-9.5,first_synthesis.rst,,
tile_lanes2,wge_tile,2,3_place,17872,2373.4,60.048 x 73.440,0.542,20.4,0.0,-8.8,wge_tile_place.rst,,
tile_lanes2,wge_tile,2,4_cts,19079,2519.0,60.048 x 73.440,0.575,16.1,0.0,10.0,wge_tile_place.rst,,
wge_tile_place,wge_tile,3,2_floorplan,26681,3507.6,73.008 x 88.560,0.546,,,,wge_tile_place.rst,,
wge_tile_place,wge_tile,3,3_place,26515,3528.7,73.008 x 88.560,0.549,20.7,0.0,-8.2,wge_tile_place.rst,,
wge_tile_place,wge_tile,3,4_cts,28264,3737.7,73.008 x 88.560,0.582,2.7,0.0,10.0,wge_tile_place.rst,,
wge_tile_place,wge_tile,3,4_eco,28264,3737.7,73.008 x 88.560,0.582,2.3,0.0,10.0,wge_tile_place.rst,,
wge_tile_route,wge_tile,3,5_1_grt_before_repair,28234,3734.1,73.008 x 88.560,0.581,-20.2,-96.9,6.4,wge_tile_route.rst,0,
wge_tile_route,wge_tile,3,5_1_grt,28266,3736.7,73.008 x 88.560,0.581,0.7,0.0,10.1,wge_tile_route.rst,0,
wge_tile_route,wge_tile,3,5_route,28266,3736.7,73.008 x 88.560,0.581,,,,wge_tile_route.rst,,0
wge_tile_route,wge_tile,3,6_final,28266,3736.7,73.008 x 88.560,0.581,31.5,0.0,7.9,wge_tile_route.rst,,0
wge_top_place,wge_top,3,3_place,27144,83965.6,490.752 x 291.600,0.587,-42.0,-42.0,-50.1,wge_top_place.rst,,
wge_top_route_pass1,wge_top,3,4_eco,33519,84594.4,490.752 x 291.600,0.591,-62.0,-133.5,9.7,wge_top_route.rst,,
wge_top_route_pass1,wge_top,3,5_1_grt,33855,84625.0,490.752 x 291.600,0.591,-18.0,-18.0,9.7,wge_top_route.rst,0,
wge_top_route_pass1,wge_top,3,6_final,26311,4009.5,490.752 x 291.600,0.591,-27.8,,-13.5,wge_top_route.rst,,0
wge_top_route,wge_top,3,3_place,27315,83991.3,490.752 x 291.600,0.588,15.4,0.0,-50.8,wge_top_route.rst,,
wge_top_route,wge_top,3,4_eco,33786,84630.0,490.752 x 291.600,0.592,-17.6,-31.9,9.4,wge_top_route.rst,,
wge_top_route,wge_top,3,5_1_grt,34147,84662.2,490.752 x 291.600,0.593,-0.2,-0.2,10.0,wge_top_route.rst,0,
wge_top_route,wge_top,3,6_final,26625,4047.4,490.752 x 291.600,0.593,27.3,0.0,-16.2,wge_top_route.rst,,1
wge_top_pass3,wge_top,3,3_place,27074,83970.7,490.752 x 291.600,0.588,-47.1,-47.1,-62.8,wge_top_signoff.rst,,
wge_top_pass3,wge_top,3,4_eco,33354,84593.0,490.752 x 291.600,0.592,-77.8,-91.6,-34.5,wge_top_signoff.rst,,
wge_top_pass3,wge_top,3,5_1_grt,34094,84652.0,490.752 x 291.600,0.593,-38.1,-55.0,9.7,wge_top_signoff.rst,0,
wge_top_pass3,wge_top,3,5_route,34094,84652.0,490.752 x 291.600,0.593,35.5,0.0,-13.9,wge_top_signoff.rst,,
wge_top_pass3,wge_top,3,5_eco,34138,84655.8,490.752 x 291.600,0.593,45.9,0.0,-4.8,wge_top_signoff.rst,,1
wge_top_pass4,wge_top,3,4_cts,33391,,490.752 x 285.120,,-88.7,,9.9,wge_top_pass4.rst,,
wge_top_pass4,wge_top,3,4_eco,,,490.752 x 285.120,,-80.8,,-3.9,wge_top_pass4.rst,,
wge_top_pass4,wge_top,3,5_1_grt,33770,,490.752 x 285.120,,-52.2,,10.0,wge_top_pass4.rst,,
wge_top_pass4,wge_top,3,5_route,,,490.752 x 285.120,,20.1,,-34.8,wge_top_pass4.rst,,
wge_top_pass4,wge_top,3,5_eco,,,490.752 x 285.120,,17.7,,2.8,wge_top_pass4.rst,,
wge_top_pass4,wge_top,3,6_final,,,490.752 x 285.120,,2.7,,4.2,wge_top_pass4.rst,,0
clean_build,wge_tile,3,3_place,26490,3536.6,73.008 x 86.400,0.564,16.8,0.0,-49.6,make_signoff.rst,,
clean_build,wge_tile,3,4_eco,28661,3777.8,73.008 x 86.400,0.603,21.2,0.0,9.9,make_signoff.rst,,
clean_build,wge_tile,3,5_1_grt,28703,3781.0,73.008 x 86.400,0.603,0.8,0.0,10.0,make_signoff.rst,,
clean_build,wge_tile,3,6_final,28703,3781.0,73.008 x 86.400,0.603,27.4,0.0,7.9,make_signoff.rst,,0
clean_build,wge_top,3,3_place,26777,82002.3,490.752 x 285.120,0.587,-33.5,-33.5,-48.6,make_signoff.rst,,
clean_build,wge_top,3,4_cts,33440,82658.5,490.752 x 285.120,0.592,-68.2,-187.4,9.4,make_signoff.rst,,
clean_build,wge_top,3,4_eco,33442,82658.9,490.752 x 285.120,0.592,-62.7,-164.7,-10.0,make_signoff.rst,,
clean_build,wge_top,3,5_1_grt,33804,82691.7,490.752 x 285.120,0.592,-92.9,-129.8,9.8,make_signoff.rst,,
clean_build,wge_top,3,5_route,33804,82691.7,490.752 x 285.120,0.592,10.9,0.0,-33.1,make_signoff.rst,,
clean_build,wge_top,3,5_eco,34715,82758.0,490.752 x 285.120,0.593,15.6,0.0,6.1,make_signoff.rst,,
clean_build,wge_top,3,6_final,34698,82758.0,490.752 x 285.120,0.593,15.6,0.0,6.1,make_signoff.rst,,0
release_build,wge_tile,3,3_place,26490,3536.6,73.008 x 86.400,0.564,16.8,0.0,-49.6,release_build.rst,,
release_build,wge_tile,3,4_eco,28661,3777.8,73.008 x 86.400,0.603,21.2,0.0,9.9,release_build.rst,,
release_build,wge_tile,3,5_1_grt,28703,3781.0,73.008 x 86.400,0.603,0.8,0.0,10.0,release_build.rst,,
release_build,wge_tile,3,6_final,28703,3781.0,73.008 x 86.400,0.603,27.4,0.0,7.9,release_build.rst,,0
release_build,wge_top,3,3_place,26777,82002.3,490.752 x 285.120,0.587,-33.5,-33.5,-48.6,release_build.rst,,
release_build,wge_top,3,4_cts,33440,82658.5,490.752 x 285.120,0.592,-68.2,-187.4,9.4,release_build.rst,,
release_build,wge_top,3,4_eco,33442,82658.9,490.752 x 285.120,0.592,-62.7,-164.7,-10.0,release_build.rst,,
release_build,wge_top,3,5_1_grt,33804,82691.7,490.752 x 285.120,0.592,-92.9,-129.8,9.8,release_build.rst,,
release_build,wge_top,3,5_route,33804,82691.7,490.752 x 285.120,0.592,10.9,0.0,-33.1,release_build.rst,,
release_build,wge_top,3,5_eco,34715,82758.0,490.752 x 285.120,0.593,15.6,0.0,6.1,release_build.rst,,
release_build,wge_top,3,6_final,34698,82758.0,490.752 x 285.120,0.593,15.6,0.0,6.1,release_build.rst,,0
stitch_head_first,wge_top,3,3_place,26774,82002.1,490.752 x 285.120,0.587,-77.3,-77.3,-48.6,release_build.rst,,
stitch_both_ends,wge_top,3,3_place,26778,82001.8,490.752 x 285.120,0.587,4.5,0.0,-48.6,release_build.rst,,
closure_build,wge_tile,3,3_place,26490,3536.6,73.008 x 86.400,0.564,16.8,0.0,-49.6,closure_build.rst,,
closure_build,wge_tile,3,4_eco,28661,3777.8,73.008 x 86.400,0.603,21.2,0.0,9.9,closure_build.rst,,
closure_build,wge_tile,3,5_1_grt,28703,3781.0,73.008 x 86.400,0.603,0.8,0.0,10.0,closure_build.rst,,
closure_build,wge_tile,3,6_final,28703,3781.0,73.008 x 86.400,0.603,27.4,0.0,7.9,closure_build.rst,,0
closure_build,wge_top,3,3_place,26778,82001.8,490.752 x 285.120,0.587,4.5,0.0,-48.6,closure_build.rst,,
closure_build,wge_top,3,4_cts,33408,82655.3,490.752 x 285.120,0.592,-77.5,-116.5,9.7,closure_build.rst,,
closure_build,wge_top,3,4_eco,33409,82655.6,490.752 x 285.120,0.592,-74.5,-113.6,-20.5,closure_build.rst,,
closure_build,wge_top,3,5_1_grt,33714,82684.3,490.752 x 285.120,0.592,-1.7,-1.7,10.0,closure_build.rst,,
closure_build,wge_top,3,5_route,33714,82684.3,490.752 x 285.120,0.592,35.0,0.0,-25.4,closure_build.rst,,
closure_build,wge_top,3,5_eco,34494,82741.0,490.752 x 285.120,0.592,21.6,0.0,9.2,closure_build.rst,,
closure_build,wge_top,3,6_final,34477,82741.0,490.752 x 285.120,0.592,21.6,0.0,9.2,closure_build.rst,,0
clock_rc_trial,wge_top,3,5_1_grt,,,490.752 x 285.120,,-45.4,,,closure_build.rst,,
clock_rc_trial,wge_top,3,5_route,,,490.752 x 285.120,,10.1,,-6.1,closure_build.rst,,
clock_rc_trial,wge_top,3,5_eco,34651,,490.752 x 285.120,,4.8,,8.9,closure_build.rst,,
closure_build_2,wge_tile,3,3_place,26490,3536.6,73.008 x 86.400,0.564,16.8,0.0,-49.6,closure_build_2.rst,,
closure_build_2,wge_tile,3,4_eco,28661,3777.8,73.008 x 86.400,0.603,21.2,0.0,9.9,closure_build_2.rst,,
closure_build_2,wge_tile,3,5_1_grt,28703,3781.0,73.008 x 86.400,0.603,0.8,0.0,10.0,closure_build_2.rst,,
closure_build_2,wge_tile,3,6_final,28703,3781.0,73.008 x 86.400,0.603,27.4,0.0,7.9,closure_build_2.rst,,0
closure_build_2,wge_top,3,3_place,26778,82001.8,490.752 x 285.120,0.587,4.5,0.0,-48.6,closure_build_2.rst,,
closure_build_2,wge_top,3,4_cts,32667,82598.3,490.752 x 285.120,0.591,-57.3,-89.7,9.9,closure_build_2.rst,,
closure_build_2,wge_top,3,4_eco,32669,82598.7,490.752 x 285.120,0.591,-54.7,-87.0,-8.6,closure_build_2.rst,,
closure_build_2,wge_top,3,5_1_grt,34065,82706.4,490.752 x 285.120,0.592,-45.4,-45.4,9.5,closure_build_2.rst,,
closure_build_2,wge_top,3,5_route,34065,82706.4,490.752 x 285.120,0.592,10.1,0.0,-6.1,closure_build_2.rst,,
closure_build_2,wge_top,3,5_eco,34651,82749.3,490.752 x 285.120,0.593,4.8,0.0,8.9,closure_build_2.rst,,
closure_build_2,wge_top,3,6_final,34634,82749.3,490.752 x 285.120,0.593,4.8,0.0,8.9,closure_build_2.rst,,0
timing_views,wge_top,3,views,,,,,,,,timing_views.rst,,
closure_build_3,wge_tile,3,6_final,28703,3781.0,73.008 x 86.400,0.603,27.4,0.0,7.9,closure_build_3.rst,,0
closure_build_3,wge_top,3,6_final,34634,82749.3,490.752 x 285.120,0.593,4.8,0.0,8.9,closure_build_3.rst,,0
power_corners,wge_tile,3,6_final,,,,,,,,power_corners.rst,,
power_corners,wge_top,3,6_final,,,,,,,,power_corners.rst,,
closure_build_4,wge_tile,3,6_final,28703,3781.0,73.008 x 86.400,0.603,27.4,0.0,7.9,closure_build_4.rst,,0
closure_build_4,wge_top,3,6_final,34634,82749.3,490.752 x 285.120,0.593,4.8,0.0,8.9,closure_build_4.rst,,0
clock_1_2_tile,wge_tile,3,6_final,26704,3631.8,73.008 x 86.400,0.584,38.0,0.0,7.9,clock_trees.rst,,0
clock_1_2_attempt1,wge_top,3,6_final,34876,82762.3,490.752 x 285.120,0.593,27.4,0.0,10.1,clock_trees.rst,,0
clock_1_2_attempt3,wge_top,3,5_eco,34954,82768.4,490.752 x 285.120,0.593,-26.7,-26.7,,clock_trees.rst,,
clock_1_2_power_corners,wge_tile,3,6_final,,,,,,,,clock_trees.rst,,
clock_1_2_power_corners,wge_top,3,6_final,,,,,,,,clock_trees.rst,,
clock_1_2_tile2,wge_tile,3,5_1_grt,28244,3702.3,73.008 x 86.400,0.591,28.3,0.0,10.5,clock_trees.rst,,0
clock_1_2_attempt4,wge_top,3,5_eco,34869,82762.8,490.752 x 285.120,0.593,-43.6,-43.6,9.9,clock_trees.rst,,
clock_1_2_attempt5,wge_top,3,5_vt,34132,82708.9,490.752 x 285.120,0.592,14.3,0.0,2.9,clock_trees.rst,,0
clock_1_2_power_corners_5,wge_tile,3,6_final,,,,,,,,clock_trees.rst,,
clock_1_2_power_corners_5,wge_top,3,6_final,,,,,,,,clock_trees.rst,,
clock_after_1_2_tile3,wge_tile,3,5_1_grt,27707,3669.3,73.008 x 86.400,0.585,23.8,0.0,11.0,clock_trees.rst,,0
clock_after_1_2_attempt6,wge_top,3,5_vt,33352,82653.0,490.752 x 285.120,0.592,17.6,0.0,6.2,clock_trees.rst,,
clock_after_1_2_attempt9,wge_top,3,5_vt,30558,82463.2,490.752 x 285.120,0.590,31.9,0.0,6.2,clock_trees.rst,,0
clock_after_1_2_attempt10,wge_top,3,5_vt,30566,82463.9,490.752 x 285.120,0.590,32.9,0.0,5.1,clock_trees.rst,,0
release_1_3_build,wge_tile,3,6_final,27707,3641.4,73.008 x 86.400,0.581,23.8,0.0,11.0,release_1_3_build.rst,,0
release_1_3_build,wge_top,3,6_final,30566,82463.9,490.752 x 285.120,0.590,32.9,0.0,5.1,release_1_3_build.rst,,0
clock_after_1_3_attempt11,wge_top,3,5_vt,29910,82370.8,490.752 x 285.120,0.590,32.1,0.0,7.0,clock_trees.rst,,0
clock_after_1_3_attempt12,wge_top,3,5_eco,29995,82377.0,490.752 x 285.120,0.590,37.9,0.0,11.3,clock_trees.rst,,
clock_after_1_3_attempt13,wge_top,3,5_vt,30815,82436.8,490.752 x 285.120,0.590,30.9,0.0,15.5,clock_trees.rst,,
release_1_4_build,wge_tile,3,6_final,27707,3641.4,73.008 x 86.400,0.581,23.8,0.0,11.0,release_1_4_build.rst,,0
release_1_4_build,wge_top,3,6_final,29910,82370.8,490.752 x 285.120,0.590,32.1,0.0,7.0,release_1_4_build.rst,,0
release_1_5_build,wge_tile,3,6_final,27707,3641.4,73.008 x 86.400,0.581,23.8,0.0,11.0,release_1_5_build.rst,,0
release_1_5_build,wge_top,3,6_final,30815,82436.8,490.752 x 285.120,0.590,30.9,0.0,15.5,release_1_5_build.rst,,0
eco_candidate,wge_top_eco,3,6_final,30825,82437.4,490.752 x 285.120,0.590,30.7,0.0,15.5,eco_sram_shift.rst,,0
release_1_6_build,wge_tile,3,6_final,27707,3641.4,73.008 x 86.400,0.581,23.8,0.0,11.0,release_1_6_build.rst,,0
release_1_6_build,wge_top,3,6_final,30815,82436.8,490.752 x 285.120,0.590,30.9,0.0,15.5,release_1_6_build.rst,,0
release_1_6_build,wge_top_eco,3,6_final,30825,82437.4,490.752 x 285.120,0.590,30.7,0.0,15.5,release_1_6_build.rst,,0
clock_trial_one,wge_top_eco,3,6_final,30825,82437.4,490.752 x 285.120,0.590,30.7,0.0,15.5,clock_edges_trials.rst,,
clock_trial_wide,wge_top_eco,3,6_final,30825,82437.4,490.752 x 285.120,0.590,30.7,0.0,15.5,clock_edges_trials.rst,,
clock_trial_six,wge_top_eco,3,6_final,30825,82437.4,490.752 x 285.120,0.590,30.7,0.0,15.5,clock_edges_trials.rst,,
release_1_7_build,wge_top,3,6_final,30732,82426.6,490.752 x 285.120,0.590,28.6,0.0,15.2,release_1_7_build.rst,,0
release_1_7_build,wge_tile,3,6_final,27707,3641.4,73.008 x 86.400,0.581,23.8,0.0,11.0,release_1_7_build.rst,,0
release_1_8_build,wge_top,3,6_final,30815,82436.8,490.752 x 285.120,0.590,30.9,0.0,15.5,release_1_8_build.rst,,0
release_1_8_build,wge_top_eco,3,6_final,30837,82439.4,490.752 x 285.120,0.590,30.7,0.0,15.5,release_1_8_build.rst,,0
