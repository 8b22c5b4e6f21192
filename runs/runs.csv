run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
trial_place_1,place,-0.715,-118.690,-0.620,,,5362597
trial_place_2,place,-0.991,-61.141,-0.558,,,5322582
trial_place_3,place,0.141,0.000,-0.558,,,5294121
trial_place_4,place,-0.214,-7.628,-0.545,,,5298185
rtl_place_1,place (legalization failed),,,,,,
rtl_place_2,place,0.059,0.000,-0.647,,,5174875
rtl_place_3,place,-0.326,-0.474,-0.639,,,5167500
rtl_place_4,place,-0.732,-18.156,-0.635,,,5157711
rtl_place_5,place,0.319,0.000,-0.646,,,4962405
rtl_place_6_ways3,place,0.293,0.000,-0.636,,,5232522
rtl_place_7,place,0.159,0.000,-0.637,,,5052702
rtl_place_8_outline_4to1,place,0.315,0.000,-0.633,,,5058798
first_layout,cts,0.004,0.000,0.050,,,5296113
first_layout,grt,-0.216,-2.030,-0.023,0,,5321849
first_layout,route,-0.706,,-0.017,0,5767,
first_layout,final,-0.065,-0.333,0.079,0,5767,5327815
two_way_1,cts,0.032,0.000,0.050,,,5177449
two_way_1,grt,-0.334,-1.468,0.034,0,,5218252
two_way_1,route,-0.376,,0.022,0,6101,
two_way_1,final,-0.010,-0.010,0.099,0,6101,5223221
two_way_2,final,0.043,0.000,0.099,0,6101,5223243
grid_fix,place,0.135,0.000,-0.623,,,5142714
grid_fix,cts,0.025,0.000,0.051,,,5292390
grid_fix,grt,-1.907,-2.910,0.035,0,,5335957
grid_fix,route,-0.847,,0.013,0,0,
grid_fix,final,0.058,0.000,0.096,0,0,5344859
signoff_first,signoff,0.075,0.000,0.074,0,0,5344859
signoff_second,signoff,0.075,0.000,0.074,0,0,5344859
grid_a_6um,grt,-2.704,-6.795,-0.087,,,
grid_a_6um,final,-0.076,-0.116,0.103,,0,
grid_b_3um_6rows,grt,-3.655,-6.352,-0.038,,,
grid_b_3um_6rows,final,0.027,0.000,0.102,,0,
grid_c_port_buffers,grt,-0.062,-1.094,-0.245,,,
grid_c_port_buffers,final,0.037,0.000,0.089,,0,
grid_density,place,0.314,0.000,-0.636,,,5142174
grid_density,cts,0.021,0.000,0.050,,,5279366
grid_density,grt,-0.000,-0.000,-0.041,0,,5324459
grid_density,final,-0.002,-0.002,0.084,0,0,5330418
grid_density,signoff,0.033,0.000,0.063,0,0,5330418
signoff_third,signoff,0.033,0.000,0.063,0,0,5330418
signoff_fourth,signoff,0.033,0.000,0.063,0,0,5330418
signoff_record,signoff,0.033,0.000,0.063,0,0,5330418
w3_place,place,0.317,0.000,-0.636,,,5352919
w3_cts,cts,0.017,0.000,0.050,,,5494237
wt1_final,final,-0.326,-6.850,0.064,0,0,5534591
wt3_final,final,-0.215,-10.943,0.072,0,,5527117
wt5_final,final,0.048,0.000,0.071,0,,5568052
wt6_final,final,-0.104,,0.029,0,,
wtb2_final,final,0.102,0.000,0.070,0,,
wtb4_final,final,0.090,0.000,0.065,0,,5602277
main3_place,place,0.312,0.000,-0.641,,,
main3_cts,cts,0.254,0.000,0.050,,,
main3_final,final,0.039,0.000,0.067,0,0,5584801
signoff_fifth,signoff,0.057,0.000,0.064,0,0,
vias_a_final,final,0.072,0.000,0.027,0,0,
buf350_cts,cts,0.211,0.000,0.050,,,
buf350_route,route,-0.586,,0.051,,,
buf350_final,final,0.076,0.000,0.071,0,0,5593327
record_d557ba4,signoff,0.122,0.000,0.072,0,0,
release_1_0,signoff,0.122,0.000,0.072,0,0,
region_trial_1,place (stopped at global route),-0.896,,,1453 nets into a 664-track channel,,
region_trial_2,route (stopped at global route),-0.063,-0.127,-0.641,3288 nets across 2864 tracks,,
region_trial_5,global route (stopped),,,,3669 nets across 2859 tracks,,
region_trial_7,global route (stopped),-0.295,,,1814 nets into a 716-track channel,,
region_trial_8,global route (stopped),-1.176,,,1678 nets into a 674-track channel,,
region_trial_10,route (stopped at route repair),-1.662,,,7862 tracks over 115%,,
region_trial_11,final,-0.020,,-0.016,0,0,
region_trial_14,eco (stopped: 79 shorts),-0.108,,,177 gcell edges over,,
release_1_1_final,final,-0.047,,0.068,0,0,
release_1_1_i_final,final,-0.006,-0.006,0.068,0,0,5604705
release_1_1_i_signoff,signoff,0.0096,0.000,0.0673,,,
repairs_96d42f4,final,-0.225,-0.978,0.068,0,0,5642043
repairs_96d42f4_signoff,signoff,-0.0239,-0.0282,0.0665,,,
repairs_b0724f0,eco (5_7 round's own reading),-0.019,,0.052,0,0,
repairs_7ef5a28,final,-0.037,-0.111,0.068,0,0,5642107
repairs_7ef5a28_signoff,signoff,0.0056,0.000,0.0665,,,
clock_first_e6e71c6,final,-0.010,-0.010,0.068,0,0,5640534
clock_first_e6e71c6_signoff,signoff,0.026,0.000,0.0665,,,
lag_limits_a498a76,final,-0.077,-0.369,0.049,0,0,5727873
lag_limits_2dd773d,final,0.107,0.000,0.066,0,0,5741590
lag_limits_2dd773d_signoff,signoff,0.0433,0.000,0.0653,,,
stored_frames_223744e,final,0.085,0.000,0.078,0,0,5768382
stored_frames_2d1b86c,final,0.099,0.000,0.068,0,0,5736918
stored_frames_2d1b86c_signoff,signoff,0.1903,0.000,0.0704,,,
clock_taps_ea470fb,final,0.082,0.000,0.079,0,0,5753114
clock_taps_ea470fb_signoff_only,signoff,0.0988,0.000,0.0785,,,
clock_taps_ea470fb_signoff,signoff,0.0988,0.000,0.0785,,,
