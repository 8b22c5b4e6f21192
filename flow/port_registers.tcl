# Port register placement

# The register that launches each output and the one that captures each input are placed in the
# rows just inside the port buffers, as near their pin as the rows allow, and held there through
# global placement. Left free, the placer put the transmit registers of three ports up to 2.1 mm
# from their pins, so the MAC's transmit budget was spent on the block's own wire.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set row_count [expr {round(($core_y1 - $core_y0) / $row_height)}]

# Rows taken from the edge: the port buffers hold the first four
set register_first_row 4
set register_rows 8
set register_inset 12.0
# A pin whose logic reaches more registers than this is a control input, such as a ready, whose
# loads belong to their unit
set register_fanout 8

proc is_register {inst} {
  regexp {^sg13g2_s?df} [[$inst getMaster] getName]
}
proc is_logic {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && ![is_register $inst]}
}

# Registers whose D input a net reaches, through at most depth gates
proc capturing_registers {net depth} {
  set found {}
  if {$net eq "NULL" || [llength [$net getITerms]] > 17} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    } elseif {[is_logic $inst] && $depth > 0} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          lappend found {*}[capturing_registers [$out getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  lsort -unique $found
}

# Registers that launch a net, through at most depth gates
proc launching_registers {net depth} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {[is_logic $inst] && $depth > 0} {
      foreach in [$inst getITerms] {
        if {[$in isInputSignal] && [$in getNet] ne "NULL" && [[$in getNet] getSigType] eq "SIGNAL"} {
          lappend found {*}[launching_registers [$in getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  lsort -unique $found
}

# Pair each data, valid, ready and control port with its registers, through its port buffer
set skipped_ports {clk axil_clk tap_tck rst_n axil_rst_n tap_trst_n scan_en scan_mode}
set wanted {}
set wide {}
foreach bterm [$block getBTerms] {
  set name [string map {\\ {}} [$bterm getName]]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$bterm getBPins]] == 0} {
    continue
  }
  if {[lsearch -exact $skipped_ports $name] >= 0 || [string match scan_* $name]} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set pin_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]

  # Step over the port buffer to the net inside
  set inner {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} {
      foreach other [$inst getITerms] {
        if {[$other getNet] ne $net && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
          set inner [$other getNet]
        }
      }
    }
  }
  if {$inner eq {}} {
    set inner $net
  }
  # The nearest registers: those on the inner net itself, else one or two gates on
  set registers {}
  for {set depth 0} {$depth <= 2 && [llength $registers] == 0} {incr depth} {
    if {[$bterm getIoType] eq "INPUT"} {
      set registers [capturing_registers $inner $depth]
    } else {
      set registers [launching_registers $inner $depth]
    }
  }
  if {[llength $registers] == 0} {
    continue
  }
  if {[llength $registers] > $register_fanout} {
    lappend wide $name
    continue
  }
  foreach register $registers {
    dict lappend wanted $register [list $pin_x $pin_y]
  }
}
puts "Port registers: [dict size $wanted] registers on [expr {[llength [$block getBTerms]]}] ports, [llength $wide] ports left to their units (more than $register_fanout registers)"

# Sites already held: port buffers and read capture flops
set ::held_sites [dict create]
proc hold_site {row x width} {
  dict lappend ::held_sites $row [list $x [expr {$x + $width}]]
}
proc site_free {row x width} {
  if {![dict exists $::held_sites $row]} {
    return 1
  }
  foreach span [dict get $::held_sites $row] {
    lassign $span from to
    if {$x < $to - 1e-6 && $x + $width > $from + 1e-6} {
      return 0
    }
  }
  return 1
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set row [expr {round(([ord::dbu_to_microns [$box yMin]] - $core_y0) / $row_height)}]
  hold_site $row [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box dx]]
}

# Rows that a macro or its halo covers take no register
set blocked_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked_rows [list \
      [expr {[ord::dbu_to_microns [$box xMin]] - $macro_halo}] [expr {[ord::dbu_to_microns [$box yMin]] - $macro_halo}] \
      [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo}] [expr {[ord::dbu_to_microns [$box yMax]] + $macro_halo}]]
  }
}
proc in_halo {x y width} {
  foreach box $::blocked_rows {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $::row_height > $y0} {
      return 1
    }
  }
  return 0
}

# Place each register at the mean of its pins, on the free site nearest that place in the rows
# beside its edge
set port_registers {}
set unplaced {}
set placed_list {}
dict for {register pins} $wanted {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set x [expr {$x + [lindex $pin 0] / [llength $pins]}]
    set y [expr {$y + [lindex $pin 1] / [llength $pins]}]
  }
  lappend placed_list [list $register $x $y]
}
foreach item [lsort -real -index 1 $placed_list] {
  lassign $item inst pin_x pin_y
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set gaps [list [expr {$pin_y - $core_y0}] [expr {$core_y1 - $pin_y}] [expr {$pin_x - $core_x0}] [expr {$core_x1 - $pin_x}]]
  set side [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
  set best {}
  if {$side <= 1} {
    set want [expr {$core_x0 + $site_width * round(($pin_x - $width / 2 - $core_x0) / $site_width)}]
    for {set index 0} {$index < $register_rows} {incr index} {
      set row [expr {$side == 0 ? $register_first_row + $index : $row_count - 1 - $register_first_row - $index}]
      set y [expr {$core_y0 + $row * $row_height}]
      for {set step 0} {$step < 400} {incr step} {
        set x [expr {$want + $site_width * (($step % 2) ? -($step + 1) / 2 : $step / 2)}]
        if {$x >= $core_x0 && $x + $width <= $core_x1 && [site_free $row $x $width] && ![in_halo $x $y $width]} {
          set cost [expr {abs($x - $want) + abs($y - $pin_y)}]
          if {$best eq {} || $cost < [lindex $best 2]} {
            set best [list $row $x $cost]
          }
          break
        }
      }
    }
  } else {
    set base [expr {round(($pin_y - $core_y0) / $row_height)}]
    foreach offset {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
      set row [expr {min(max($base + $offset, 0), $row_count - 1)}]
      set y [expr {$core_y0 + $row * $row_height}]
      for {set step 0} {$step < 200} {incr step} {
        set inset [expr {$register_inset + $site_width * $step}]
        set x [expr {$side == 2 ? $core_x0 + $inset : $core_x1 - $width - $inset}]
        if {[site_free $row $x $width] && ![in_halo $x $y $width]} {
          set cost [expr {$inset + abs($y - $pin_y)}]
          if {$best eq {} || $cost < [lindex $best 2]} {
            set best [list $row $x $cost]
          }
          break
        }
      }
    }
  }
  if {$best eq {}} {
    lappend unplaced [$inst getName]
    continue
  }
  lassign $best row x
  set x [expr {$core_x0 + $site_width * round(($x - $core_x0) / $site_width)}]
  set y [expr {$core_y0 + $row * $row_height}]
  hold_site $row $x $width
  $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  lappend port_registers $inst
}
puts "Port registers: [llength $port_registers] held beside their pins"
puts "Port registers: ports left to their units: [lsort $wide]"
if {[llength $unplaced] > 0} {
  error "no free site beside the pin for [llength $unplaced] port registers: [lrange $unplaced 0 9]"
}
