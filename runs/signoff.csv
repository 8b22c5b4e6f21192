name,figure,value
thomsonite_rbx,bench_cycles,4161
thomsonite_rbx,bench_line_rate_pct,100
thomsonite_rbx,bench_passthrough_cycles,10
thomsonite_rbx,bench_window_end_ns,19958.4
thomsonite_rbx,bench_window_start_ns,4598.4
thomsonite_rbx,cell_area_um2,3.41743e+06
thomsonite_rbx,core_area_um2,7.83933e+06
thomsonite_rbx,die_area_um2,7.95138e+06
thomsonite_rbx,excepted_endpoints,178
thomsonite_rbx,exceptions,12
thomsonite_rbx,hold_slack_ns,0.062596
thomsonite_rbx,max_delays_ns,6.4
thomsonite_rbx,period_ns,6.4
thomsonite_rbx,power_mw,211.582
thomsonite_rbx,setup_slack_ns,0.032716
thomsonite_rbx,synth_cells,120889
thomsonite_rbx,timed_endpoints,223785
thomsonite_rbx,wire_length_um,1.3375e+07
