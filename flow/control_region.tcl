# Control column region for global placement

# The control units are held in the control column through global placement, and the cells of
# every other unit are kept out of it. Left free, the MBIST controller moved into the table column
# and a quarter of the tables' flops into the control column, two regions from their reset stages.
# The gates between registers carry no unit name, so each takes the control column if most of the
# cells that it shares small nets with are control cells.
source flow/regions.tcl
set core [$block getCoreArea]
set control_box [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
  [lindex $region_bounds 1] [ord::dbu_to_microns [$core yMax]]]
set control_units {u_regs.* u_tap.* u_mbist.* u_ctrl.*}

# Seed the labels from the names of the registers
set label [dict create]
set unlabelled {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {![string match *.* $name]} {
    lappend unlabelled $inst
    continue
  }
  set control 0
  foreach pattern $control_units {
    if {[string match $pattern $name]} {
      set control 1
    }
  }
  dict set label $inst $control
}

# Give each gate the side that most of its neighbours on small nets have, a ring at a time
for {set round 0} {$round < 40 && [llength $unlabelled] > 0} {incr round} {
  set decided {}
  set left {}
  foreach inst $unlabelled {
    set votes {0 0 1 0}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [dict exists $label $neighbour]} {
          dict incr votes [dict get $label $neighbour]
        }
      }
    }
    if {[dict get $votes 0] + [dict get $votes 1] == 0} {
      lappend left $inst
    } else {
      lappend decided $inst [expr {[dict get $votes 1] > [dict get $votes 0]}]
    }
  }
  if {[llength $decided] == 0} {
    break
  }
  foreach {inst control} $decided {
    dict set label $inst $control
  }
  set unlabelled $left
}

# One region for the control cells
lassign $control_box x0 y0 x1 y1
set control_region [odb::dbRegion_create $block region_control]
odb::dbBox_create $control_region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
set control_group [odb::dbGroup_create $control_region group_control]
set members 0
dict for {inst control} $label {
  if {$control} {
    $control_group addInst $inst
    incr members
  }
}
puts "Control region: $members cells held in x [format %.1f $x0] to [format %.1f $x1] um, [llength $unlabelled] cells unlabelled and free"

# Let repair and legalization move every cell again once global placement has spread them
proc release_control_region {} {
  foreach inst [$::control_group getInsts] {
    $::control_group removeInst $inst
  }
  odb::dbGroup_destroy $::control_group
  odb::dbRegion_destroy $::control_region
}
