# Constant nets

# Synthesis leaves buffers and inverters on some constant nets, and a tie net buffered across the
# block is never timed, so repair leaves its slews alone while sign-off reads them against the
# limit. Each such buffer or inverter is replaced by a tie cell of the value it passes on, until
# no constant runs through one.
set block [ord::get_db_block]
set db [ord::get_db]
set tie_masters [dict create 1 [$db findMaster sg13g2_tiehi] 0 [$db findMaster sg13g2_tielo]]
set tie_pins {1 L_HI 0 L_LO}

# Give the value of a net that a tie cell drives, or nothing
proc tie_value {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      switch [[[$iterm getInst] getMaster] getName] {
        sg13g2_tiehi { return 1 }
        sg13g2_tielo { return 0 }
      }
      return {}
    }
  }
  return {}
}

set replaced 0
set found 1
while {$found} {
  set found 0

  # Find the buffers and inverters that a tie cell drives
  set candidates {}
  foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
      if {$net ne "NULL" && [tie_value $net] ne {}} {
        lappend candidates $inst
      }
    }
  }

  # Drive each one's output net from a new tie cell of the value it passes on, and remove it
  set old_nets {}
  foreach inst $candidates {
    set inverting [string match sg13g2_inv_* [[$inst getMaster] getName]]
    set input [$inst findITerm A]
    set net [$input getNet]
    set value [tie_value $net]
    if {$inverting} {
      set value [expr {!$value}]
    }
    set output [$inst findITerm [expr {$inverting ? "Y" : "X"}]]
    set out_net [$output getNet]
    set tie [odb::dbInst_create $block [dict get $tie_masters $value] "[$inst getName]_tie"]
    $output disconnect
    $input disconnect
    odb::dbInst_destroy $inst
    if {$out_net ne "NULL"} {
      [$tie findITerm [dict get $tie_pins $value]] connect $out_net
    }
    lappend old_nets $net
    incr replaced
    set found 1
  }

  # Remove the old tie cells that nothing loads any more
  foreach net [lsort -unique $old_nets] {
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
      odb::dbNet_destroy $net
    }
  }
}
puts "Constant nets: $replaced buffers and inverters replaced by tie cells"
