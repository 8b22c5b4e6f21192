# Regions along the strip

# Find the macro columns: west and east buffer blocks and the table column
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set west_left $die_width
set west_right 0.0
set east_left $die_width
set table_left $die_width
set table_right 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set left [ord::dbu_to_microns [$box xMin]]
  set right [ord::dbu_to_microns [$box xMax]]
  if {$master eq $buffer_sram && $right < $die_width / 2} {
    set west_left [expr {min($west_left, $left)}]
    set west_right [expr {max($west_right, $right)}]
  } elseif {$master eq $buffer_sram} {
    set east_left [expr {min($east_left, $left)}]
  } elseif {$master eq $table_sram} {
    set table_left [expr {min($table_left, $left)}]
    set table_right [expr {max($table_right, $right)}]
  }
}

# Split the strip into regions halfway between the macro columns; each band goes with the
# macros below or above it. The control column keeps the 200 um that its units fill to about half.
set control_width 200.0
set region_names {control west table east}
set region_bounds [list 0.0 \
  $control_width \
  [expr {($west_right + $table_left) / 2}] \
  [expr {($table_right + $east_left) / 2}] \
  $die_width]

# Name the region that holds a place along the strip
proc region_of {x} {
  for {set index 1} {$index < [llength $::region_bounds]} {incr index} {
    if {$x < [lindex $::region_bounds $index]} {
      return [lindex $::region_names [expr {$index - 1}]]
    }
  }
  return [lindex $::region_names end]
}

# Give the middle of a region along the strip
proc region_middle {region} {
  set index [lsearch -exact $::region_names $region]
  expr {([lindex $::region_bounds $index] + [lindex $::region_bounds [expr {$index + 1}]]) / 2}
}
