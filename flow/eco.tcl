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

# In the last round, repair the paths from the input ports 150 ps past their setup. Their budgets
# count from the register nearest the mean clock arrival, which another extraction picks among
# hundreds within half a picosecond of the mean: sign-off's pick timed a ring input path 0.13 ns
# shorter than this session's.
if {[info exists ::env(ECO_SCAN_HELD)]} {
  set port_ends {}
  foreach path_end [find_timing_paths -from [all_inputs] -path_delay max -slack_max 0.3 -group_path_count 2000 -endpoint_path_count 1] {
    set pin [$path_end pin]
    set cell [get_cells -of_objects $pin]
    set clock_pins [get_pins -of_objects $cell -filter "is_clock"]
    if {[llength $clock_pins] > 0} {
      lappend port_ends {*}$clock_pins
    }
  }
  if {[llength $port_ends] > 0} {
    set_clock_uncertainty -setup 0.35 $port_ends
  }
  puts "ECO: [llength $port_ends] registers that input ports reach within 0.3 ns of setup get 150 ps more"
}

# Leave a layout that meets everything as it is
set misses [count_misses]
puts "ECO: on the routed layout $misses"
if {[dict get $misses setup] >= 0 && [dict get $misses hold] >= 0 && [dict get $misses slew] == 0 &&
    [dict get $misses capacitance] == 0 && [dict get $misses fanout] == 0} {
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

# Repair limits, setup and hold on the extracted wires. Setup aims 100 ps past zero, since the
# rerouted nets are timed by estimate until the next extraction.
set eco_setup_margin 0.1
remove_fillers
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin

# Mend the slews of long wires that hold buffers now drive
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Upsize the drivers of clock nets whose edges come within 10% of the clock-path limit. The tree
# was sized on estimated wires, and repair leaves it alone.
set clock_edge_aim [expr {0.9 * 0.15}]
proc clock_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}
for {set round 0} {$round < 3} {incr round} {
  set upsized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [clock_net_slew $net] <= $clock_edge_aim} {
      continue
    }
    set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
    if {$driver eq "" || ![regexp {^(sg13g2_(?:buf|inv)_)(\d+)$} [[$driver getMaster] getName] -> family size] || $size >= 16} {
      puts "ECO: clock net [$net getName] at [format %.3f [clock_net_slew $net]] ns has no stronger driver"
      continue
    }
    set cell [get_cells [$driver getName]]
    set kept [$driver isDoNotTouch]
    if {$kept} {
      unset_dont_touch $cell
    }
    replace_cell $cell $family[expr {2 * $size}]
    if {$kept} {
      set_dont_touch $cell
    }
    incr upsized
  }
  puts "ECO: round $round upsized $upsized clock drivers"
  if {$upsized == 0} {
    break
  }
}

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

# Route the changes, protect their gates, and fill again
global_route -end_incremental -congestion_report_file $reports/${to_stage}_congestion.rpt
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_route -output_drc $reports/${to_stage}_drc.rpt -verbose 1
check_antennas
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

write_stage $to_stage
