# Floorplan and scan check

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
set def_file $::env(PLACED_DEF)
read_def $def_file
set block [ord::get_db_block]
set failures 0

# Print one result and count the failures
proc verdict {name ok detail} {
  puts [format "%-14s %s  %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc microns {value} {
  ord::dbu_to_microns $value
}

puts "Checking $def_file"
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# Outline: four times as wide as high, to one row of rounding, in the settings and the layout
set required_aspect 4.0
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set height_error [expr {$die_height - $die_width / $required_aspect}]
verdict outline [expr {$aspect_ratio == $required_aspect && abs($height_error) <= $row_height}] \
  [format "die %.2f x %.2f um, %.0f um2, %.3f:1 against %g:1 (settings %g:1), height %+.2f um off width / %g" \
    $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}] \
    $required_aspect $aspect_ratio $height_error $required_aspect]

# Utilization: cells over the core less the macros and their halos
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set kept_out 0.0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {max([microns [$box xMin]] - $macro_halo, [microns [$core xMin]])}]
  set y0 [expr {max([microns [$box yMin]] - $macro_halo, [microns [$core yMin]])}]
  set x1 [expr {min([microns [$box xMax]] + $macro_halo, [microns [$core xMax]])}]
  set y1 [expr {min([microns [$box yMax]] + $macro_halo, [microns [$core yMax]])}]
  set kept_out [expr {$kept_out + ($x1 - $x0) * ($y1 - $y0)}]
}
set free_area [expr {[microns [$core dx]] * [microns [$core dy]] - $kept_out}]
set utilization [expr {100.0 * $cell_area / $free_area}]
set required_utilization 62.0
set utilization_detail [format "%.1f%% of %.0f um2 left by %d macros and halos, target %.0f%% +-2 (settings %.0f%%)" \
  $utilization $free_area [llength $macros] $required_utilization [expr {100 * $target_utilization}]]
set settings_ok [expr {abs(100 * $target_utilization - $required_utilization) < 0.01}]
set in_band [expr {$settings_ok && abs($utilization - $required_utilization) <= 2.0}]

# Take a listed utilization miss from the list of misses: its figure is the most that may stand,
# and a list that names one while the layout is within the band fails, so that the list stays true
set listed_utilization ""
set stream [open scripts/floorplan_misses.tsv]
foreach line [split [read $stream] "\n"] {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "utilization"} {
    set listed_utilization [lindex $fields 1]
  }
}
close $stream
if {$listed_utilization eq ""} {
  verdict utilization $in_band $utilization_detail
} elseif {$in_band} {
  verdict utilization 0 "$utilization_detail, but a miss of up to $listed_utilization% is listed"
} elseif {$settings_ok && $utilization <= $listed_utilization} {
  puts [format "%-14s %s  %s" utilization MISS "$utilization_detail, a listed miss of up to $listed_utilization%"]
} else {
  verdict utilization 0 "$utilization_detail, over the listed miss of $listed_utilization%"
}

# Halos: no cell and no row within the halo of a macro, and no two halos overlapping a macro
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set halo [ord::microns_to_dbu [expr {$macro_halo - 0.01}]]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach other $macros {
    if {$other ne $macro} {
      set ob [$other getBBox]
      if {[$ob xMin] < $x1 && [$ob xMax] > $x0 && [$ob yMin] < $y1 && [$ob yMax] > $y0} {
        lappend intruders "[$other getName] in the halo of [$macro getName]"
      }
    }
  }
  foreach row [$block getRows] {
    set rb [$row getBBox]
    if {[$rb xMin] < $x1 && [$rb xMax] > $x0 && [$rb yMin] < $y1 && [$rb yMax] > $y0} {
      lappend intruders "row [$row getName] in the halo of [$macro getName]"
    }
  }
}
foreach inst $cells {
  set cb [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    set halo [ord::microns_to_dbu [expr {$macro_halo - 0.01}]]
    if {[$cb xMin] < [$box xMax] + $halo && [$cb xMax] > [$box xMin] - $halo && [$cb yMin] < [$box yMax] + $halo && [$cb yMax] > [$box yMin] - $halo} {
      lappend intruders "[$inst getName] in the halo of [$macro getName]"
    }
  }
}
verdict halos [expr {[llength $intruders] == 0}] \
  [expr {[llength $intruders] ? "[llength $intruders] intrusions, first: [lindex $intruders 0]" : "$macro_halo um kept clear round [llength $macros] macros"}]

# Macro orientation: buffer SRAMs 0 and 1 R0 on top, 2 and 3 MX below; ring blocks north, port A west
set wrong {}
set buffer_boxes {}
set ways {}
foreach macro $macros {
  set name [string map {\\ {}} [$macro getName]]
  set box [$macro getBBox]
  if {[regexp {u_buffer_(ring_a|ring_b|lan_a|lan_b)\..*\[(\d+)\][^\[]*$} $name -> port index]} {
    set expected [expr {$index < 2 ? "R0" : "MX"}]
    if {[$macro getOrient] ne $expected} {
      lappend wrong "$name is [$macro getOrient], not $expected"
    }
    dict lappend buffer_boxes $port [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  } elseif {[regexp {u_ddt_(ring|lan)\..*\[(\d+)\][^\[]*$} $name -> side index]} {
    lappend ways [list [microns [$box xMin]] [microns [$box yMin]] $side $index [$macro getOrient] $name]
  } else {
    lappend wrong "$name belongs to no buffer or table"
  }
}
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
foreach port {ring_a ring_b lan_a lan_b} {
  set xs {}
  set ys {}
  foreach {x y} [dict get $buffer_boxes $port] {
    lappend xs $x
    lappend ys $y
  }
  dict set centre $port [list [mean $xs] [mean $ys]]
}
foreach {north south} {ring_a lan_a ring_b lan_b} {
  if {[lindex [dict get $centre $north] 1] <= [lindex [dict get $centre $south] 1]} {
    lappend wrong "the $north buffer is not north of the $south buffer"
  }
}
foreach {west east} {ring_a ring_b lan_a lan_b} {
  if {[lindex [dict get $centre $west] 0] >= [lindex [dict get $centre $east] 0]} {
    lappend wrong "the $west buffer is not west of the $east buffer"
  }
}

# Table ways: in each column, ring ways from the north and LAN ways from the south, pairs R0 over MX
set table_ways [expr {[llength $ways] / 2}]
set expected {}
for {set way 0} {$way < $table_ways} {incr way} {
  lappend expected "ring $way"
}
for {set way [expr {$table_ways - 1}]} {$way >= 0} {incr way -1} {
  lappend expected "lan $way"
}
set position 0
foreach column [lsort -real -unique [lmap way $ways { lindex $way 0 }]] {
  set stack [lsort -real -decreasing -index 1 [lsearch -all -inline -real -index 0 $ways $column]]
  foreach way $stack {
    lassign $way x y side index orient name
    if {"$side $index" ne [lindex $expected $position]} {
      lappend wrong "$name stands where [lindex $expected $position] belongs"
    }
    set want [expr {$position % 2 ? "MX" : "R0"}]
    if {$orient ne $want} {
      lappend wrong "$name is $orient, not $want"
    }
    incr position
  }
}
verdict macros [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? "[llength $wrong] faults, first: [lindex $wrong 0]" : "16 buffer SRAMs and $table_ways ways per table as planned"}]

# Read capture: every flop of an SRAM wrapper within 50 um of the SRAM's pin edge
set wrappers {}
foreach macro $macros {
  dict set wrappers [string range [$macro getName] 0 [string last . [$macro getName]]] $macro
}
set far {}
set captures 0
foreach inst $cells {
  set name [$inst getName]
  set prefix [string range $name 0 [string last . $name]]
  if {![dict exists $wrappers $prefix] || ![string match sg13g2_*df* [[$inst getMaster] getName]]} {
    continue
  }
  incr captures
  set macro [dict get $wrappers $prefix]
  set box [$macro getBBox]
  set cb [$inst getBBox]
  set y [expr {([$cb yMin] + [$cb yMax]) / 2}]
  set x [expr {([$cb xMin] + [$cb xMax]) / 2}]
  set edge [expr {[$macro getOrient] eq "R0" ? [$box yMin] - $y : $y - [$box yMax]}]
  set aside [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
  set distance [microns [expr {max($edge, $aside)}]]
  if {$edge < 0 || $distance > 50.0} {
    lappend far "[string map {\\ {}} $name] at [format %.0f $distance] um"
  }
}
verdict capture [expr {[llength $far] == 0 && $captures > 0}] \
  [expr {[llength $far] ? "[llength $far] flops away from their SRAM, first: [lindex $far 0]" : "$captures read capture flops within 50 um of their SRAM's pins"}]

# Pins: the side of each group and the order within it
set sides {}
foreach bterm [$block getBTerms] {
  set name [string map {\\ {}} [$bterm getName]]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set layer [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]
  set side inside
  if {$y >= $die_height - 1.0} {
    set side north
  } elseif {$y <= 1.0} {
    set side south
  } elseif {$x <= 1.0} {
    set side west
  } elseif {$x >= $die_width - 1.0} {
    set side east
  }
  dict set sides $name [list $side $x $y [$layer getName] [$bterm getSigType]]
}

# Check one group of ports on its edge and in its order
proc check_group {label names edge} {
  set faults {}
  set previous {}
  foreach name $names {
    if {![dict exists $::sides $name]} {
      lappend faults "$name has no pin"
      continue
    }
    lassign [dict get $::sides $name] side x y
    if {$side ne $edge} {
      lappend faults "$name is on the $side edge"
    }
    set along [expr {$edge eq "west" ? -$y : $x}]
    if {$previous ne {} && $along <= $previous} {
      lappend faults "$name is out of order"
    }
    set previous $along
  }
  verdict "pins $label" [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? "[llength $faults] faults, first: [lindex $faults 0]" : "[llength $names] pins on the $edge edge in order"}]
}

proc stream_pins {port} {
  set pins {}
  foreach direction {rx tx} {
    for {set bit 0} {$bit < 64} {incr bit} { lappend pins ${port}_${direction}_tdata\[$bit\] }
    for {set bit 0} {$bit < 8} {incr bit} { lappend pins ${port}_${direction}_tkeep\[$bit\] }
    foreach signal {tlast tuser tvalid tready} { lappend pins ${port}_${direction}_$signal }
  }
  return $pins
}
proc bus_pins {names} {
  set pins {}
  foreach {name width} $names {
    if {$width == 1} {
      lappend pins $name
    } else {
      for {set bit 0} {$bit < $width} {incr bit} { lappend pins $name\[$bit\] }
    }
  }
  return $pins
}
check_group north [concat [stream_pins ring_a] [stream_pins ring_b]] north
check_group south [concat [stream_pins lan_a] [stream_pins lan_b]] south
check_group west [bus_pins {
  axil_clk 1 axil_rst_n 1
  axil_awaddr 12 axil_awvalid 1 axil_awready 1
  axil_wdata 32 axil_wstrb 4 axil_wvalid 1 axil_wready 1
  axil_bresp 2 axil_bvalid 1 axil_bready 1
  axil_araddr 12 axil_arvalid 1 axil_arready 1
  axil_rdata 32 axil_rresp 2 axil_rvalid 1 axil_rready 1
  tap_tck 1 tap_tms 1 tap_tdi 1 tap_tdo 1 tap_tdo_en 1 tap_trst_n 1
  scan_en 1 scan_mode 1 scan_in 16 scan_out 16
}] west
check_group core {clk rst_n} south
set off_centre {}
foreach name {clk rst_n} {
  if {[dict exists $sides $name] && abs([lindex [dict get $sides $name] 1] - $die_width / 2) > 50} {
    lappend off_centre $name
  }
}
verdict "pins centre" [expr {[llength $off_centre] == 0}] \
  [expr {[llength $off_centre] ? "off the centre: $off_centre" : "clk and rst_n within 50 um of the centre"}]

# Routing layers: the flow's signal layers, and every signal pin on them
lassign [split $signal_layers -] lowest highest
set tech [[ord::get_db] getTech]
set low [[$tech findLayer $lowest] getRoutingLevel]
set high [[$tech findLayer $highest] getRoutingLevel]
set outside {}
dict for {name pin} $sides {
  lassign $pin side x y layer type
  if {$type eq "SIGNAL" || $type eq "CLOCK"} {
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {$level < $low || $level > $high} {
      lappend outside "$name on $layer"
    }
  }
}
verdict layers [expr {$signal_layers eq "Metal1-Metal5" && [llength $outside] == 0}] \
  [expr {[llength $outside] ? "[llength $outside] pins off the signal layers, first: [lindex $outside 0]" : "signals on $signal_layers"}]

# Follow a net through buffers, delay cells and inverters to the pins that it finally reaches
proc reached {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [string map {\\ {}} [$bterm getName]]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf_\d+|inv_\d+|dlygate\w+)$} $master]} {
        set out [$inst findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]]
        if {[$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      } else {
        lappend found [list $iterm]
      }
    }
  }
  return $found
}

# Follow a clock pin back to its port, and tell whether it arrives inverted
proc clock_port {iterm} {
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
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    }
    set iterm [$inst findITerm [expr {[string match *gcp* $master] ? "CLK" : "A"}]]
    if {$iterm eq "NULL"} {
      return {}
    }
  }
  return {}
}

# Scan chains: trace each from scan_in[k] to scan_out[k]
set chain_faults {}
set lengths {}
set seen {}
set domains {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set rising 0
  set clocks {}
  set last {}
  while {1} {
    set scan_loads {}
    set port_loads {}
    foreach load [reached $net] {
      if {[lindex $load 0] eq "port"} {
        if {[string match scan_out* [lindex $load 1]]} {
          lappend port_loads [lindex $load 1]
        }
      } elseif {[[[lindex $load 0] getMTerm] getName] eq "SCD"} {
        lappend scan_loads [lindex $load 0]
      }
    }
    if {[llength $scan_loads] + [llength $port_loads] != 1} {
      lappend chain_faults "chain $chain forks or breaks after $length flops"
      break
    }
    if {[llength $port_loads]} {
      if {[lindex $port_loads 0] ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain ends on [lindex $port_loads 0]"
      }
      break
    }
    set flop [[lindex $scan_loads 0] getInst]
    if {[dict exists $seen [$flop getName]]} {
      lappend chain_faults "chain $chain loops at [$flop getName]"
      break
    }
    dict set seen [$flop getName] $chain
    lassign [clock_port [$flop findITerm CLK]] port inverted
    dict set clocks $port 1
    if {$inverted && $rising} {
      lappend chain_faults "chain $chain has the falling-edge [$flop getName] behind a rising-edge flop"
    }
    set rising [expr {$rising || !$inverted}]
    set last [string map {\\ {}} [$flop getName]]
    incr length
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} {
      lappend chain_faults "chain $chain stops at [$flop getName], whose Q is open"
      break
    }
  }
  lappend lengths $length
  lappend domains [dict keys $clocks]
  if {[string match *_sync.first_stage* $last] || [string match {*_sync.*chain\[0\]*} $last]} {
    lappend chain_faults "chain $chain ends on the synchronizer stage $last"
  }
}
set wanted [concat [lrepeat $scan_chains_core clk] axil_clk tap_tck]
foreach chain_domains $domains want $wanted index [lsearch -all $wanted *] {
  if {$chain_domains ne $want} {
    lappend chain_faults "chain $index is clocked by [expr {[llength $chain_domains] ? $chain_domains : "nothing"}], not $want"
  }
}
set scan_flops 0
foreach inst $cells {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $seen [$inst getName]]} {
      lappend chain_faults "[$inst getName] is on no chain"
    }
  } elseif {[string match sg13g2_df* [[$inst getMaster] getName]]} {
    lappend chain_faults "[$inst getName] has no scan twin"
  }
}
set core_lengths [lrange $lengths 0 [expr {$scan_chains_core - 1}]]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set spread [expr {$shortest > 0 ? 100.0 * ([tcl::mathfunc::max {*}$core_lengths] - $shortest) / $shortest : 100.0}]
if {$spread > 5.0} {
  lappend chain_faults "clk chains differ by [format %.1f $spread]%"
}
verdict chains [expr {[llength $chain_faults] == 0}] \
  [expr {[llength $chain_faults] ? "[llength $chain_faults] faults, first: [lindex $chain_faults 0]" : "16 chains of $lengths flops, $scan_flops scan flops, clk chains within [format %.1f $spread]%"}]

# Scan enable: a buffer tree from the port, within the library's fanout of 8, reaching every SCE uninverted
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set overloaded {}
set sce 0
set inverted 0
set queue [list [list $scan_enable 0]]
while {[llength $queue]} {
  lassign [lindex $queue 0] net parity
  set queue [lrange $queue 1 end]
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? "" : $iterm} }] {}]
  if {[llength $loads] > 8} {
    lappend overloaded "[$net getName] drives [llength $loads]"
  }
  foreach iterm $loads {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf_\d+|dlygate\w+)$} $master]} {
      lappend queue [list [[$inst findITerm X] getNet] $parity]
    } elseif {[regexp {^sg13g2_inv_\d+$} $master]} {
      lappend queue [list [[$inst findITerm Y] getNet] [expr {!$parity}]]
    } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
      incr sce
      incr inverted $parity
    }
  }
}
verdict "scan enable" [expr {[llength $overloaded] == 0 && $sce >= $scan_flops && $inverted == 0}] \
  [expr {[llength $overloaded] ? "[llength $overloaded] nets over fanout 8, first: [lindex $overloaded 0]" : "$sce scan enables behind a buffer tree, $inverted inverted"}]

# Known misses of the port register and reset stage checks, listed in scripts/floorplan_misses.tsv:
# a port by name, or a reset stage's loads by stage, unit and region. A listed miss is reported as
# such, and one that the layout no longer shows fails the check, so that the list stays true.
set misses {}
set miss_file scripts/floorplan_misses.tsv
if {![file exists $miss_file]} {
  error "Floorplan check: no list of misses $miss_file"
}
set stream [open $miss_file]
foreach line [split [read $stream] "\n"] {
  if {$line eq "" || [string match "check\t*" $line]} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] != 5 || [lindex $fields 0] ni {port reset utilization}} {
    error "Floorplan check: line of $miss_file not a port, reset or utilization miss in five fields: $line"
  }
  if {[lindex $fields 0] ne "utilization"} {
    lappend misses [lrange $fields 0 3]
  }
}
close $stream
set missed [dict create]

# Port registers: the register that launches each output or captures each input lies within
# 100 um of its pin. A port whose nearest logic reaches more than eight registers, such as a ready
# input, is judged by its nearest register.
set port_reach 100.0
set skipped_ports {clk axil_clk tap_tck rst_n axil_rst_n tap_trst_n scan_en scan_mode}
proc is_register {inst} {
  regexp {^sg13g2_s?df} [[$inst getMaster] getName]
}
proc register_cone {net depth forward} {
  set found {}
  if {$net eq "NULL" || [llength [$net getITerms]] > 17} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {$forward && [$iterm isInputSignal]} {
      if {[is_register $inst]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          lappend found $inst
        }
      } elseif {$depth > 0} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend found {*}[register_cone [$out getNet] [expr {$depth - 1}] 1]
          }
        }
      }
    } elseif {!$forward && [$iterm isOutputSignal]} {
      if {[is_register $inst]} {
        lappend found $inst
      } elseif {$depth > 0} {
        foreach in [$inst getITerms] {
          if {[$in isInputSignal] && [$in getNet] ne "NULL" && [[$in getNet] getSigType] eq "SIGNAL"} {
            lappend found {*}[register_cone [$in getNet] [expr {$depth - 1}] 0]
          }
        }
      }
    }
  }
  lsort -unique $found
}
# Step over the port's buffers to the net inside
proc inner_net {net} {
  for {set step 0} {$step < 4} {incr step} {
    set next {}
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^sg13g2_buf_\d+$} $master]} {
        set other [[$iterm getInst] findITerm [expr {[$iterm isInputSignal] ? "X" : "A"}]]
        if {[$other getNet] ne "NULL" && [$other getNet] ne $net && [llength [$net getITerms]] == 1} {
          set next [$other getNet]
        }
      }
    }
    if {$next eq {}} {
      break
    }
    set net $next
  }
  return $net
}
set far_ports {}
set unreached {}
set port_count 0
set port_distances {}
foreach bterm [$block getBTerms] {
  set name [string map {\\ {}} [$bterm getName]]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [lsearch -exact $skipped_ports $name] >= 0 || [string match scan_* $name]} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set pin_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  set inner [inner_net $net]
  set registers {}
  for {set depth 0} {$depth <= 2 && [llength $registers] == 0} {incr depth} {
    set registers [register_cone $inner $depth $forward]
  }
  if {[llength $registers] == 0} {
    lappend unreached $name
    continue
  }
  set distances {}
  foreach register $registers {
    set rbox [$register getBBox]
    set x [microns [expr {([$rbox xMin] + [$rbox xMax]) / 2}]]
    set y [microns [expr {([$rbox yMin] + [$rbox yMax]) / 2}]]
    lappend distances [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
  }
  set judged [expr {[llength $registers] > 8 ? [tcl::mathfunc::min {*}$distances] : [tcl::mathfunc::max {*}$distances]}]
  lappend port_distances $judged
  incr port_count
  if {$judged > $port_reach} {
    if {[lsearch -exact $misses [list port $name - -]] >= 0} {
      dict set missed [list port $name - -] 1
      puts [format "  port register listed as a miss: %s %.0f um" $name $judged]
    } else {
      lappend far_ports [format "%s %.0f um" $name $judged]
    }
  }
}
foreach line [lrange $far_ports 0 9] {
  puts "  far port register: $line"
}
# A port whose logic reaches no register within two gates has no port register to judge: name it
if {[llength $unreached] > 0} {
  puts "  ports with no register within two gates, not judged: [lsort $unreached]"
}
set port_distances [lsort -real $port_distances]
foreach miss $misses {
  if {[lindex $miss 0] eq "port" && ![dict exists $missed $miss]} {
    lappend far_ports "listed miss no longer seen: [lindex $miss 1]"
  }
}
verdict "port registers" [expr {$port_count > 600 && [llength $far_ports] == 0}] \
  [format "%d ports, register to pin median %.0f um, worst %.0f um (at most %.0f, %d listed misses, %d ports with no register in reach)%s" $port_count \
    [lindex $port_distances [expr {[llength $port_distances] / 2}]] [lindex $port_distances end] $port_reach \
    [llength [lsearch -all -index 0 $misses port]] [llength $unreached] \
    [expr {[llength $far_ports] ? ", [llength $far_ports] far, first: [lindex $far_ports 0]" : ""}]]

# Reset stages: every load of a region's reset stage lies in that region or the next one along the
# strip, so that no recovery or removal path runs further than into the neighbouring region
source flow/regions.tcl
set stage_faults {}
set stage_notes {}
set missed [dict create]
foreach {stage region} {u_reset_west west u_reset_table table u_reset_east east u_ctrl.u_reset_control control} {
  set mux [$block findInst $stage.u_scan_bypass]
  if {$mux eq "NULL"} {
    lappend stage_faults "$stage has no output multiplexer"
    continue
  }
  set home [lsearch -exact $region_names $region]
  set loads 0
  set low 1e9
  set high -1e9
  foreach item [reached [[$mux findITerm X] getNet]] {
    if {[lindex $item 0] eq "port"} {
      continue
    }
    set inst [[lindex $item 0] getInst]
    set lbox [$inst getBBox]
    set x [microns [expr {([$lbox xMin] + [$lbox xMax]) / 2}]]
    set low [expr {min($low, $x)}]
    set high [expr {max($high, $x)}]
    incr loads
    set place [region_of $x]
    if {abs([lsearch -exact $region_names $place] - $home) <= 1} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set unit [lindex [split $name .] 0]
    if {[lsearch -exact $misses [list reset $stage $unit $place]] >= 0} {
      dict incr missed [list reset $stage $unit $place]
    } else {
      lappend stage_faults [format "%s releases %s at x %.0f um in the %s region" $stage $name $x $place]
    }
  }
  if {$loads == 0} {
    lappend stage_faults "$stage drives no load"
  }
  lappend stage_notes [format "%s %d loads x %.0f to %.0f" [lindex [split $stage .] end] $loads $low $high]
}
foreach miss $misses {
  if {[lindex $miss 0] eq "reset" && ![dict exists $missed $miss]} {
    lappend stage_faults "listed miss no longer seen: [join [lrange $miss 1 end] { }]"
  }
}
foreach line [lrange $stage_faults 0 9] {
  puts "  reset load: $line"
}
dict for {miss count} $missed {
  if {[lindex $miss 0] eq "reset"} {
    puts "  reset load listed as a miss: [join [lrange $miss 1 end] { }], $count loads"
  }
}
verdict "reset stages" [expr {[llength $stage_faults] == 0}] \
  [expr {[llength $stage_faults] ? "[llength $stage_faults] loads out of reach, first: [lindex $stage_faults 0]" : "[join $stage_notes {; }]; [llength [lsearch -all -index 0 $misses reset]] listed misses"}]

if {$failures} {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: all passed"
