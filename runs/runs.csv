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
