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

# Release the capture bands now that their flops stand in them, so that repair buffers and
# legalization may use the channels too
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach inst [$region getRegionInsts] {
    $region removeInst $inst
  }
  odb::dbRegion_destroy $region
}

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
