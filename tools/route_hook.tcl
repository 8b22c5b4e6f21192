# Clock nets first in routing

# laypnr routes the nets that set_net_routing bounds in length, and those that detailed_route
# names with -first_nets, ahead of the rest, and they give way last. Without this the detailed
# router led a tree net 2,201 um round a buffer SRAM, for pins 272 um apart, where signal wires
# had filled the 60 um channel that its global route took.

# Bound each clock net to twice its pins' box plus 200 um, far above its tree, so that only a
# detour breaks it
proc clock_nets_bounded {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [llength [$net getITerms]] < 2} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set box [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set_net_routing -max_length [expr {2.0 * $box + 200.0}] [get_nets [$net getName]]
    lappend names [$net getName]
  }
  puts "Routing: [llength $names] clock nets bounded in length and routed first"
  return $names
}

# Options that detailed_route takes for these nets
set ::detailed_route_args [list -first_nets [clock_nets_bounded]]
