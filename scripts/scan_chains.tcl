# Scan chain trace and netlist

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
set layout_def $::env(LAYOUT_DEF)
read_def $layout_def
set block [ord::get_db_block]
set chain_count 16
set chain_clocks [concat [lrepeat $scan_chains_core clk] axil_clk tap_tck]

# Name the input and output of a buffer, delay cell or inverter, and whether it inverts
proc pass_through {master} {
  if {[regexp {^sg13g2_(buf_\d+|dlygate4sd\d_1)$} $master]} {
    return {A X 0}
  }
  if {[regexp {^sg13g2_inv_\d+$} $master]} {
    return {A Y 1}
  }
  return {}
}

# Find the scan inputs and scan outputs that a net reaches through buffers and inverters
proc scan_loads {net inverted} {
  set found {}
  set queue [list [list $net $inverted]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    foreach bterm [$net getBTerms] {
      set name [string map {\\ {}} [$bterm getName]]
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* $name]} {
        lappend found [list port $name $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set through [pass_through [[$inst getMaster] getName]]
      if {[llength $through]} {
        lassign $through input output flip
        set next [[$inst findITerm $output] getNet]
        if {$next ne "NULL"} {
          lappend queue [list $next [expr {$inverted ^ $flip}]]
        }
      } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst $inverted]
      }
    }
  }
  return $found
}

# Find what a scan flop's outputs reach, Q_N counted as inverted
proc flop_loads {flop} {
  set found {}
  foreach {pin flip} {Q 0 Q_N 1} {
    set iterm [$flop findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend found {*}[scan_loads [$iterm getNet] $flip]
    }
  }
  return $found
}

# Follow a flop's clock back through buffers, inverters and clock gates to its port.
# Returns the port and whether the flop takes its falling edge, or an empty list.
proc clock_of {flop} {
  set iterm [$flop findITerm CLK]
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    if {[llength [$net getBTerms]]} {
      return [list [string map {\\ {}} [[lindex [$net getBTerms] 0] getName]] $inverted]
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
    set through [pass_through $master]
    if {[llength $through]} {
      set inverted [expr {$inverted ^ [lindex $through 2]}]
      set iterm [$inst findITerm [lindex $through 0]]
    } elseif {[string match sg13g2_*gcp_* $master]} {
      set iterm [$inst findITerm CLK]
    } else {
      return {}
    }
  }
  return {}
}

# Follow one chain from its scan input to a scan output.
# Returns the flops in shift order, the inversion from scan_in to scan_out and a fault, empty if none.
proc trace_chain {chain} {
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  if {$net eq "NULL"} {
    return [list {} 0 "scan_in\[$chain\] is not connected"]
  }
  set flops {}
  set members {}
  set inverted 0
  set loads [scan_loads $net 0]
  while {1} {
    if {[llength $loads] != 1} {
      set names [lmap load $loads { expr {[lindex $load 0] eq "port" ? [lindex $load 1] : [[lindex $load 1] getName]} }]
      set what [expr {[llength $loads] ? "forks to [llength $loads] scan inputs ([lrange $names 0 3])" : "reaches no scan input"}]
      return [list $flops $inverted "$what after [llength $flops] flops"]
    }
    lassign [lindex $loads 0] kind target flip
    set inverted [expr {$inverted ^ $flip}]
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        return [list $flops $inverted "ends on $target after [llength $flops] flops"]
      }
      if {[llength $flops] == 0} {
        return [list $flops $inverted "holds no flop"]
      }
      return [list $flops $inverted {}]
    }
    if {[dict exists $members [$target getName]]} {
      return [list $flops $inverted "loops back to [$target getName] after [llength $flops] flops"]
    }
    dict set members [$target getName] 1
    lappend flops $target
    set loads [flop_loads $target]
  }
}

# Trace every chain and check that every scan flop lies on exactly one
proc trace_all {} {
  set chains {}
  set owner {}
  set faults 0
  for {set chain 0} {$chain < $::chain_count} {incr chain} {
    lassign [trace_chain $chain] flops inverted fault
    set clock [lindex $::chain_clocks $chain]

    # Count the shift cycles in half periods: a rising-edge flop takes its bit at the next rising
    # edge, a falling-edge flop at the next falling edge, so a falling-edge flop behind a
    # rising-edge one adds no cycle
    set time -1
    set falling 0
    foreach flop $flops {
      if {[dict exists $owner [$flop getName]]} {
        set fault "shares [$flop getName] with chain [dict get $owner [$flop getName]]"
      }
      dict set owner [$flop getName] $chain
      lassign [clock_of $flop] port edge
      if {$port ne $clock && $fault eq {}} {
        set fault "holds [$flop getName], clocked by '$port', not $clock"
      }
      incr falling $edge
      set time [expr {$time + (($time % 2 == 0) == $edge ? 1 : 2)}]
    }
    set cycles [expr {($time + 2) / 2}]
    lappend chains [list $flops $inverted $fault $falling $cycles]
  }
  set off_chain {}
  foreach inst [$::block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $owner [$inst getName]]} {
      lappend off_chain [$inst getName]
    }
  }
  list $chains $off_chain
}

lassign [trace_all] chains off_chain

# Break the chains on request, to show that the check fails: swap the scan inputs of two flops
# on different chains, or tie one flop's scan enable low
set fault_kind [expr {[info exists ::env(SCAN_FAULT)] ? $::env(SCAN_FAULT) : ""}]
if {$fault_kind ne ""} {
  set victim [lindex [lindex $chains 0 0] 10]
  if {$fault_kind eq "swap"} {
    set other [lindex [lindex $chains 1 0] 10]
    set victim_net [[$victim findITerm SCD] getNet]
    set other_net [[$other findITerm SCD] getNet]
    [$victim findITerm SCD] disconnect
    [$other findITerm SCD] disconnect
    [$victim findITerm SCD] connect $other_net
    [$other findITerm SCD] connect $victim_net
    puts "Scan fault: swapped the scan inputs of [$victim getName] (chain 0) and [$other getName] (chain 1)"
  } elseif {$fault_kind eq "enable"} {
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_fault_tie]
    set low [odb::dbNet_create $block scan_fault_low]
    [$tie findITerm L_LO] connect $low
    [$victim findITerm SCE] disconnect
    [$victim findITerm SCE] connect $low
    puts "Scan fault: tied the scan enable of [$victim getName] (chain 0) low"
  } else {
    puts "Scan fault: unknown kind '$fault_kind', expected swap or enable"
    exit 1
  }
  lassign [trace_all] chains off_chain
}

# Write the chain table and the netlist
set table [open $::env(CHAINS_OUT) w]
puts $table "chain\tclock\tflops\tfalling\tcycles\tinverted\tfault"
set faults 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [lindex $chains $chain] flops inverted fault falling cycles
  set clock [lindex $chain_clocks $chain]
  puts $table [join [list $chain $clock [llength $flops] $falling $cycles $inverted [expr {$fault eq {} ? "none" : $fault}]] \t]
  if {$fault eq {}} {
    puts [format "Scan trace: chain %2d on %-8s %5d flops, %d on the falling edge, %5d shift cycles%s" \
      $chain $clock [llength $flops] $falling $cycles [expr {$inverted ? ", inverted" : ""}]]
  } else {
    puts [format "Scan trace: chain %2d on %-8s FAULT: %s" $chain $clock $fault]
    incr faults
  }
}
close $table
if {[llength $off_chain]} {
  puts "Scan trace: FAULT: [llength $off_chain] scan flops on no chain, first [lrange $off_chain 0 2]"
  incr faults
}
write_verilog $::env(NETLIST_OUT)
puts "Scan trace: wrote $::env(NETLIST_OUT) and $::env(CHAINS_OUT) from $layout_def"

if {$faults} {
  puts "Scan trace: $faults faults"
  exit 1
}
puts "Scan trace: every scan flop on one chain"
