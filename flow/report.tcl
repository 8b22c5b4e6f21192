# Stage report in functional mode

source flow/settings.tcl
set stage $::env(STAGE)
read_stage $stage
set ::scan_free 0
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_cut_resistances
set_extraction_rules_file $rc_rules
estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports

# Slack, area and limits
report_worst_slack -max -digits 3 > $reports/${stage}_summary.txt
report_tns -digits 3 >> $reports/${stage}_summary.txt
report_worst_slack -min -digits 3 >> $reports/${stage}_summary.txt
report_design_area >> $reports/${stage}_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 3 > $reports/${stage}_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/${stage}_hold.txt

# List the worst paths with their logic depth between the registers, buffers and inverters left out
set depth [open $reports/${stage}_paths.txt w]
puts $depth [format "%-9s %-6s %s" slack_ns levels "start -> end"]
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
  set pins [[$path_end path] pins]
  set names [lmap pin $pins { get_full_name $pin }]
  set first [lsearch -exact $names [get_full_name [$path_end startpoint]]]
  set last [lsearch -exact $names [get_full_name [$path_end endpoint]]]
  set pins [lrange $pins [expr {min($first, $last)}] [expr {max($first, $last)}]]
  set ends [list [get_full_name [[$path_end startpoint] instance]] [get_full_name [[$path_end endpoint] instance]]]
  set cells {}
  set levels 0
  foreach pin [lrange $pins 1 end-1] {
    set inst [$pin instance]
    set name [get_full_name $inst]
    if {$name in $ends || $name in $cells} {
      continue
    }
    lappend cells $name
    set cell [$inst liberty_cell]
    if {$cell ne "NULL" && ![regexp {^sg13g2_(buf|inv)_} [get_name $cell]]} {
      incr levels
    }
  }
  puts $depth [format "%-9.3f %-6d %s -> %s" [expr {[$path_end slack] * 1e9}] $levels \
    [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
}
close $depth

# Print the summary
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_design_area
