name,figure,value
thomsonite_rbx,bench_cycles,4169
thomsonite_rbx,bench_line_rate_pct,100
thomsonite_rbx,bench_passthrough_cycles,10
thomsonite_rbx,bench_window_end_ns,20016
thomsonite_rbx,bench_window_start_ns,4656
thomsonite_rbx,cell_area_um2,3.65376e+06
thomsonite_rbx,core_area_um2,8.31227e+06
thomsonite_rbx,die_area_um2,8.42764e+06
thomsonite_rbx,excepted_endpoints,196
thomsonite_rbx,exceptions,14
thomsonite_rbx,hold_slack_ns,0.078471
thomsonite_rbx,max_delays_ns,6.4
thomsonite_rbx,period_ns,6.4
thomsonite_rbx,power_mw,330.484
thomsonite_rbx,setup_slack_ns,0.098784
thomsonite_rbx,synth_cells,128988
thomsonite_rbx,timed_endpoints,229871
thomsonite_rbx,wire_length_um,1.51834e+07
