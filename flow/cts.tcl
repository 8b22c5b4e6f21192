# Clock tree

source flow/settings.tcl
source flow/backend.tcl
read_stage_corners 3_place
read_flow_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Aim the tree's edges at 110 ps at the slow corner. The limit is 150 ps at every corner, and
# routing slowed the inner edges of the SRAM leaves and the gates' subtrees by up to 50 ps.
set clock_slew 0.11
set_max_transition $clock_slew -clock_path [all_clocks]

# Find the clock pins of the flops that a pin drives, through buffers and inverters
proc capture_clock_pins {pin} {
  set found {}
  foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set clock [get_pins -of_objects $cell -filter "is_clock"]
    if {[llength $clock]} {
      lappend found {*}$clock
    } elseif {[get_property [get_lib_cells -of_objects $cell] is_buffer] || [get_property [get_lib_cells -of_objects $cell] is_inverter]} {
      lappend found {*}[capture_clock_pins [get_pins -of_objects $cell -filter "direction == output"]]
    }
  }
  return $found
}

# Place of a pin in microns
proc pin_location {pin} {
  set term [sta::sta_to_db_pin $pin]
  lassign [$term getAvgXY] found x y
  if {!$found} {
    set box [[$term getInst] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Mean place of a list of pins
proc centroid {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [pin_location $pin] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

# Find the regions along the strip
source flow/regions.tcl
puts [format "Clock tree: region bounds %s um" [lmap bound $region_bounds { format %.1f $bound }]]

set clock_net [get_nets -of_objects [get_ports clk]]
set clock_net_name [get_full_name $clock_net]
set leaf_cell sg13g2_buf_8
set tap_cell sg13g2_buf_16
set hand_cells {}

# Put each SRAM's clock pins and its capture flops on one leaf, so that the read data leaves
# and arrives on the same edge; the leaf's driver stands between them
set leaf 0
foreach sram [get_cells -filter "is_memory || is_macro"] {
  set pins [get_pins -of_objects $sram -filter "direction == input && is_clock"]
  foreach dout [get_pins -of_objects $sram -filter "direction == output"] {
    lappend pins {*}[capture_clock_pins $dout]
  }
  set pins [lmap pin [lsort -unique $pins] {
    expr {[get_full_name [get_nets -of_objects $pin]] eq $clock_net_name ? $pin : [continue]}
  }]
  set inst [insert_buffer -buffer_cell $leaf_cell -load_pins $pins -location [centroid $pins] \
    -buffer_name clk_leaf_$leaf -net_name clk_leaf_$leaf]
  lappend hand_cells $inst
  puts [format "Clock tree: leaf %d drives %s and %d capture flops" $leaf [get_full_name $sram] [expr {[llength $pins] - 2}]]
  incr leaf
}

# Drive each region's sinks from a tap on the strip's axis, in the middle of the region
set sinks_by_region [dict create]
foreach pin [get_pins -of_objects $clock_net -filter "direction == input"] {
  dict lappend sinks_by_region [region_of [lindex [pin_location $pin] 0]] $pin
}

# The table ways stand one above another across the strip's height, each 784 um wide. The routes
# take Metal3 to Metal5, and none of these runs upright over a way, so a tree net with pins below
# and above a way runs round one of its ends: hundreds of microns more than its pins' box, where
# the rows at the column's side are too full for a buffer on the route, and the edge at the far
# pins goes over the 150 ps clock-path limit at the slow corner. So the rows between the ways, and
# those below the lowest and above the highest, each get a tap of their own at the column's side
# nearer their sinks, and the table region's rows beside the column a tap on each side: no net of
# these trees has pins on both sides of a way.
set column_left [expr {$table_left - $macro_halo}]
set column_right [expr {$table_right + $macro_halo}]
set ways {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $table_sram} {
    set box [$inst getBBox]
    lappend ways [list [expr {[ord::dbu_to_microns [$box yMin]] - $macro_halo}] [expr {[ord::dbu_to_microns [$box yMax]] + $macro_halo}]]
  }
}
set ways [lsort -real -index 0 $ways]
set bands {}
set floor 0.0
foreach way $ways {
  lassign $way low high
  if {$low > $floor} {
    lappend bands [list $floor $low]
  }
  set floor [expr {max($floor, $high)}]
}
if {$floor < $die_height} {
  lappend bands [list $floor $die_height]
}

# Band of rows nearest a height
proc nearest_band {y} {
  set best -1
  set best_distance 0.0
  for {set index 0} {$index < [llength $::bands]} {incr index} {
    lassign [lindex $::bands $index] low high
    set distance [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0.0)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  return $best
}

# Sort the table region's sinks into the side rows and the bands of the column
set tap_pins [dict create]
set tap_places [dict create]
set side_pins [dict create west {} east {}]
foreach pin [dict get $sinks_by_region table] {
  lassign [pin_location $pin] x y
  if {$x < $column_left} {
    dict lappend side_pins west $pin
  } elseif {$x > $column_right} {
    dict lappend side_pins east $pin
  } else {
    dict lappend tap_pins table_band[nearest_band $y] $pin
  }
}
dict for {tap pins} $tap_pins {
  lassign [lindex $bands [string range $tap 10 end]] low high
  set x [lindex [centroid $pins] 0]
  set x [expr {$x < ($column_left + $column_right) / 2 ? $column_left - 2.0 : $column_right + 2.0}]
  dict set tap_places $tap [list $x [expr {($low + $high) / 2}]]
}
set table_left_bound [lindex $region_bounds 2]
set table_right_bound [lindex $region_bounds 3]
dict set tap_pins table_west [dict get $side_pins west]
dict set tap_places table_west [list [expr {($table_left_bound + $column_left) / 2}] [expr {$die_height / 2}]]
dict set tap_pins table_east [dict get $side_pins east]
dict set tap_places table_east [list [expr {($column_right + $table_right_bound) / 2}] [expr {$die_height / 2}]]

# The other regions keep one tap on the axis
foreach region $region_names {
  if {$region ne "table"} {
    dict set tap_pins $region [dict get $sinks_by_region $region]
    dict set tap_places $region [list [region_middle $region] [expr {$die_height / 2}]]
  }
}
foreach tap [lsort [dict keys $tap_pins]] {
  set pins [dict get $tap_pins $tap]
  if {[llength $pins] == 0} {
    continue
  }
  lassign [dict get $tap_places $tap] x y
  set inst [insert_buffer -buffer_cell $tap_cell -load_pins $pins -location [list $x $y] \
    -buffer_name clk_tap_$tap -net_name clk_$tap]
  lappend hand_cells $inst
  puts [format "Clock tree: tap %-12s at %.1f %.1f um, %d sinks" $tap $x $y [llength $pins]]
}
set_dont_touch $hand_cells
detailed_placement

# Build the trunk from the port to the taps, then the trees behind each tap and leaf. The cell
# library allows a fanout of 8, on clock nets too. The trunk's root level gets the wider rule,
# since its wires run millimetres. No tree wire runs over 350 um unbuffered: runs of 700 to 900 um
# along the axis, behind full-size drivers, reached 0.2 ns edges at the slow corner once their
# vias were extracted. The skew bound comes with the tool's own options.
set tree_args [list -sink_clustering_size 8 -apply_ndr root_only -distance_between_buffers 350]
if {[info exists ::env(CTS_TOOL_ARGS)]} {
  lappend tree_args {*}$::env(CTS_TOOL_ARGS)
}
clock_tree_synthesis {*}$tree_args

# Give a clock that got no tree one buffer at its port, since sign-off wants every clock built
foreach clock [all_clocks] {
  set port [get_ports [get_property [get_property $clock sources] full_name]]
  set net [get_nets -of_objects $port]
  if {[llength [get_pins -of_objects $net -filter "direction == input"]] > 1} {
    insert_buffer -net [get_full_name $net] -buffer_cell sg13g2_buf_8 \
      -buffer_name [get_name $clock]_root -net_name [get_name $clock]_root
    puts "Clock tree: [get_name $clock] drove its sinks unbuffered, one buffer added"
  }
}

# Time with the tree
read_tree_constraints
estimate_parasitics -placement

# Mean arrival of a clock at its registers
proc mean_insertion {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Delay axil_clk at its port to the core clock's mean arrival. Every axil_clk edge is a clk edge,
# so an early axil_clk tree would only put hold delay cells on every path between the two.
set core_insertion [mean_insertion clk]
set port_box [[$block findBTerm axil_clk] getBBox]
set port_location [list [ord::dbu_to_microns [$port_box xCenter]] [ord::dbu_to_microns [$port_box yCenter]]]
set delay_cells {}
while {[mean_insertion axil_clk] < $core_insertion - 0.06 && [llength $delay_cells] < 40} {
  set index [llength $delay_cells]
  lappend delay_cells [insert_buffer -net [get_full_name [get_nets -of_objects [get_ports axil_clk]]] \
    -buffer_cell sg13g2_buf_4 -location $port_location -buffer_name axil_clk_delay_$index -net_name axil_clk_delay_$index]
  estimate_parasitics -placement
}
if {[llength $delay_cells]} {
  set_dont_touch $delay_cells
  detailed_placement
  estimate_parasitics -placement
}
puts [format "Clock tree: axil_clk delayed by %d buffers, mean arrival %.3f ns against clk %.3f ns" [llength $delay_cells] [mean_insertion axil_clk] $core_insertion]

# Report insertion and skew per clock and per region. Arrivals are taken modulo half a period, so
# that the TAP's falling-edge registers count from their own edge.
foreach clock [all_clocks] {
  set half_period [expr {[get_property $clock period] / 2}]
  set by_region [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      dict lappend by_region [region_of [lindex [pin_location $pin] 0]] [expr {fmod($arrival, $half_period)}]
    }
  }
  dict for {region arrivals} $by_region {
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts [format "Clock tree: %-9s %-8s %6d pins, insertion %.3f to %.3f ns, skew %.3f ns" \
      [get_name $clock] $region [llength $arrivals] $low $high [expr {$high - $low}]]
  }
}

# Report how far each SRAM's clock is from the flops that capture its read data, since the read
# path has only about 0.25 ns to spare
set offsets {}
foreach sram [get_cells -filter "is_memory || is_macro"] {
  set captures {}
  foreach dout [get_pins -of_objects $sram -filter "direction == output"] {
    lappend captures {*}[capture_clock_pins $dout]
  }
  set sram_arrival [tcl::mathfunc::max {*}[lmap pin [get_pins -of_objects $sram -filter "direction == input && is_clock"] { get_property $pin arrival_max_rise }]]
  set capture_arrivals [lmap pin $captures { get_property $pin arrival_max_rise }]
  set capture_arrival [expr {[tcl::mathop::+ {*}$capture_arrivals] / [llength $capture_arrivals]}]
  lappend offsets [expr {$capture_arrival - $sram_arrival}]
}
puts [format "Clock tree: capture flops clocked %.3f to %.3f ns after their SRAM" [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]

# Repair setup at the slow corner
repair_timing -setup -setup_margin 0.0

# Repair hold at both corners, with the SRAMs' wider margin
set_sram_hold_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

write_stage 4_cts
report_stage 4_cts
