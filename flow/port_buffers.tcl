# Port buffer placement

# Each port's buffer is placed just inside the core beside its pin and held there through global
# placement. Left free, the placer pulls a transmit port's buffers towards their registers, and
# the buffers then drive the long wire to the pin from a few rows, where their supply current
# crowds the Metal1 rails. Held at the pin, the long wire is repeated inside the core instead.
set block [ord::get_db_block]
set core [$block getCoreArea]
# Site and row sizes come from the rows that the floorplan made
set site [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set row_count [expr {round(($core_y1 - $core_y0) / $row_height)}]
set port_buffers {}
set unplaced {}

# Collect each port buffer with its pin
set wanted {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$bterm getBPins]] == 0} {
    continue
  }
  set buffers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} {
      lappend buffers $inst
    }
  }
  if {[llength $buffers] != 1} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set pin_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  lappend wanted [list [lindex $buffers 0] $pin_x $pin_y]
}

# Fill the rows nearest each edge from the pin outwards, west to east on the north and south
# edges and inwards on the east and west edges
set ::port_sites [dict create]
proc take_site {row x width} {
  set spans [expr {[dict exists $::port_sites $row] ? [dict get $::port_sites $row] : {}}]
  foreach span $spans {
    lassign $span from to
    if {$x < $to && $x + $width > $from} {
      return 0
    }
  }
  dict lappend ::port_sites $row [list $x [expr {$x + $width}]]
  return 1
}
foreach item [lsort -real -index 1 $wanted] {
  lassign $item inst pin_x pin_y
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set gaps [list [expr {$pin_y - $core_y0}] [expr {$core_y1 - $pin_y}] [expr {$pin_x - $core_x0}] [expr {$core_x1 - $pin_x}]]
  set side [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
  set placed 0
  for {set step 0} {$step < 40 && !$placed} {incr step} {
    if {$side <= 1} {
      set row [expr {$side == 0 ? $step % 4 : $row_count - 1 - $step % 4}]
      set x [expr {$core_x0 + $site_width * round(($pin_x - $width / 2 - $core_x0) / $site_width) + $site_width * 8 * ($step / 4)}]
    } else {
      set base [expr {int(floor(($pin_y - $core_y0) / $row_height))}]
      set row [expr {$base + [lindex {0 1 -1 2 -2} [expr {$step % 5}]]}]
      set row [expr {min(max($row, 0), $row_count - 1)}]
      set inset [expr {$site_width * 10 * ($step / 5)}]
      set x [expr {$side == 2 ? $core_x0 + $inset : $core_x1 - $width - $inset}]
    }
    set x [expr {min(max($x, $core_x0), $core_x1 - $width)}]
    set placed [take_site $row $x $width]
  }
  if {!$placed} {
    lappend unplaced [$inst getName]
    continue
  }
  set y [expr {$core_y0 + $row * $row_height}]
  $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  lappend port_buffers $inst
}
puts "Port buffers: [llength $port_buffers] of [llength $wanted] held beside their pins"
# A buffer left free would be pulled away from its pin again: stop rather than go on without it
if {[llength $unplaced] > 0} {
  error "no free site beside the pin for [llength $unplaced] port buffers: [lrange $unplaced 0 9]"
}
