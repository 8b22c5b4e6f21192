# Placement

source flow/settings.tcl
read_stage 2_3_pdn
read_flow_constraints
set_routing_layers -signal $signal_layers

# Place the cells with the ports' buffers, timing-driven, round the read capture flops and the
# port buffers held beside their pins
set place_density 0.70
buffer_ports -inputs -outputs
source flow/capture.tcl
source flow/port_buffers.tcl
global_placement -timing_driven -density $place_density

# Let legalization and repair move the capture flops and port buffers again
foreach inst [concat $capture_flops $port_buffers] {
  $inst setPlacementStatus PLACED
}

# Stitch the chains on the placed flops
source flow/scan_stitch.tcl

# Buffer scan_en, the chains and the long nets, then legalize
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
detailed_placement
check_placement

# Repair setup at the slow corner, then legalize again
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
write_stage 3_place
