# Power grid

source flow/settings.tcl
read_stage 2_2_scan_swap
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_height [ord::dbu_to_microns [$core dy]]

# Join the cells' and SRAMs' supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Size Metal5 for static drop at 1.25 times the peak. The peak is the power over the workload's
# line-rate window, 264.8 mW on the layout of commit d557ba4, against 222.7 mW over the whole run.
# Supply enters at five taps, so Metal5 carries a fifth of the current of each rail, half each
# way, spread evenly over W/10 either side of a tap. A drop of 1.25% of the supply is left to
# Metal5 out of the 2% limit; the rest is for vias, rails and TopMetal1.
set peak_power 0.2648
set load_margin 1.25
set supply 1.2
set metal5_sheet 0.103
set metal5_drop [expr {0.0125 * $supply}]
set side_current [expr {$load_margin * $peak_power / $supply / 5 / 2}]
set metal5_per_rail [expr {$side_current * $metal5_sheet * ($die_width / 10) / (2 * $metal5_drop)}]

# Size Metal5 for the rails' current density too. The Metal1 rails run beside the straps and share
# the current along the strip with them in proportion to width over sheet resistance. Straps with
# three times the conductance of a net's rails leave the rails a quarter of it, which keeps the
# rails near the taps under their limit.
set row_height 3.78
set rail_width 0.44
set metal1_sheet 0.135
set rails_per_net [expr {round($core_height / $row_height) / 2.0}]
set metal5_for_rails [expr {3 * $rails_per_net * $rail_width / $metal1_sheet * $metal5_sheet}]

# Centre each Metal5 strap on a rail of its own net, VSS on even row edges and VDD on odd ones,
# so that the stacks from the rails to TopMetal1 pass no strap of the other net. Straps every six
# rows spread the current over twice as many rails as every twelve.
set metal5_pitch [expr {6 * $row_height}]
set metal5_count [expr {floor($core_height / $metal5_pitch)}]
set metal5_width [expr {0.1 * ceil(10 * max($metal5_per_rail, $metal5_for_rails) / $metal5_count)}]
set metal5_spacing [expr {3 * $row_height - $metal5_width}]
puts "Power grid: Metal5 [format %.1f $metal5_per_rail] um per rail for drop, [format %.1f $metal5_for_rails] um for the rails, $metal5_count straps of [format %.1f $metal5_width] um at [format %.2f $metal5_pitch] um"

# Round a place or pitch in x to twice the manufacturing grid, so that its half stays on the grid
set x_grid [expr {2 * [ord::dbu_to_microns [$tech getManufacturingGrid]]}]
proc on_grid {x} {
  expr {$::x_grid * round($x / $::x_grid)}
}

# TopMetal1 pairs every W/50, placed between the taps
set topmetal_width 2.2
set topmetal_spacing 2.0
set topmetal_pitch [on_grid [expr {$die_width / 50}]]

# Tap straps under the chip's TopMetal2 straps at W/10, 3W/10, 5W/10, 7W/10 and 9W/10, VDD west of VSS.
# The centre tap sits over the table column, where few rows run, so its straps are the widest.
set tap_spacing 4.0
set taps {}
foreach share {0.1 0.3 0.5 0.7 0.9} {
  lappend taps [on_grid [expr {$share * $die_width}]] [expr {$share == 0.5 ? 20.0 : 10.0}]
}
puts "Power grid: taps at x = [join [lmap {tap_x tap_width} $taps { format %.2f $tap_x }] {, }] um, TopMetal1 pitch [format %.2f $topmetal_pitch] um"

# Draw the TopMetal1 straps and taps of one grid
proc add_topmetal {grid} {
  add_pdn_stripe -grid $grid -layer TopMetal1 -width $::topmetal_width -spacing $::topmetal_spacing \
    -pitch $::topmetal_pitch -starts_with POWER \
    -offset [expr {$::topmetal_pitch / 2 - $::topmetal_width - $::topmetal_spacing / 2 - $::core_x}]
  foreach {tap_x tap_width} $::taps {
    add_pdn_stripe -grid $grid -layer TopMetal1 -width $tap_width -spacing $::tap_spacing \
      -pitch $::die_width -number_of_straps 1 -starts_with POWER \
      -offset [expr {$tap_x - $tap_width - $::tap_spacing / 2 - $::core_x}]
  }
}

# Rails on Metal1, tied up to TopMetal1. Metal5 runs parallel to the rails and has a grid of its own,
# since the rails' channel repair stops on a parallel strap layer (PDN-0179).
define_pdn_grid -name rails -voltage_domains CORE -starts_with GROUND
add_pdn_stripe -grid rails -layer Metal1 -width $rail_width -followpins
add_topmetal rails

# Give each rail's stack five cuts a level under the taps too, as under every other strap. A rail
# needs no more for its own cells, and the current along the strip then stays in Metal5. With
# stacks as wide as a tap, the rails beside each tap took that current instead, since the drop
# analysis joins every cell's pin shapes through the instance, so a row of cells conducts like a
# far wider rail.
add_pdn_connect -grid rails -layers {Metal1 TopMetal1} -max_columns 5

# Metal5 east-west under TopMetal1 north-south. The offset places a strap's centre line, not its
# lower edge.
define_pdn_grid -name straps -voltage_domains CORE -starts_with GROUND
add_pdn_stripe -grid straps -layer Metal5 -width $metal5_width -spacing $metal5_spacing \
  -pitch $metal5_pitch -offset [expr {2 * $row_height}] -starts_with GROUND
add_topmetal straps
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# SRAM grids: the core's Metal5 straps cross their Metal4 supply pins
define_pdn_grid -name sram -macro -cells [list $buffer_sram $table_sram] -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen -dont_add_pins

# Check that every Metal5 strap is centred on a rail of its own net
set metal5 [$tech findLayer Metal5]
set row_dbu [ord::microns_to_dbu $row_height]
set metal5_width_dbu [ord::microns_to_dbu $metal5_width]
foreach net_name {VSS VDD} parity {0 1} {
  set straps 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $metal5 || [$wire getWireShapeType] ne "STRIPE"} {
        continue
      }
      set rows [expr {double([$wire yMin] + [$wire yMax] - 2 * [$core yMin]) / (2 * $row_dbu)}]
      if {[$wire getDY] != $metal5_width_dbu || $rows != round($rows) || round($rows) % 2 != $parity} {
        error "Power grid: $net_name Metal5 strap at y = [ord::dbu_to_microns [$wire yMin]] to [ord::dbu_to_microns [$wire yMax]] um, x = [ord::dbu_to_microns [$wire xMin]] to [ord::dbu_to_microns [$wire xMax]] um, is not centred on a $net_name rail"
      }
      incr straps
    }
  }
  puts "Power grid: $straps $net_name straps on Metal5, each centred on a $net_name rail"
}

# Cut array of a TopVia1 via: lower left and upper right corners, and the number of cuts
proc cut_array {wire} {
  set params [[$wire getBlockVia] getViaParams]
  set rows [$params getNumCutRows]
  set columns [$params getNumCutCols]
  set width [expr {$columns * [$params getXCutSize] + ($columns - 1) * [$params getXCutSpacing]}]
  set height [expr {$rows * [$params getYCutSize] + ($rows - 1) * [$params getYCutSpacing]}]
  lassign [$wire getViaXY] x y
  set x [expr {$x + [$params getXOrigin] - $width / 2}]
  set y [expr {$y + [$params getYOrigin] - $height / 2}]
  list $x $y [expr {$x + $width}] [expr {$y + $height}] [expr {$rows * $columns}]
}

# Drop each rail stack's TopVia1 array that comes closer than the kit's cut spacing (TV1.b) to a
# strap's array of the same net on the same TopMetal1 strap. The strap's array already joins that
# crossing to TopMetal1, and the rail keeps its stack up to the strap on Metal5. Arrays of two
# nets that meet stop the grid.
set cut_spacing [ord::microns_to_dbu 0.42]
set columns {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] && [[[$wire getBlockVia] getBottomLayer] getName] eq "Metal5"} {
        set area [expr {[$wire getDX] * [$wire getDY]}]
        dict lappend columns [lindex [$wire getViaXY] 0] [list {*}[cut_array $wire] $area $net_name $wire]
      }
    }
  }
}
set dropped 0
set clashes 0
set arrays 0
dict for {x column} $columns {
  set column [lsort -integer -index 1 $column]
  set gone {}
  for {set first 0} {$first < [llength $column]} {incr first} {
    incr arrays
    for {set second [expr {$first + 1}]} {$second < [llength $column]} {incr second} {
      lassign [lindex $column $first] x1 y1 x2 y2 cuts area net wire
      lassign [lindex $column $second] u1 v1 u2 v2 other_cuts other_area other_net other_wire
      if {$v1 >= $y2 + $cut_spacing} {
        break
      }
      if {[dict exists $gone $first] || [dict exists $gone $second]} {
        continue
      }
      set gap_x [expr {max(0, $u1 - $x2, $x1 - $u2)}]
      set gap_y [expr {max(0, $v1 - $y2, $y1 - $v2)}]
      if {hypot($gap_x, $gap_y) >= $cut_spacing} {
        continue
      }
      if {$net ne $other_net} {
        incr clashes
        puts "Power grid: TopVia1 of $net and $other_net meet at x = [ord::dbu_to_microns $x], y = [ord::dbu_to_microns $y1] um"
        continue
      }
      set smaller [expr {$cuts < $other_cuts || ($cuts == $other_cuts && $area <= $other_area) ? $first : $second}]
      dict set gone $smaller 1
      odb::dbSBox_destroy [lindex $column $smaller 7]
      incr dropped
    }
  }
}
puts "Power grid: $dropped TopVia1 arrays dropped beside a larger one of their net, [expr {$arrays - $dropped}] left"
if {$clashes} {
  error "Power grid: $clashes TopVia1 arrays of two nets closer than [ord::dbu_to_microns $cut_spacing] um"
}

# Supply pins only under the taps, as TopMetal1 shapes over the whole height of the strap
set topmetal [$tech findLayer TopMetal1]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne $topmetal} {
        continue
      }
      foreach {tap_x tap_width} $taps {
        set center [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
        set width [ord::dbu_to_microns [expr {[$wire xMax] - [$wire xMin]}]]
        if {abs($width - $tap_width) < 0.01 && abs($center - $tap_x) < $tap_width + $tap_spacing} {
          set pin [odb::dbBPin_create $bterm]
          odb::dbBox_create $pin $topmetal [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
          $pin setPlacementStatus FIRM
        }
      }
    }
  }
  puts "Power grid: $net_name has [llength [$bterm getBPins]] pins"
  if {[llength [$bterm getBPins]] != 5} {
    error "Power grid: $net_name has [llength [$bterm getBPins]] tap pins, not 5"
  }
}

write_stage 2_3_pdn
