# Parasitics of a routed stage

source flow/settings.tcl
source flow/backend.tcl
# Load the corners first: without them the vias' resistances from the technology LEF are not
# applied, and the wires came out with about 40% of the resistance that the final stage extracts
read_stage_corners $::env(STAGE)
write_corner_spefs $::env(STAGE)
