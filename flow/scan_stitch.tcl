# Scan chain stitching by location

set block [ord::get_db_block]
set column_width 40.0

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_source {iterm} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [list [[lindex $ports 0] getName] $inverted]
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set iterm [$inst findITerm A]
    } elseif {[string match sg13g2_buf_* $master]} {
      set iterm [$inst findITerm A]
    } elseif {[string match sg13g2_*gcp_* $master]} {
      set iterm [$inst findITerm CLK]
    } else {
      return {}
    }
  }
  return {}
}

# Centre of a placed instance in microns
proc location {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops as a snake over columns, eastwards or westwards
proc snake {flops direction} {
  set keyed {}
  foreach flop $flops {
    lassign [location $flop] x y
    set column [expr {int(floor($x / $::column_width))}]
    if {$direction eq "west"} {
      set column [expr {-$column}]
    }
    set along [expr {($column % 2) ? -$y : $y}]
    lappend keyed [list $column $along $flop]
  }
  lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }
}

# Order a chain east along the upper half of its band and back west along the lower half,
# so that it starts and ends at the west edge, where the scan ports are
proc u_turn {flops} {
  set ys [lsort -real [lmap flop $flops { lindex [location $flop] 1 }]]
  set middle [lindex $ys [expr {[llength $ys] / 2}]]
  set upper {}
  set lower {}
  foreach flop $flops {
    if {[lindex [location $flop] 1] >= $middle} {
      lappend upper $flop
    } else {
      lappend lower $flop
    }
  }
  concat [snake $upper east] [snake $lower west]
}

# First stages of the two-flop and reset synchronizers
proc first_stage {inst} {
  set name [string map {\\ {}} [$inst getName]]
  expr {[string match *_sync.first_stage* $name] || [string match {*_sync.*chain\[0\]*} $name]}
}

# Sort the scan flops into clock domains, and note those on the falling edge
set domains {clk {} axil_clk {} tap_tck {}}
set falling {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [clock_source [$inst findITerm CLK]] port inverted
  if {![dict exists $domains $port]} {
    error "Scan stitch: [$inst getName] is clocked from '$port', no scan domain"
  }
  dict lappend domains $port $inst
  if {$inverted} {
    dict set falling $inst 1
  }
}

# Put a chain's falling-edge flops ahead of its rising-edge ones. A falling-edge flop behind a
# rising-edge one would take the new bit in the same cycle, and the chain would lose a bit.
proc edges_first {flops} {
  set early {}
  set late {}
  foreach flop $flops {
    if {[dict exists $::falling $flop]} {
      lappend early $flop
    } else {
      lappend late $flop
    }
  }
  concat [u_turn $early] [u_turn $late]
}

# Cut the core domain into equal bands from south to north
set core_flops [lmap item [lsort -real -index 0 [lmap flop [dict get $domains clk] { list [lindex [location $flop] 1] $flop }]] { lindex $item 1 }]
set chains {}
set total [llength $core_flops]
for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
  set first [expr {$chain * $total / $scan_chains_core}]
  set last [expr {($chain + 1) * $total / $scan_chains_core - 1}]
  lappend chains [edges_first [lrange $core_flops $first $last]]
}

# One chain for each of the other two domains
lappend chains [edges_first [dict get $domains axil_clk]]
lappend chains [edges_first [dict get $domains tap_tck]]

# End no chain on a synchronizer's first stage, since its output would then leave the block
set ordered {}
foreach flops $chains {
  set end [expr {[llength $flops] - 1}]
  while {$end > 0 && [first_stage [lindex $flops $end]]} {
    incr end -1
  }
  if {$end < [llength $flops] - 1} {
    set flops [concat [lrange $flops 0 [expr {$end - 1}]] [lrange $flops [expr {$end + 1}] end] [list [lindex $flops $end]]]
  }
  lappend ordered $flops
}

# Return the net on an output pin, making one if it has none
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Place a port buffer at the core's west edge, level with its port; legalization moves it later
proc port_buffer {name bterm} {
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [[$::block getCoreArea] xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Return the net that a scan input drives through its port buffer. The ports were buffered
# before the chains existed, so the scan inputs have no buffer of their own yet.
proc buffered_input {index} {
  set bterm [$::block findBTerm "scan_in\[$index\]"]
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $::block "scan_in\[$index\]"]
    $bterm connect $port_net
  } elseif {[llength [$port_net getITerms]] > 0} {
    error "Scan stitch: scan_in\[$index\] already drives [llength [$port_net getITerms]] pins"
  }
  set buffer [port_buffer "scan_in_buffer_$index" $bterm]
  [$buffer findITerm A] connect $port_net
  set net [odb::dbNet_create $::block "scan_in_net_$index"]
  [$buffer findITerm X] connect $net
  return $net
}

# Free a scan output from its tie, then drive it from the chain's last flop through a port buffer
proc drive_port {index net} {
  set bterm [$::block findBTerm "scan_out\[$index\]"]
  set old [$bterm getNet]
  if {$old ne "NULL" && $old ne $net} {
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 1} {
          odb::dbInst_destroy $tie
        }
      }
    }
    $bterm disconnect
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  set buffer [port_buffer "scan_out_buffer_$index" $bterm]
  [$buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $::block "scan_out_net_$index"]
  [$buffer findITerm X] connect $port_net
  $bterm connect $port_net
}

# Stitch each chain from scan_in[k] to scan_out[k], with a buffer at each port
set index 0
foreach flops $ordered {
  set previous [buffered_input $index]
  foreach flop $flops {
    [$flop findITerm SCD] connect $previous
    set previous [output_net [$flop findITerm Q]]
  }
  drive_port $index $previous
  incr index
}

# Keep the scan ports' buffers through repair, which otherwise removes buffers placed by script
for {set index 0} {$index < [llength $ordered]} {incr index} {
  set_dont_touch [list scan_in_buffer_$index scan_out_buffer_$index]
}

# Report the chains and the balance of the core domain
set lengths [lmap flops $ordered { llength $flops }]
set core_lengths [lrange $lengths 0 [expr {$scan_chains_core - 1}]]
set spread [expr {double([tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]) / [tcl::mathfunc::min {*}$core_lengths]}]
puts "Scan stitch: [llength $ordered] chains of $lengths flops, core chains within [format %.2f [expr {100 * $spread}]]%, [dict size $falling] on the falling edge"
