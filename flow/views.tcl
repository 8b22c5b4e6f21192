# Hand-off views of one corner

source flow/settings.tcl
source flow/backend.tcl
set corner $::env(CORNER)
set views $build_dir/views
file mkdir $views

# Read this corner alone, so that no other corner's delays reach the model
foreach lib [dict get [list slow $slow_libs typical $typical_libs fast $fast_libs] $corner] {
  read_liberty $lib
}
read_db $build_dir/final.odb

# Copy the functional constraints without the driving cells, which the model would otherwise
# count into every arc from an input
set copies $build_dir/views/constraints
file mkdir $copies
foreach name {func interfaces} {
  set file [open constraints/$name.sdc]
  set lines [split [read $file] "\n"]
  close $file
  set file [open $copies/$name.sdc w]
  foreach line $lines {
    if {![string match "set_driving_cell *" [string trim $line]]} {
      puts $file [string map [list constraints/interfaces.sdc $copies/interfaces.sdc] $line]
    }
  }
  close $file
}
set ::clock_tree_built 1
set ::scan_free 0
read_sdc $copies/func.sdc
read_spef $build_dir/final.$corner.spef

# Timing model of this corner
write_timing_model -library_name ${design_name}_$corner $views/${design_name}_$corner.lib

# Abstract, netlist, parasitics and constraints, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design_name.lef
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $views/$design_name.v
  file copy -force $build_dir/final.sdc $views/$design_name.sdc
  foreach spef_corner {slow typical fast} {
    file delete $views/$design_name.$spef_corner.spef
    file link -hard $views/$design_name.$spef_corner.spef $build_dir/final.$spef_corner.spef
  }
}
