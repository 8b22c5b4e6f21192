# Parasitics of a routed stage

source flow/settings.tcl
source flow/backend.tcl
read_db $build_dir/$::env(STAGE).odb
write_corner_spefs $::env(STAGE)
