# Placement

source flow/settings.tcl
read_stage 2_3_pdn
read_flow_constraints
set_routing_layers -signal $signal_layers

# Place the cells with the ports' buffers, timing-driven
set place_density 0.70
buffer_ports -inputs -outputs
global_placement -timing_driven -density $place_density

# Stitch the chains on the placed flops
source flow/scan_stitch.tcl

# Buffer scan_en, the chains and the long nets, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# Repair setup at the slow corner, then legalize again
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
write_stage 3_place

# Report timing at the slow corner, with scan flops, derates and uncertainty in
estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports
report_worst_slack -max -digits 3 > $reports/3_place_wns.txt
report_tns -digits 3 >> $reports/3_place_wns.txt
report_worst_slack -min -digits 3 >> $reports/3_place_wns.txt
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 > $reports/3_place_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/3_place_hold.txt
report_design_area > $reports/3_place_area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.txt
