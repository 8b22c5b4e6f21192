# Routing

source flow/settings.tcl
source flow/backend.tcl
read_stage_corners 4_cts
read_tree_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# Cut global routing capacity most on Metal1 and Metal2, which the pins and rails crowd, and least
# on the upper layers, so that detailed routing finds room where it is slow
set_global_routing_layer_adjustment Metal1 0.65
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Route the clock nets ahead of the signals where the router can be told to
set detailed_route_args {}
if {[info exists ::env(ROUTE_HOOK)]} {
  source $::env(ROUTE_HOOK)
}

# Route globally. Overflow stops the flow here, where it is cheap to judge.
global_route -congestion_report_file $reports/5_1_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Mend setup and hold where the routes changed them. Hold cells move their neighbours, so setup
# goes first and keeps a margin for the wires that the incremental routing changes again.
set_sram_hold_margin
if {[sta::worst_slack -max] < 0.0 || [sta::worst_slack -min] < 0.0} {
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -setup_margin 0.05
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/5_1_congestion.rpt
  estimate_parasitics -global_routing
}
write_stage 5_1_grt
report_stage 5_1_grt

# Protect gates on long wires with diodes
repair_antennas sg13g2_antennanp -ratio_margin 10
check_antennas

# Fill the rows before detailed routing, with plain fill cells only, since decap cells break Metal1 spacing
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Route in detail
detailed_route -output_drc $reports/5_2_route_drc.rpt -verbose 1 {*}$detailed_route_args
check_antennas

write_stage 5_2_route
