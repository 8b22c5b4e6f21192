# Timing ECO on the routed layout

source flow/settings.tcl
source flow/backend.tcl
set from_stage $::env(ECO_FROM)
set to_stage $::env(ECO_TO)
read_stage_corners $from_stage

# The last round times the functional mode as sign-off does, scan held off, with the port budgets
# counted from the register nearest the mean clock arrival on the extracted wires. Even so its
# pick differs from sign-off's: a ring B input path 21 ps short at sign-off reads 86 ps over here,
# hence the extra margin on the input ports below.
if {[info exists ::env(ECO_SCAN_HELD)]} {
  set ::clock_tree_built 1
  set ::scan_free 0
  read_corner_spefs $from_stage
  read_sdc constraints/func.sdc
  source $::platform_dir/setRC.tcl
  set_cut_resistances
  set_extraction_rules_file $::rc_rules
  set_dont_use $::dont_use_cells
} else {
  read_tree_constraints
}
set_routing_layers -signal $signal_layers -clock $clock_layers
if {![info exists ::env(ECO_SCAN_HELD)]} {
  read_corner_spefs $from_stage
}
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# Keep the SRAMs' wider hold margin
set_sram_hold_margin

# scan_mode is held by case analysis in every mode's constraints, and the repair passes over nets
# whose value is constant; sign-off still judges their edges, and the east reset stage's bypass
# select saw 1.711 ns against the 1.5 ns limit. Lift the hold while those limits are counted and
# repaired.
proc with_scan_mode_free {script} {
  unset_case_analysis [get_ports scan_mode]
  set result [uplevel 1 $script]
  set_case_analysis 0 [get_ports scan_mode]
  return $result
}

# Worst edge on a net, its driver, and a pin's place and name
proc clock_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}
proc net_driver {net} {
  lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0
}
proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}
proc iterm_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Judge the clock nets on wires extracted with the cells' views loaded, as the final stage and
# sign-off extract them: the stage's own extraction, made without the views, read 156 ps at a
# clock net's far pin where the final stage read 212 ps at the slow corner. Note the nets over the
# aim, then time the repairs on the stage's extraction as before.
set clock_edge_limit 0.15
set clock_edge_aim [expr {0.9 * $clock_edge_limit}]
set clock_spef $build_dir/$to_stage.clock.spef
set_cut_resistances
extract_parasitics -ext_model_file $::rc_rules
write_spef $clock_spef
foreach corner {slow fast} {
  exec sed "0,/^\\*C_UNIT 1 PF/s//*C_UNIT [dict get $::rc_spread $corner] PF/" $clock_spef > $clock_spef.$corner
  read_spef -corner $corner $clock_spef.$corner
  file delete $clock_spef.$corner
}
file delete $clock_spef
set clock_over {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set slew [clock_net_slew $net]
    if {$slew > $clock_edge_aim} {
      dict set clock_over [$net getName] $slew
      puts [format "ECO: clock net %s at %.3f ns on wires extracted with the views" [$net getName] $slew]
    }
  }
}

# The last round also notes the setup slack of the paths from the input ports on these wires
proc port_end_slacks {} {
  set slacks {}
  foreach path_end [find_timing_paths -from [all_inputs] -path_delay max -slack_max 0.3 -group_path_count 2000 -endpoint_path_count 1] {
    dict set slacks [get_full_name [$path_end pin]] [get_property $path_end slack]
  }
  return $slacks
}
if {[info exists ::env(ECO_SCAN_HELD)]} {
  set views_slacks [port_end_slacks]
}
read_corner_spefs $from_stage

# In the last round, repair the paths from the input ports 150 ps past their setup. Their budgets
# count from the register nearest the mean clock arrival, which another extraction picks among
# hundreds within half a picosecond of the mean: sign-off's pick timed a ring input path 0.13 ns
# shorter than this session's. Where the wires extracted with the views read a path shorter still,
# the difference is added too: on the first layout with the per-reader pin limit a ring B input
# path read over 0.3 ns here, -0.225 ns with the views and -0.024 ns at sign-off.
if {[info exists ::env(ECO_SCAN_HELD)]} {
  set stage_slacks [port_end_slacks]
  set port_ends 0
  foreach pin_name [lsort -unique [concat [dict keys $stage_slacks] [dict keys $views_slacks]]] {
    set pin [get_pins $pin_name]
    set clock_pins [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock"]
    if {[llength $clock_pins] == 0} {
      continue
    }
    set extra 0.15
    if {[dict exists $views_slacks $pin_name]} {
      set extra [expr {$extra + max(0.0, [get_property $pin slack_max] - [dict get $views_slacks $pin_name])}]
    }
    set_clock_uncertainty -setup [expr {0.2 + $extra}] $clock_pins
    incr port_ends
  }
  puts "ECO: $port_ends registers that input ports reach within 0.3 ns of setup get 150 ps more, and the views' difference"
}

# Leave a layout that meets everything as it is
set misses [count_misses]
dict set misses slew [with_scan_mode_free {sta::max_slew_violation_count}]
puts "ECO: on the routed layout $misses"
if {[dict get $misses setup] >= 0 && [dict get $misses hold] >= 0 && [dict get $misses slew] == 0 &&
    [dict get $misses capacitance] == 0 && [dict get $misses fanout] == 0 && [dict size $clock_over] == 0} {
  puts "ECO: nothing to mend"
  write_stage $to_stage
  exit
}

# Note each cell's master and place and each net's pins, to find what the repair touches
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set net_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set net_pins [$net getName] [net_pins $net]
  }
}

# Every change from here on is routed incrementally
remove_fillers
global_route -start_incremental

# In the last round, a register that an input port reaches with under 400 ps of setup to spare
# (250 ps with the 150 ps more that these registers carry above) takes its clock through one more
# buffer, about 100 ps at slow, where its clock comes at most 100 ps after the mean arrival (so
# that it stays within sign-off's 300 ps bound of the mean on port paths), the paths it launches
# keep 300 ps and its own hold and removal checks keep 150 ps. A clock gate is left as it is, since
# its delay would move every register behind it. The margin is wide because the port budgets'
# reference register differs between sessions: one of the ring B lookup compare's registers, 20 ps
# short on the final layout read with the slow corner alone, as sign-off reads, was over 100 ps
# past setup here. They sit behind wires that no round shortened, and on the first layout with the
# per-reader pin limit 66 ps after the mean.
if {[info exists ::env(ECO_SCAN_HELD)]} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock"] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "ECO: mean clock arrival at %d registers %.3f ns" [llength $arrivals] $mean]
  set by_net {}
  foreach path_end [find_timing_paths -from [all_inputs] -path_delay max -slack_max 0.25 -group_path_count 2000 -endpoint_path_count 1] {
    set cell [get_cells -of_objects [$path_end pin]]
    set clock_pin [get_pins -of_objects $cell -filter "is_clock"]
    if {[llength $clock_pin] != 1 || [string match *lgcp* [get_property $cell ref_name]]} {
      continue
    }
    set arrival [get_property $clock_pin arrival_max_rise]
    set launch 1e9
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      set launch [expr {min($launch, [get_property $out slack_max])}]
    }
    set hold 1e9
    foreach in [get_pins -of_objects $cell -filter "direction == input && !is_clock"] {
      set hold [expr {min($hold, [get_property $in slack_min])}]
    }
    set name [get_full_name [$path_end pin]]
    if {$arrival > $mean + 0.1 || $launch < 0.3 || $hold < 0.15} {
      puts [format "ECO: %s %.3f ns short of 0.25, not moved (clock %.3f, launch %.3f, hold %.3f)" $name [expr {0.25 - [get_property $path_end slack]}] $arrival $launch $hold]
      continue
    }
    puts [format "ECO: %s %.3f ns short of 0.25, clock delayed (clock %.3f, launch %.3f, hold %.3f)" $name [expr {0.25 - [get_property $path_end slack]}] $arrival $launch $hold]
    dict lappend by_net [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
  }
  dict for {net pins} $by_net {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
      set cut [string last / [get_full_name $pin]]
      lassign [iterm_xy [[$block findInst [string range [get_full_name $pin] 0 [expr {$cut - 1}]]] findITerm [string range [get_full_name $pin] [expr {$cut + 1}] end]]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins -location [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]] -buffer_name port_skew -net_name port_skew
    [$block findNet [get_full_name [get_nets -of_objects [lindex $pins 0]]]] setSigType CLOCK
  }
  puts "ECO: [dict size $by_net] clock nets with registers delayed"
}

# Repair limits, setup and hold on the extracted wires. Setup aims 100 ps past zero, since the
# rerouted nets are timed by estimate until the next extraction.
set eco_setup_margin 0.1
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin

# Mend the slews of long wires that hold buffers now drive
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Then the nets behind scan_mode, to 10% inside their limits only: with scan_mode free and the
# margin of the rest, the repair changed 136 nets (189 buffers) on the release 1.1 layout.
with_scan_mode_free {
  repair_design -slew_margin 10 -cap_margin 10
}

# Upsize the drivers of clock nets whose edges come within 10% of the clock-path limit. The tree
# was sized on estimated wires, and repair leaves it alone. The next round times what this changes.
# Done ahead of the repairs in a trial, the first round's routing still held 54 violations after
# three calls.
set upsized_nets {}
for {set round 0} {$round < 3} {incr round} {
  set upsized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ([clock_net_slew $net] <= $clock_edge_aim &&
        !($round == 0 && [dict exists $clock_over [$net getName]]))} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(sg13g2_(?:buf|inv)_)(\d+)$} [[[$driver getInst] getMaster] getName] -> family size] || $size >= 16} {
      continue
    }
    set cell [get_cells [[$driver getInst] getName]]
    set kept [[$driver getInst] isDoNotTouch]
    if {$kept} {
      unset_dont_touch $cell
    }
    replace_cell $cell $family[expr {2 * $size}]
    if {$kept} {
      set_dont_touch $cell
    }
    dict set upsized_nets [$net getName] 1
    incr upsized
  }
  puts "ECO: round $round upsized $upsized clock drivers"
  if {$upsized == 0} {
    break
  }
}

# A leaf net still over the aim behind the strongest driver may have registers far from it (one
# 208 um from its leaf saw 292 ps at slow, 233 ps at typical): drive the registers more than 80 um
# away from a buffer half way to them, which halves each wire. Only registers count: a tree net
# over the aim, split so, grew a chain of four buffers in four rounds, 0.7 ns before its leaf,
# and one split once, whose wire the router had led 1,228 um round a congested edge for pins
# 250 um apart, read 248 ps at the new buffer against 212 ps before.
set split_reach 80.0
set split 0
foreach net [$block getNets] {
  set name [$net getName]
  set noted [expr {[dict exists $clock_over $name] && ![dict exists $upsized_nets $name]}]
  if {[$net getSigType] ne "CLOCK" || ([clock_net_slew $net] <= $clock_edge_aim && !$noted)} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    puts "ECO: clock net $name has no driver to split from"
    continue
  }
  lassign [iterm_xy $driver] dx dy
  set far {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [iterm_xy $iterm] x y
    if {abs($x - $dx) + abs($y - $dy) > $split_reach && [get_property [get_cells [[$iterm getInst] getName]] is_sequential]} {
      lappend far [iterm_pin $iterm]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  set slew [expr {$noted ? [dict get $clock_over $name] : [clock_net_slew $net]}]
  if {[llength $far] == 0} {
    puts "ECO: clock net $name at [format %.3f $slew] ns has no register beyond $split_reach um"
    continue
  }
  set x [expr {($dx + $sum_x / [llength $far]) / 2}]
  set y [expr {($dy + $sum_y / [llength $far]) / 2}]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $far -location [list $x $y] -buffer_name clock_split -net_name clock_split
  [$block findNet [get_full_name [get_nets -of_objects [lindex $far 0]]]] setSigType CLOCK
  puts [format "ECO: clock net %s at %.3f ns: %d registers beyond %.0f um behind a buffer at %.1f %.1f" $name $slew [llength $far] $split_reach $x $y]
  incr split
}
puts "ECO: $split clock nets split"

# Legalize the new and resized cells only, around the cells that stayed
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Take the wires off every net whose pins changed or moved, so that it is routed anew
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name] || [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    dict set touched $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins [net_pins $net]
  set changed [expr {![dict exists $net_pins [$net getName]] || [dict get $net_pins [$net getName]] ne $pins}]
  foreach pin $pins {
    if {[dict exists $touched [lindex $pin 0]]} {
      set changed 1
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO: [dict size $touched] cells new, resized or moved, $rerouted nets routed anew"

# Route the changes, clock nets first where the router can be told, protect their gates, and fill again
# The clock nets are collected only now, so that those that the edits above add go first too.
set detailed_route_args {}
if {[info exists ::env(ROUTE_HOOK)]} {
  source $::env(ROUTE_HOOK)
}
global_route -end_incremental -congestion_report_file $reports/${to_stage}_congestion.rpt
repair_antennas sg13g2_antennanp -ratio_margin 10
# A call that leaves violations goes on from its wires in the next
proc drc_count {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}
for {set call 1} {$call <= 8} {incr call} {
  detailed_route -output_drc $reports/${to_stage}_drc.rpt -verbose 1 {*}$detailed_route_args
  set violations [drc_count $reports/${to_stage}_drc.rpt]
  puts "ECO: routing call $call leaves $violations violations"
  if {$violations == 0} {
    break
  }
}
check_antennas
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

write_stage $to_stage
