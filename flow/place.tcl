# Placement

source flow/settings.tcl
read_stage 2_3_pdn
read_flow_constraints
set_routing_layers -signal $signal_layers

# Place the cells with the ports' buffers, timing-driven, round the read capture flops, the port
# buffers and port registers held beside their pins and the reset stages held in their regions
set place_density 0.70
source flow/tie_constants.tcl
buffer_ports -inputs -outputs
source flow/capture.tcl
source flow/port_buffers.tcl
source flow/reset_stages.tcl
source flow/port_registers.tcl
source flow/control_region.tcl
global_placement -timing_driven -density $place_density
release_control_region

# Let legalization and repair move the held cells again
foreach inst [concat $capture_flops $port_buffers $reset_flops $port_registers] {
  $inst setPlacementStatus PLACED
}

# Stitch the chains on the placed flops
source flow/scan_stitch.tcl

# Give every tied pin a tie cell of its own beside it. A tie net shared across the block is never
# timed, so repair leaves its slews alone, while sign-off reads them against the limit.
repair_tie_fanout -separation 1

# Buffer scan_en, the chains and the long nets, then legalize
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
check_placement

# Repair setup at the slow corner, then legalize again
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
write_stage 3_place
