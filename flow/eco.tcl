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
set upsized_cells {}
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
    dict set upsized_cells [[$driver getInst] getName] [$net getName]
    incr upsized
  }
  puts "ECO: round $round upsized $upsized clock drivers"
  if {$upsized == 0} {
    break
  }
}

# Legalize the new and resized cells only, around the cells that stayed
proc legalize_changes {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::cells $name] && [lindex [dict get $::cells $name] 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Legalize the upsized drivers at once, and take back an upsize that moved its driver more than
# 50 um. In the full channels between buffer SRAMs the legalizer found room for a larger driver up
# to 305 um away, which made its net 1,175 um long instead of 695 um and its far edge 0.209 ns
# instead of 0.140 ns. The net is then split below.
set upsize_reach 50.0
if {[dict size $upsized_cells]} {
  legalize_changes
  dict for {name net_name} $upsized_cells {
    if {![dict exists $cells $name]} {
      continue
    }
    set inst [$block findInst $name]
    lassign [dict get $cells $name] master location orient
    lassign $location x0 y0
    lassign [$inst getLocation] x y
    set moved [ord::dbu_to_microns [expr {abs($x - $x0) + abs($y - $y0)}]]
    if {$moved <= $upsize_reach} {
      continue
    }
    set cell [get_cells $name]
    set kept [$inst isDoNotTouch]
    if {$kept} {
      unset_dont_touch $cell
    }
    replace_cell $cell $master
    if {$kept} {
      set_dont_touch $cell
    }
    $inst setOrient $orient
    $inst setLocation $x0 $y0
    dict unset upsized_nets $net_name
    puts [format "ECO: upsize of %s taken back, the legalizer moved it %.0f um" $name $moved]
  }
}

# Lay a clock net's route out as a graph in database units. Its points are the ends of the wire
# segments' centre lines and the vias. A segment joins the points that lie on it in order, and
# points within 1 um of each other are joined too, since a via and the ends and patches that
# meet at it need not share a point.
proc route_graph {net} {
  set near [ord::microns_to_dbu 1.0]
  set segments {}
  set points {}
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  odb::dbWireShapeItr_begin $shapes [$net getWire]
  while {[odb::dbWireShapeItr_next $shapes $shape]} {
    set x0 [odb::dbShape_xMin $shape]
    set y0 [odb::dbShape_yMin $shape]
    set x1 [odb::dbShape_xMax $shape]
    set y1 [odb::dbShape_yMax $shape]
    if {[odb::dbShape_isVia $shape]} {
      dict set points "[expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]" 1
      continue
    }
    if {$x1 - $x0 >= $y1 - $y0} {
      set half [expr {($y1 - $y0) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      set segment [list [expr {$x0 + $half}] $y [expr {max($x0 + $half, $x1 - $half)}] $y]
    } else {
      set half [expr {($x1 - $x0) / 2}]
      set x [expr {($x0 + $x1) / 2}]
      set segment [list $x [expr {$y0 + $half}] $x [expr {max($y0 + $half, $y1 - $half)}]]
    }
    lappend segments $segment
    dict set points "[lindex $segment 0] [lindex $segment 1]" 1
    dict set points "[lindex $segment 2] [lindex $segment 3]" 1
  }
  set points [dict keys $points]
  set edges {}
  foreach segment $segments {
    lassign $segment x0 y0 x1 y1
    set on {}
    foreach point $points {
      lassign $point x y
      if {$x >= $x0 - $near && $x <= $x1 + $near && $y >= $y0 - $near && $y <= $y1 + $near} {
        lappend on [list [expr {$x - $x0 + $y - $y0}] $point]
      }
    }
    set on [lsort -integer -index 0 $on]
    for {set index 1} {$index < [llength $on]} {incr index} {
      lassign [lindex $on [expr {$index - 1}]] from_along from
      lassign [lindex $on $index] to_along to
      dict lappend edges $from [list $to [expr {$to_along - $from_along}]]
      dict lappend edges $to [list $from [expr {$to_along - $from_along}]]
    }
  }
  foreach from $points {
    lassign $from x0 y0
    foreach to $points {
      lassign $to x1 y1
      set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$distance > 0 && $distance <= $near} {
        dict lappend edges $from [list $to $distance]
      }
    }
  }
  list $points $edges
}

# Join a pin to the nearest point of the route
proc join_pin {graph key iterm} {
  lassign $graph points edges
  lassign [$iterm getAvgXY] found x y
  set nearest {}
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$nearest eq {} || $distance < [lindex $nearest 1]} {
      set nearest [list $point $distance]
    }
  }
  lassign $nearest point distance
  dict lappend edges $key [list $point $distance]
  dict lappend edges $point [list $key $distance]
  dict set ::pin_places $key [list $x $y]
  list $points $edges
}

# Distance along the route from one node to every other, and the node before each on the way
proc route_distances {edges source} {
  set distances [dict create $source 0]
  set previous {}
  set open [list $source]
  while {[llength $open]} {
    set nearest [lindex $open 0]
    foreach node $open {
      if {[dict get $distances $node] < [dict get $distances $nearest]} {
        set nearest $node
      }
    }
    set open [lsearch -all -inline -not -exact $open $nearest]
    if {![dict exists $edges $nearest]} {
      continue
    }
    foreach edge [dict get $edges $nearest] {
      lassign $edge next length
      set distance [expr {[dict get $distances $nearest] + $length}]
      if {![dict exists $distances $next] || $distance < [dict get $distances $next]} {
        if {![dict exists $distances $next]} {
          lappend open $next
        }
        dict set distances $next $distance
        dict set previous $next $nearest
      }
    }
  }
  list $distances $previous
}

# Place of a node: a route point, or a pin's access point
proc node_place {node} {
  expr {[dict exists $::pin_places $node] ? [dict get $::pin_places $node] : $node}
}

# Keep new buffers inside the core and out of the macros' halos
set core_box [$block getCoreArea]
set halo_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [ord::microns_to_dbu [expr {$macro_halo + 2.0}]]
    lappend halo_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# Free row area in bins of 20 um, so that a new buffer goes where the legalizer can keep it
set bin_size [ord::microns_to_dbu 20.0]
set free_area {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y_bin [expr {([$box yMin] + [$box yMax]) / 2 / $bin_size}]
  for {set x_bin [expr {[$box xMin] / $bin_size}]} {$x_bin * $bin_size < [$box xMax]} {incr x_bin} {
    set overlap [expr {min([$box xMax], ($x_bin + 1) * $bin_size) - max([$box xMin], $x_bin * $bin_size)}]
    dict incr free_area "$x_bin $y_bin" [expr {$overlap * [$box dy]}]
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set key "[expr {[$box xCenter] / $bin_size}] [expr {[$box yCenter] / $bin_size}]"
  if {![[$inst getMaster] isBlock] && [dict exists $free_area $key]} {
    dict incr free_area $key [expr {-[$box dx] * [$box dy]}]
  }
}
set split_master [[ord::get_db] findMaster sg13g2_buf_8]
set split_area [expr {[$split_master getWidth] * [$split_master getHeight]}]
proc bin_of {x y} {
  return "[expr {int($x) / $::bin_size}] [expr {int($y) / $::bin_size}]"
}

# Whether a split buffer can stand at a place: inside the core, outside every macro's halo, and with
# room for three such buffers within a reach of bins round its own. Without the room, one buffer
# aimed into the full channel between two buffer SRAMs was legalized 177 um away.
proc placeable {x y reach} {
  lassign [bin_of $x $y] x_bin y_bin
  set free 0
  for {set x_step -$reach} {$x_step <= $reach} {incr x_step} {
    for {set y_step -$reach} {$y_step <= $reach} {incr y_step} {
      set bin "[expr {$x_bin + $x_step}] [expr {$y_bin + $y_step}]"
      if {[dict exists $::free_area $bin]} {
        incr free [dict get $::free_area $bin]
      }
    }
  }
  if {$free < 3 * $::split_area} {
    return 0
  }
  set margin [ord::microns_to_dbu 5.0]
  if {$x < [$::core_box xMin] + $margin || $x > [$::core_box xMax] - $margin ||
      $y < [$::core_box yMin] + $margin || $y > [$::core_box yMax] - $margin} {
    return 0
  }
  foreach box $::halo_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

# A clock net still over the aim, with its driver as strong as it gets, has a wire too long for
# one stage, whatever it drives. Find the pin with the slowest edge, and put a buffer on the route
# to it, where a cell can stand nearest half way along it, to drive every pin beyond. Each half then
# carries about a quarter of the wire's RC. Only a pin more than 80 um along the route is split off:
# nearer, the slow edge is the driver's own. The place follows the routed wire and not a straight
# line, since the wires between the buffer SRAMs of one port run round them or through the 20 um of
# rows between their halos. One net ran 229 um in a straight line from a driver south of a LAN
# buffer to a leaf in its channel, and 660 um on the route through the gap between its SRAMs; a
# buffer half way in a straight line would stand in an SRAM, and the legalizer would put it at
# either end of the detour.
set split_reach 80.0
set split 0
set split_places {}
foreach net [$block getNets] {
  set name [$net getName]
  set noted [expr {[dict exists $clock_over $name] && ![dict exists $upsized_nets $name]}]
  if {[$net getSigType] ne "CLOCK" || ([clock_net_slew $net] <= $clock_edge_aim && !$noted)} {
    continue
  }
  set slew [expr {$noted ? [dict get $clock_over $name] : [clock_net_slew $net]}]
  set driver [net_driver $net]
  if {$driver eq "" || [$net getWire] eq "NULL"} {
    puts [format "ECO: clock net %s at %.3f ns has no driver or no wire to split" $name $slew]
    continue
  }

  # Lay out the route with its pins, and find the slowest load
  set graph [route_graph $net]
  set ::pin_places {}
  set driver_key "pin [[$driver getInst] getName]/[[$driver getMTerm] getName]"
  set graph [join_pin $graph $driver_key $driver]
  set loads {}
  set slowest {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set key "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set graph [join_pin $graph $key $iterm]
    dict set loads $key $iterm
    set pin [iterm_pin $iterm]
    set pin_slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slowest eq {} || $pin_slew > [lindex $slowest 1]} {
      set slowest [list $key $pin_slew]
    }
  }
  lassign [route_distances [lindex $graph 1] $driver_key] distances previous
  set slowest_key [lindex $slowest 0]
  if {![dict exists $distances $slowest_key]} {
    puts [format "ECO: clock net %s at %.3f ns: its route does not join %s to its driver, not split" $name $slew [lindex $slowest_key 1]]
    continue
  }
  set length [dict get $distances $slowest_key]
  if {[ord::dbu_to_microns $length] <= $split_reach} {
    puts [format "ECO: clock net %s at %.3f ns: its slowest pin %s is %.0f um along the route, not split" $name $slew [lindex $slowest_key 1] [ord::dbu_to_microns $length]]
    continue
  }

  # Walk the route from the driver to the slowest pin in 2 um steps, and keep the placeable step
  # nearest half way, between 30% and 90% of the way. Nearer the driver, the buffer would drive most
  # of the wire with less strength than the driver had. Nearer the pin, most of the wire stays on
  # the first stage, which still gains the loads' capacitance beyond, but too little. Look for room
  # within 20 um first, then within 40 and 80 um.
  set path [list $slowest_key]
  while {[lindex $path 0] ne $driver_key} {
    set path [linsert $path 0 [dict get $previous [lindex $path 0]]]
  }
  set step [ord::microns_to_dbu 2.0]
  set best {}
  foreach reach {1 2 4} {
    for {set index 1} {$index < [llength $path]} {incr index} {
      set from [lindex $path [expr {$index - 1}]]
      set to [lindex $path $index]
      lassign [node_place $from] x0 y0
      lassign [node_place $to] x1 y1
      set from_along [dict get $distances $from]
      set edge [expr {[dict get $distances $to] - $from_along}]
      for {set along $step} {$along <= $edge} {incr along $step} {
        set x [expr {$x0 + ($x1 - $x0) * $along / double($edge)}]
        set y [expr {$y0 + ($y1 - $y0) * $along / double($edge)}]
        set fraction [expr {($from_along + $along) / double($length)}]
        set off_half [expr {abs($fraction - 0.5)}]
        if {$fraction >= 0.3 && $fraction <= 0.9 && ($best eq {} || $off_half < [lindex $best 0]) && [placeable $x $y $reach]} {
          set best [list $off_half $x $y $to [expr {$from_along + $along}]]
        }
      }
    }
    if {$best ne {}} {
      break
    }
  }
  if {$best eq {}} {
    puts [format "ECO: clock net %s at %.3f ns: no place with room between 30%% and 90%% of its route to %s, not split" $name $slew [lindex $slowest_key 1]]
    continue
  }
  lassign $best off_half x y beyond along

  # Drive the loads whose way from the driver passes the buffer's place
  set far {}
  dict for {key iterm} $loads {
    for {set node $key} {$node ne $driver_key} {set node [dict get $previous $node]} {
      if {$node eq $beyond} {
        lappend far [iterm_pin $iterm]
        break
      }
    }
  }
  dict incr free_area [bin_of $x $y] [expr {-$split_area}]
  set x [ord::dbu_to_microns [expr {round($x)}]]
  set y [ord::dbu_to_microns [expr {round($y)}]]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $far -location [list $x $y] -buffer_name clock_split -net_name clock_split
  set far_net [$block findNet [get_full_name [get_nets -of_objects [lindex $far 0]]]]
  $far_net setSigType CLOCK
  dict set split_places [$far_net getName] [list $x $y]
  puts [format "ECO: clock net %s at %.3f ns: %d loads beyond %.0f of %.0f um on the route to %s behind a buffer at %.1f %.1f" \
    $name $slew [llength $far] [ord::dbu_to_microns $along] [ord::dbu_to_microns $length] [lindex $slowest_key 1] $x $y]
  incr split
}
puts "ECO: $split clock nets split"

legalize_changes

# Report how far the legalizer put each new clock buffer from its place on the route
dict for {net_name place} $split_places {
  set inst [[net_driver [$block findNet $net_name]] getInst]
  lassign [$inst getLocation] x y
  puts [format "ECO: %s legalized %.1f um from its place on the route" [$inst getName] \
    [expr {abs([ord::dbu_to_microns $x] - [lindex $place 0]) + abs([ord::dbu_to_microns $y] - [lindex $place 1])}]]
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
