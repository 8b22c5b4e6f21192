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
foreach region $region_names {
  set pins [dict get $sinks_by_region $region]
  set x [region_middle $region]
  set inst [insert_buffer -buffer_cell $tap_cell -load_pins $pins -location [list $x [expr {$die_height / 2}]] \
    -buffer_name clk_tap_$region -net_name clk_$region]
  lappend hand_cells $inst
  puts [format "Clock tree: region %-8s tap at x %.1f um, %d sinks" $region $x [llength $pins]]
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
