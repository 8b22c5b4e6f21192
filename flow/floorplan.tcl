# Floorplan

source flow/settings.tcl

# Read the netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_slow_libs
read_verilog $::env(NETLIST)
link_design $design_name
read_flow_constraints
set block [ord::get_db_block]
set db [ord::get_db]

# Sum the cell area with every flop at its scan size, and the macros with their halos
set cell_area 0.0
set macro_halo_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {[$master isBlock]} {
    set macro_halo_area [expr {$macro_halo_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo)}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}

# Derive the outline from the utilization target, four times as wide as high and never below the
# trial outline that the macros need. The target holds for the placed design, whose port buffers,
# scan enable tree and repair added 6% to the scan netlist's area on the first placement.
set site_width 0.48
set row_height 3.78
set margin_x [expr {20 * $site_width}]
set margin_y [expr {2 * $row_height}]
set needed_area [expr {$placement_growth * $cell_area / $target_utilization + $macro_halo_area}]

# Size the die by whole rows, with the width on the sites
proc outline {rows} {
  set height [expr {2 * $::margin_y + $rows * $::row_height}]
  set width [expr {$::site_width * round($::aspect_ratio * $height / $::site_width)}]
  list $width $height [expr {($width - 2 * $::margin_x) * $rows * $::row_height}]
}
if {[info exists ::env(DIE_WIDTH)] && $::env(DIE_WIDTH) ne "auto"} {
  set rows [expr {round(($::env(DIE_WIDTH) / $aspect_ratio - 2 * $margin_y) / $row_height)}]
} else {
  set rows [expr {int(ceil(($trial_die_width / $aspect_ratio - 2 * $margin_y) / $row_height))}]
  while {[lindex [outline $rows] 2] < $needed_area} {
    incr rows
  }
}
lassign [outline $rows] die_width die_height core_area
set core_height [expr {$rows * $row_height}]
puts "Floorplan: cells [format %.0f $cell_area] um2 with scan, macros and halos [format %.0f $macro_halo_area] um2"
puts "Floorplan: [format %.0f $needed_area] um2 of core needed at [expr {round(100 * $target_utilization)}]% utilization"
puts "Floorplan: die [format %.2f $die_width] x [format %.2f $die_height] um, $rows rows, core [format %.0f $core_area] um2"

# Make the die, the rows and the tracks
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$margin_y + $core_height}]]
make_tracks Metal1 -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers

# Round a place in x onto the sites and in y onto the rows
proc snap_x {x} {
  expr {$::site_width * round($x / $::site_width)}
}
proc snap_y {y {direction round}} {
  set rows [expr {($y - $::margin_y) / $::row_height}]
  switch $direction {
    up { set rows [expr {ceil($rows - 1e-6)}] }
    down { set rows [expr {floor($rows + 1e-6)}] }
    default { set rows [expr {round($rows)}] }
  }
  expr {$::margin_y + $::row_height * $rows}
}

# Place one macro by its lower left corner, on the rows
proc place_sram {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu [snap_x $x]] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

# Find the macros by master and hierarchy name; the last index in a name is the SRAM or way number
set buffers {}
set ways {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {$master eq $buffer_sram && [regexp {u_buffer_(ring_a|ring_b|lan_a|lan_b)\..*\[(\d+)\][^\[]*$} $name -> port index]} {
    dict set buffers $port $index $inst
  } elseif {$master eq $table_sram && [regexp {u_ddt_(ring|lan)\..*\[(\d+)\][^\[]*$} $name -> side index]} {
    dict set ways $side $index $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "Floorplan: macro $name belongs to no buffer or table"
  }
}
foreach port {ring_a ring_b lan_a lan_b} {
  if {![dict exists $buffers $port] || [dict size [dict get $buffers $port]] != 4} {
    error "Floorplan: buffer $port does not hold four SRAMs"
  }
}
set table_ways [dict size [dict get $ways ring]]
if {$table_ways < 2 || $table_ways > 4 || [dict size [dict get $ways lan]] != $table_ways} {
  error "Floorplan: the tables hold [dict size [dict get $ways ring]] and [dict size [dict get $ways lan]] ways"
}

# Scale the plan's regions from the trial outline; the macros keep their size, so the channels grow
set scale_x [expr {$die_width / $trial_die_width}]
set scale_y [expr {$aspect_ratio * $die_height / $trial_die_width}]

# Buffer blocks: SRAMs 0 and 1 on top (R0, pins down), 2 and 3 below (MX, pins up), around the channel.
# The ring blocks stand under the north band and the LAN blocks over the south band.
set buffer_width [ord::dbu_to_microns [[$db findMaster $buffer_sram] getWidth]]
set buffer_height [ord::dbu_to_microns [[$db findMaster $buffer_sram] getHeight]]
set row_gap 60.0
set buffer_channel 120.0
set block_width [expr {2 * $buffer_width + $row_gap}]
set block_height [expr {2 * $buffer_height + $buffer_channel}]
set west_x [expr {360.0 * $scale_x}]
set east_x [expr {$die_width - $west_x - $block_width}]
set band_height [expr {210.0 * $scale_y}]
set ring_y [expr {$die_height - $band_height - $block_height}]
set lan_y $band_height
foreach {port x y} [list ring_a $west_x $ring_y ring_b $east_x $ring_y lan_a $west_x $lan_y lan_b $east_x $lan_y] {
  set y [snap_y $y]
  set upper_y [snap_y [expr {$y + $buffer_height + $buffer_channel}] up]
  set right_x [expr {$x + $buffer_width + $row_gap}]
  place_sram [dict get $buffers $port 0] $x $upper_y R0
  place_sram [dict get $buffers $port 1] $right_x $upper_y R0
  place_sram [dict get $buffers $port 2] $x $y MX
  place_sram [dict get $buffers $port 3] $right_x $y MX
}

# Table column: ring ways from the north, LAN ways from the south, in pairs that face a channel.
# With three ways the middle pair is ring way 2 over LAN way 2; four ways take two columns side by side.
set way_width [ord::dbu_to_microns [[$db findMaster $table_sram] getWidth]]
set way_height [ord::dbu_to_microns [[$db findMaster $table_sram] getHeight]]
set order {}
for {set way 0} {$way < $table_ways} {incr way} {
  lappend order [dict get $ways ring $way]
}
for {set way [expr {$table_ways - 1}]} {$way >= 0} {incr way -1} {
  lappend order [dict get $ways lan $way]
}
set pairs [expr {[llength $order] / 2}]
set columns [expr {$pairs > 3 ? 2 : 1}]
set pairs_per_column [expr {$pairs / $columns}]
set column_band [expr {98.0 * $scale_y}]
set column_bottom [expr {$column_band + $macro_halo}]
set column_top [expr {$die_height - $column_bottom}]
set pair_pitch [expr {$row_height * floor(($column_top - $column_bottom + 2 * $macro_halo) / $pairs_per_column / $row_height)}]
set table_channel [expr {$pair_pitch - 2 * $way_height - 2 * $macro_halo}]
set column_pitch [expr {$way_width + $row_gap}]
set column_x [expr {$die_width / 2 - ($columns * $column_pitch - $row_gap) / 2}]
set first_y [snap_y [expr {$column_top - $way_height}] down]
for {set pair 0} {$pair < $pairs} {incr pair} {
  set x [expr {$column_x + ($pair / $pairs_per_column) * $column_pitch}]
  set upper_y [expr {$first_y - ($pair % $pairs_per_column) * $pair_pitch}]
  set lower_y [snap_y [expr {$upper_y - $way_height - $table_channel}] up]
  place_sram [lindex $order [expr {2 * $pair}]] $x $upper_y R0
  place_sram [lindex $order [expr {2 * $pair + 1}]] $x $lower_y MX
}
set table_channel [expr {$first_y - ([snap_y [expr {$first_y - $way_height - $table_channel}] up] + $way_height)}]
puts "Floorplan: buffers at x = [format %.1f $west_x] and [format %.1f $east_x] um, bands [format %.1f $band_height] um"
puts "Floorplan: buffer channel [format %.1f $buffer_channel] um, table channel [format %.1f $table_channel] um, $table_ways ways"

# Keep rows out of the halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Order each stream port as its MAC does: receive group, then transmit group, bit 0 first
proc stream_pins {port} {
  set pins {}
  foreach direction {rx tx} {
    for {set bit 0} {$bit < 64} {incr bit} { lappend pins ${port}_${direction}_tdata\[$bit\] }
    for {set bit 0} {$bit < 8} {incr bit} { lappend pins ${port}_${direction}_tkeep\[$bit\] }
    foreach signal {tlast tuser tvalid tready} { lappend pins ${port}_${direction}_$signal }
  }
  return $pins
}

# Expand bus names to bits, in the order given
proc bus_pins {names} {
  set pins {}
  foreach {name width} $names {
    if {$width == 1} {
      lappend pins $name
    } else {
      for {set bit 0} {$bit < $width} {incr bit} { lappend pins $name\[$bit\] }
    }
  }
  return $pins
}

# Spread pins evenly along one edge, on the layer's tracks
set placed_pins {}
proc spread_pins {pins edge from to layer} {
  set count [llength $pins]
  set step [expr {($to - $from) / max(1, $count - 1)}]
  set index 0
  foreach pin $pins {
    set along [expr {$from + $index * $step}]
    switch $edge {
      north { set location [list [snap_x $along] $::die_height] }
      south { set location [list [snap_x $along] 0] }
      west { set location [list 0 [expr {0.42 * round($along / 0.42)}]] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    lappend ::placed_pins $pin
    incr index
  }
}

# North: ring A over its buffer in the west, ring B in the east
spread_pins [stream_pins ring_a] north $west_x [expr {$west_x + $block_width}] Metal2
spread_pins [stream_pins ring_b] north $east_x [expr {$east_x + $block_width}] Metal2

# South: LAN A west, LAN B east, and the core clock and reset at the centre
spread_pins [stream_pins lan_a] south $west_x [expr {$west_x + $block_width}] Metal2
spread_pins [stream_pins lan_b] south $east_x [expr {$east_x + $block_width}] Metal2
spread_pins {clk rst_n} south [expr {$die_width / 2 - 10}] [expr {$die_width / 2 + 10}] Metal2

# West: AXI4-Lite, TAP and scan, from north to south
set west_pins [bus_pins {
  axil_clk 1 axil_rst_n 1
  axil_awaddr 12 axil_awvalid 1 axil_awready 1
  axil_wdata 32 axil_wstrb 4 axil_wvalid 1 axil_wready 1
  axil_bresp 2 axil_bvalid 1 axil_bready 1
  axil_araddr 12 axil_arvalid 1 axil_arready 1
  axil_rdata 32 axil_rresp 2 axil_rvalid 1 axil_rready 1
  tap_tck 1 tap_tms 1 tap_tdi 1 tap_tdo 1 tap_tdo_en 1 tap_trst_n 1
  scan_en 1 scan_mode 1 scan_in 16 scan_out 16
}]
spread_pins $west_pins west [expr {$die_height - 60}] 60 Metal3

# Check that every port has a pin
foreach bterm [$block getBTerms] {
  set name [string map {\\ {}} [$bterm getName]]
  if {[lsearch -exact $placed_pins $name] < 0 && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
    error "Floorplan: port $name has no place on the edges"
  }
}

write_stage 2_1_floorplan
