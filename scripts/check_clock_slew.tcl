# Clock-path slew check for one mode and corner

source flow/settings.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc_file $::env(SDC_FILE)
set spef_file $::env(SPEF_FILE)

# Find an SRAM's view at the corner's process and supply. Its fast view is characterized at
# -55 C where the cells' is at -40 C, so the temperature is left out of the match.
proc sram_lib {name} {
  regexp {^([a-z]+_[0-9p]+V)_} $::corner -> supply
  foreach folder [list $::platform_dir/lib $::kit_ref/sg13g2_sram/lib] {
    set found [glob -nocomplain $folder/${name}_${supply}_*.lib]
    if {[llength $found] == 1} {
      return [lindex $found 0]
    }
  }
  puts "Clock slew: FAIL: no single view of $name for $::corner"
  exit 1
}

# Read the corner's Liberty, the layout and the mode's constraints with the clocks propagated
foreach lib [list [view lib sg13g2_stdcell sg13g2_stdcell_$corner.lib] [sram_lib $buffer_sram] [sram_lib $table_sram]] {
  read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Note each clock-path limit as the constraints set it, then let the timer take it as usual
set clock_limits {}
rename ::set_max_transition ::set_max_transition_as_read
proc ::set_max_transition {args} {
  if {"-clock_path" in $args} {
    set edges [expr {"-rise" in $args ? "rise" : "-fall" in $args ? "fall" : "both"}]
    set values [lsearch -all -inline -regexp $args {^[0-9.]+$}]
    set clocks [lmap clock [lindex $args end] { get_name $clock }]
    if {[llength $values] != 1 || [llength $clocks] == 0} {
      puts "Clock slew: FAIL: set_max_transition $args is not a value for a list of clocks"
      exit 1
    }
    lappend ::clock_limits [list [lindex $values 0] $clocks $edges]
  }
  ::set_max_transition_as_read {*}$args
}
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $spef_file
if {[llength $clock_limits] == 0} {
  puts "Clock slew: FAIL: $mode: [file tail $sdc_file] sets no clock-path limit"
  exit 1
}

# Find the tightest limit on each edge for a pin's clocks
proc limit_for {clocks edge} {
  set limit {}
  foreach entry $::clock_limits {
    lassign $entry value limited edges
    if {$edges ne "both" && $edges ne $edge} {
      continue
    }
    foreach clock $clocks {
      if {$clock in $limited && ($limit eq {} || $value < $limit)} {
        set limit $value
      }
    }
  }
  return $limit
}

# Compare the slew at every pin on the clock nets: buffers, inverters, gates, muxes and the clock pins of flops and SRAMs
set checked 0
set unlimited 0
set over {}
set worst_margin {}
set worst {}
set clock_nets [get_nets [lmap net [sta::find_all_clk_nets] { $net getName }]]
foreach pin [get_pins -of_objects $clock_nets] {
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {[llength $clocks] == 0} {
    continue
  }
  foreach edge {rise fall} {
    set limit [limit_for $clocks $edge]
    if {$limit eq {}} {
      incr unlimited
      continue
    }
    set slew [get_property $pin slew_max_$edge]
    incr checked
    set margin [expr {$limit - $slew}]
    if {$worst_margin eq {} || $margin < $worst_margin} {
      set worst_margin $margin
      set worst [list [get_full_name $pin] $edge $slew $limit]
    }
    if {$margin < 0} {
      lappend over [list [get_full_name $pin] $edge $slew $limit]
    }
  }
}

if {$checked == 0} {
  puts "Clock slew: FAIL: $mode $corner: no clock pin under a limit was found"
  exit 1
}
lassign $worst pin edge slew limit
puts [format "Clock slew: %s %s: %d pin edges checked, %d without a limit, worst %s %s %.3f ns against %.3f ns" \
  $mode $corner $checked $unlimited $pin $edge $slew $limit]
foreach entry [lrange [lsort -real -decreasing -index 2 $over] 0 9] {
  lassign $entry pin edge slew limit
  puts [format "Clock slew: %s %s: %s %s %.3f ns over %.3f ns" $mode $corner $pin $edge $slew $limit]
}
if {[llength $over]} {
  puts "Clock slew: FAIL: $mode $corner: [llength $over] pin edges over the limit"
  exit 1
}
if {$unlimited} {
  puts "Clock slew: FAIL: $mode $corner: $unlimited pin edges on clocks without a limit"
  exit 1
}
puts "Clock slew: $mode $corner PASS"
