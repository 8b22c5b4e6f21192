# Hand-off views

source flow/settings.tcl
source flow/backend.tcl
set views $build_dir/views
set checks $views/check
file mkdir $checks
set corner_libs [dict create slow $slow_libs typical $typical_libs fast $fast_libs]

# Read a whole file
proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Drop the writer's stamp and library list from the head of a view, so that the view holds
# nothing but the layout's data and a rebuild elsewhere gives the same file
proc strip_stamp {path} {
  set lines [split [read_text $path] "\n"]
  set kept [lsearch -all -inline -not -regexp $lines {^(# |/\* )(generated-by|libraries): }]
  set file [open $path w]
  puts -nonewline $file [join $kept "\n"]
  close $file
}

# Read one corner alone, so that no other corner's delays reach the views
set corner $::env(CORNER)
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $build_dir/final.odb
read_spef $build_dir/final.$corner.spef

# Constraints of one mode, written from the mode's own constraints and then read back alone.
# Each port budget counts from the register nearest the mean clock arrival at this corner.
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
  set standalone $views/${design_name}_$mode.sdc
  set ::clock_tree_built 1
  if {[info exists ::env(READ_BACK)]} {
    set side standalone
    read_sdc $standalone
  } else {
    set side source
    read_sdc constraints/$mode.sdc
    write_sdc $standalone
    strip_stamp $standalone
  }

  # Report the worst slack, which also times the layout, so that the timer's messages go to
  # the log and not into the figures below
  report_worst_slack -max -digits 4
  report_worst_slack -min -digits 4

  # Write the worst endpoints, overall and on the port paths, whose budgets count from the
  # reference register
  set figures $checks/$mode.$corner.$side.txt
  file delete $figures
  foreach delay {max min} {
    report_checks -path_delay $delay -format end -group_path_count 200 -digits 4 >> $figures
    report_checks -path_delay $delay -format end -group_path_count 200 -digits 4 -from [all_inputs] >> $figures
    report_checks -path_delay $delay -format end -group_path_count 200 -digits 4 -to [all_outputs] >> $figures
  }

  # Compare the standalone file's endpoints with those of the mode's constraints
  if {$side eq "standalone"} {
    if {[read_text $checks/$mode.$corner.source.txt] ne [read_text $figures]} {
      error "Views: $standalone times differently from constraints/$mode.sdc, see $checks/$mode.$corner.source.txt and $figures"
    }
    puts "Views: $standalone read alone gives the slack of constraints/$mode.sdc"
  }

} else {

  # Timing model of this corner, from the standalone func constraints without the driving
  # cells, which the model would otherwise count into every arc from an input
  set undriven $checks/func_undriven.sdc
  set lines [split [read_text $views/${design_name}_func.sdc] "\n"]
  set file [open $undriven w]
  puts $file [join [lsearch -all -inline -not -glob $lines {set_driving_cell *}] "\n"]
  close $file
  read_sdc $undriven

  set model $views/${design_name}_$corner.lib
  write_timing_model -library_name ${design_name}_$corner $model
  strip_stamp $model

  # Abstract, netlist and parasitics, once
  if {$corner eq "slow"} {
    set abstract $views/$design_name.lef
    write_abstract_lef -bloat_occupied_layers $abstract
    strip_stamp $abstract
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $views/$design_name.v
    foreach spef_corner {slow typical fast} {
      file delete $views/$design_name.$spef_corner.spef
      file link -hard $views/$design_name.$spef_corner.spef $build_dir/final.$spef_corner.spef
    }
  }
}
