# Clock tree

source flow/settings.tcl
source flow/backend.tcl
read_stage_corners 3_place
read_flow_constraints
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# Aim the tree's edges at 150 ps at the slow corner, the sign-off limit at clock pins at typical
set clock_slew 0.15
set_max_transition $clock_slew -clock_path [all_clocks]

# Build the trees of clk, axil_clk and tap_tck. The cell library allows a fanout of 8, on clock
# nets too, so no cluster of sinks is larger. The SRAM clock pins are sinks of the same tree as
# the registers and are balanced with them.
set tree_args [list -sink_clustering_size 8]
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

# Time with the tree: propagated clocks, and port budgets from the mean arrival
read_tree_constraints
estimate_parasitics -placement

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

# Report how far each SRAM's clock leads the flops that capture its read data, since the
# read path has only about 0.25 ns to spare and a lagging SRAM clock takes from it
set leads {}
foreach sram [get_cells -filter "is_memory || is_macro"] {
  set clock_pins [get_pins -of_objects $sram -filter "direction == input && is_clock"]
  set captures {}
  foreach dout [get_pins -of_objects $sram -filter "direction == output"] {
    lappend captures {*}[capture_clock_pins $dout]
  }
  if {[llength $clock_pins] == 0 || [llength $captures] == 0} {
    continue
  }
  set sram_arrival [tcl::mathfunc::max {*}[lmap pin $clock_pins { get_property $pin arrival_max_rise }]]
  set capture_arrivals [lmap pin $captures { get_property $pin arrival_max_rise }]
  set capture_arrival [expr {[tcl::mathop::+ {*}$capture_arrivals] / [llength $capture_arrivals]}]
  lappend leads [expr {$capture_arrival - $sram_arrival}]
  puts [format "Clock tree: %-48s clock %.3f ns, its %d capture flops %.3f ns" [get_full_name $sram] $sram_arrival [llength $captures] $capture_arrival]
}
if {[llength $leads]} {
  puts [format "Clock tree: SRAM clocks lead their capture flops by %.3f to %.3f ns" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}

# Repair setup at the slow corner
repair_timing -setup -setup_margin 0.0

# Repair hold at both corners, with the SRAMs' wider margin
set_sram_hold_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

write_stage 4_cts
report_stage 4_cts
