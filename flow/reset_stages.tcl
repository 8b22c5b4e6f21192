# Reset stage placement

# Each region's core reset stage is held in the middle of its region, on the strip's axis, through
# global placement, so that its release only reaches the flops of that region. Left free, the
# placer strings a stage's flops out along the chain between the regions.
source flow/regions.tcl
set site [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set core_y0 [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set axis_row [expr {$core_y0 + $row_height * round(($die_height / 2 - $core_y0) / $row_height)}]
set reset_flops {}
foreach {stage region} {u_reset_west west u_reset_table table u_reset_east east u_ctrl.u_reset_control control} {
  set flops [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[string match "$stage.chain*" [$inst getName]] ? $inst : [continue]}
  }]]
  if {[llength $flops] == 0} {
    error "Reset stages: no flops of $stage"
  }

  # Stack the stage's flops in one column, one row each, from the axis up
  set x [expr {$site_width * round([region_middle $region] / $site_width)}]
  set y $axis_row
  foreach flop $flops {
    $flop setOrient [expr {round(($y - $core_y0) / $row_height) % 2 ? "MX" : "R0"}]
    $flop setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $flop setPlacementStatus FIRM
    set y [expr {$y + $row_height}]
  }
  lappend reset_flops {*}$flops
  puts [format "Reset stages: %-24s %d flops at x %.1f um in the %s region" $stage [llength $flops] $x $region]
}
