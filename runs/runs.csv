run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
trial_place_1,place,-0.715,-118.690,-0.620,,,5362597
trial_place_2,place,-0.991,-61.141,-0.558,,,5322582
trial_place_3,place,0.141,0.000,-0.558,,,5294121
trial_place_4,place,-0.214,-7.628,-0.545,,,5298185
