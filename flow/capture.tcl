# Read capture placement

# Each SRAM's read leaves about 0.25 ns for wire, so every DOUT bit's capture flop is placed in the
# first rows outside the halo, as near its pin as the rows allow, and held there through global
# placement. The flops of one SRAM fill its rows from west to east in the order of their pins.
set block [ord::get_db_block]
set site_width 0.48
set row_height 3.78
set core_y [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set capture_rows 3
set capture_flops {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set facing_down [expr {[$macro getOrient] eq "R0"}]

  # Pair each DOUT pin with the flop that it drives
  set pairs {}
  foreach iterm [$macro getITerms] {
    if {![string match *DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [[$load getInst] getMaster] ne [$macro getMaster]} {
        lappend pairs [list [ord::dbu_to_microns [lindex [$iterm getAvgXY] 1]] [$load getInst]]
      }
    }
  }

  # Rows just outside the halo on the pin side
  if {$facing_down} {
    set first [expr {$core_y + $row_height * floor(([ord::dbu_to_microns [$box yMin]] - $macro_halo - $core_y) / $row_height - 1e-6) - $row_height}]
    set step [expr {-$row_height}]
  } else {
    set first [expr {$core_y + $row_height * ceil(([ord::dbu_to_microns [$box yMax]] + $macro_halo - $core_y) / $row_height + 1e-6)}]
    set step $row_height
  }
  set free [lrepeat $capture_rows 0.0]

  # Put each flop on the row whose next free site lies nearest its pin
  foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair pin flop
    set width [ord::dbu_to_microns [[$flop getMaster] getWidth]]
    set want [expr {$site_width * round(($pin - $width / 2) / $site_width)}]
    set best {}
    for {set row 0} {$row < $capture_rows} {incr row} {
      set x [expr {max($want, [lindex $free $row])}]
      if {$best eq {} || $x - $want < [lindex $best 1] - $want - 0.01} {
        set best [list $row $x]
      }
    }
    lassign $best row x
    set y [expr {$first + $row * $step}]
    $flop setOrient [expr {round(($y - $core_y) / $row_height) % 2 ? "MX" : "R0"}]
    $flop setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $flop setPlacementStatus FIRM
    lset free $row [expr {$x + $width}]
    lappend capture_flops $flop
  }
}
puts "Capture: [llength $capture_flops] read capture flops placed beside their pins"
