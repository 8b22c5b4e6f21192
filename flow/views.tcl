# Hand-off views

source flow/settings.tcl
source flow/backend.tcl
set views $build_dir/views
set checks $views/check
file mkdir $checks
set corner_libs [dict create slow $slow_libs typical $typical_libs fast $fast_libs]

# Read a whole file
proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Drop the writer's stamp and library list from the head of a view, so that the view holds
# nothing but the layout's data and a rebuild elsewhere gives the same file
proc strip_stamp {path} {
  set lines [split [read_text $path] "\n"]
  set kept [lsearch -all -inline -not -regexp $lines {^(# |/\* )(generated-by|libraries): }]
  set file [open $path w]
  puts -nonewline $file [join $kept "\n"]
  close $file
}

# Read one corner alone, so that no other corner's delays reach the views
set corner $::env(CORNER)
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $build_dir/final.odb
read_spef $build_dir/final.$corner.spef

# Constraints of one mode at this corner, written from the mode's own constraints and then read
# back alone. Each port budget counts from the register nearest this corner's mean clock arrival,
# which is another register at each corner, so every corner gets a file of its own. No latency
# offset can stand in for the change, because each port's slack also carries the clock
# reconvergence credit that its register shares with the reference register.
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
  set case ${mode}_$corner
  set standalone $views/${design_name}_$case.sdc
  set ::clock_tree_built 1
  if {[info exists ::env(READ_BACK)]} {
    set side standalone
    read_sdc $standalone
  } else {
    set side own
    read_sdc constraints/$mode.sdc
    write_sdc $standalone
    strip_stamp $standalone
  }

  # Report the worst slack, which also times the layout, so that the timer's messages go to
  # the log and not into the figures below
  report_worst_slack -max -digits 4
  report_worst_slack -min -digits 4

  # Write the setup and hold slack of every port, the worst of every path through it, and the
  # worst of the whole block
  set figures $checks/$case.$side.txt
  set file [open $figures w]
  puts $file [format "%s %.6f %.6f" "(block)" [sta::worst_slack -max] [sta::worst_slack -min]]
  foreach port [lsort [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]] {
    set object [get_ports $port]
    puts $file "$port [get_property $object slack_max] [get_property $object slack_min]"
  }
  close $file
  puts "Views: port slacks of $side $mode constraints at $corner in $figures"

  # Compare every port's slacks with those of the mode's own constraints
  if {$side eq "standalone"} {
    # Allow 1 ps for the four decimals that write_sdc keeps of each budget
    set tolerance 0.001
    set own [dict create]
    foreach line [split [string trim [read_text $checks/$case.own.txt]] "\n"] {
      dict set own [lindex $line 0] [lrange $line 1 2]
    }
    set alone [dict create]
    foreach line [split [string trim [read_text $figures]] "\n"] {
      dict set alone [lindex $line 0] [lrange $line 1 2]
    }
    if {[lsort [dict keys $own]] ne [lsort [dict keys $alone]]} {
      error "Views: $standalone and constraints/$mode.sdc time different ports at $corner"
    }

    # Sort the ports into the groups that share a budget, and keep each group's worst slack
    set misses {}
    set largest 0.0
    set count [dict create]
    set worst [dict create]
    dict for {port pair} $own {
      if {$port eq "(block)"} {
        set group "(block)"
      } else {
        set direction [get_property [get_ports $port] direction]
        switch -glob -- $port {
          clk - rst_n - axil_clk - axil_rst_n - tap_tck - tap_trst_n { set group "clock, reset" }
          ring_* { set group "ring $direction" }
          lan_* { set group "lan $direction" }
          axil_* { set group "axil $direction" }
          tap_* { set group "tap $direction" }
          scan_* { set group "scan $direction" }
          default { set group "other $direction" }
        }
      }
      dict incr count $group
      foreach check {setup hold} index {0 1} {
        set mine [lindex $pair $index]
        set theirs [lindex [dict get $alone $port] $index]
        if {$mine eq "INF" || $theirs eq "INF"} {
          if {$mine ne $theirs} {
            lappend misses "$port $check: $mine own, $theirs standalone"
          }
          continue
        }
        set difference [expr {abs($theirs - $mine)}]
        if {$difference > $largest} {
          set largest $difference
          set largest_at "$port $check"
        }
        if {$difference > $tolerance} {
          lappend misses [format "%s %s: %.4f own, %.4f standalone" $port $check $mine $theirs]
        }
        foreach {key value} [list own,$check $mine standalone,$check $theirs] {
          if {![dict exists $worst $group $key] || $value < [dict get $worst $group $key]} {
            dict set worst $group $key $value
          }
        }
      }
    }

    # Write the worst slack of each group, own and standalone, and the largest difference
    set summary $checks/$case.compared.txt
    set file [open $summary w]
    puts $file "Slack in ns at $corner: constraints/$mode.sdc (own) and [file tail $standalone] read alone"
    puts $file [format "%-14s %5s %10s %10s %10s %10s" group ports "setup own" standalone "hold own" standalone]
    foreach group [lsort [dict keys $count]] {
      set row [list $group [dict get $count $group]]
      foreach key {own,setup standalone,setup own,hold standalone,hold} {
        if {[dict exists $worst $group $key]} {
          lappend row [format %.4f [dict get $worst $group $key]]
        } else {
          lappend row INF
        }
      }
      puts $file [format "%-14s %5s %10s %10s %10s %10s" {*}$row]
    }
    puts $file [format "Largest difference %.4f ns%s, against %.4f allowed" $largest \
      [expr {[info exists largest_at] ? ", at $largest_at" : ""}] $tolerance]
    set total [expr {2 * [dict size $own]}]
    puts $file "Slacks apart by more than $tolerance ns: [llength $misses] of $total"
    close $file
    puts [read_text $summary]

    if {[llength $misses]} {
      foreach miss [lrange $misses 0 19] {
        puts "Views: $miss"
      }
      error "Views: $standalone read alone differs from constraints/$mode.sdc at $corner by more than $tolerance ns in [llength $misses] of $total slacks"
    }
    puts "Views: $standalone read alone gives all $total slacks of constraints/$mode.sdc at $corner within $tolerance ns"
  }

} else {

  # Timing model of this corner, from the standalone func constraints of this corner without the
  # driving cells, which the model would otherwise count into every arc from an input
  set undriven $checks/func_${corner}_undriven.sdc
  set lines [split [read_text $views/${design_name}_func_$corner.sdc] "\n"]
  set file [open $undriven w]
  puts $file [join [lsearch -all -inline -not -glob $lines {set_driving_cell *}] "\n"]
  close $file
  read_sdc $undriven

  set model $views/${design_name}_$corner.lib
  write_timing_model -library_name ${design_name}_$corner $model
  strip_stamp $model

  # Abstract, netlist and parasitics, once
  if {$corner eq "slow"} {
    set abstract $views/$design_name.lef
    write_abstract_lef -bloat_occupied_layers $abstract
    strip_stamp $abstract
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $views/$design_name.v
    foreach spef_corner {slow typical fast} {
      file delete $views/$design_name.$spef_corner.spef
      file link -hard $views/$design_name.$spef_corner.spef $build_dir/final.$spef_corner.spef
    }
  }
}
