# Scan flop swap

source flow/settings.tcl
read_stage 2_1_floorplan
set db [ord::get_db]
set block [ord::get_db_block]

# Replace every plain flop by its scan twin under the same name, and put its scan enable on the port.
# The twin has two more pins, so the cell is made anew rather than swapped.
# This runs before the power grid, since scan replacement has crashed on IHP once the grid is built.
set scan_enable [$block findNet $scan_enable_port]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}

# Report what stays without scan
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![string match sg13g2_sdf* [$master getName]] && [$master getName] ne "sg13g2_slgcp_1"} {
    lappend plain [$inst getName]
  }
}
puts "Scan swap: $swapped flops swapped, [llength $plain] sequential cells without scan"
if {[llength $plain]} {
  puts "Scan swap: without scan: [lrange $plain 0 9]"
}

write_stage 2_2_scan_swap
