# Grid current density check

package require csv

# The specification's load and share of the technology limit
set load_scale 1.25
set limit_share 0.70

# Columns of the drop analysis' current files. The sign-off documentation gives only the unit (amperes)
# and that each segment and via has a row, so these names, with vias named by their cut layer, are taken
# as the format, and a file without them stops the check. A via row without a cut count is taken as one
# cut, the worst case.
set column_names {layer layer width width_um current current_a cuts cuts}

proc stop {message} {
  puts "EM: FAIL: $message"
  exit 1
}

if {![info exists ::env(IR_DIR)]} {
  stop "IR_DIR is not set"
}
set ir_dir $::env(IR_DIR)
set nets [expr {[info exists ::env(EM_NETS)] ? $::env(EM_NETS) : "VDD VSS"}]
set tech_lef [expr {[info exists ::env(TECH_LEF)] ? $::env(TECH_LEF) : "$::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"}]
set failures 0

# Read each layer's type and average DC current limit from the technology LEF
if {![file readable $tech_lef]} {
  stop "no technology LEF at $tech_lef"
}
set lef [open $tech_lef]
set layer {}
set types {}
set limits {}
foreach line [split [read $lef] \n] {
  set line [string trim [regsub {#.*$} $line {}]]
  if {[regexp {^LAYER\s+(\S+)$} $line -> name]} {
    set layer $name
  } elseif {$layer ne {} && [regexp {^END\s+(\S+)$} $line -> name] && $name eq $layer} {
    set layer {}
  } elseif {$layer ne {} && [regexp {^TYPE\s+(\S+)\s*;$} $line -> type]} {
    dict set types $layer $type
  } elseif {$layer ne {} && [string match DCCURRENTDENSITY* $line]} {
    if {![regexp {^DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;$} $line -> value] || ![string is double -strict $value]} {
      stop "the limit of $layer is not a single average value: '$line'"
    }
    dict set limits $layer $value
  }
}
close $lef
puts "EM: [dict size $limits] layer limits from [file tail $tech_lef], checked at $load_scale times the workload against [expr {round(100 * $limit_share)}]% of each"

# Check every row of one net's current file
proc check_net {net} {
  global column_names load_scale limit_share types limits
  set path [file join $::ir_dir $net.current.csv]
  if {![file readable $path]} {
    stop "no current file $path"
  }
  set file [open $path]
  set header [csv::split [string trim [gets $file]]]
  set index {}
  dict for {role name} $column_names {
    set position [lsearch -exact $header $name]
    if {$position >= 0} {
      dict set index $role $position
    } elseif {$role in {layer current width}} {
      close $file
      stop "$path has no column '$name' (header: [join $header ,])"
    }
  }

  set worst {}
  set rows 0
  set over 0
  set line_number 1
  while {[gets $file line] >= 0} {
    incr line_number
    if {[string trim $line] eq ""} {
      continue
    }
    set fields [csv::split $line]
    set layer [lindex $fields [dict get $index layer]]
    set current [lindex $fields [dict get $index current]]
    if {![dict exists $types $layer]} {
      close $file
      stop "$path:$line_number: layer '$layer' is not in the technology LEF"
    }
    if {![dict exists $limits $layer]} {
      close $file
      stop "$path:$line_number: the technology LEF gives $layer no current limit"
    }
    if {![string is double -strict $current]} {
      close $file
      stop "$path:$line_number: current '$current' is not a number"
    }
    set milliamps [expr {1000.0 * abs($current) * $load_scale}]

    # Wires in mA per um of width, vias in mA per cut
    switch [dict get $types $layer] {
      ROUTING {
        set width [lindex $fields [dict get $index width]]
        if {![string is double -strict $width] || $width <= 0} {
          close $file
          stop "$path:$line_number: width '$width' of a $layer wire is not a positive number"
        }
        set density [expr {$milliamps / $width}]
        set unit mA/um
      }
      CUT {
        set cuts 1
        if {[dict exists $index cuts]} {
          set cuts [lindex $fields [dict get $index cuts]]
          if {![string is integer -strict $cuts] || $cuts < 1} {
            close $file
            stop "$path:$line_number: cut count '$cuts' of a $layer via is not a positive integer"
          }
        }
        set density [expr {$milliamps / $cuts}]
        set unit mA/cut
      }
      default {
        close $file
        stop "$path:$line_number: $layer is neither a routing nor a cut layer"
      }
    }
    incr rows
    set limit [expr {$limit_share * [dict get $limits $layer]}]
    if {$density > $limit} {
      incr over
      if {$over <= 10} {
        puts [format "EM: %s line %d: %s %.3f %s over %.3f" $net $line_number $layer $density $unit $limit]
      }
    }
    if {![dict exists $worst $layer] || $density > [lindex [dict get $worst $layer] 0]} {
      dict set worst $layer [list $density $limit $unit $line_number]
    }
  }
  close $file
  if {$rows == 0} {
    stop "$path holds no segment"
  }

  # Report the worst segment of each layer
  foreach layer [lsort [dict keys $worst]] {
    lassign [dict get $worst $layer] density limit unit line_number
    puts [format "EM: %-4s %-10s worst %8.3f %-7s limit %7.3f  %5.1f%% of it  (line %d)" \
      $net $layer $density $unit $limit [expr {100.0 * $density / $limit}] $line_number]
  }
  puts "EM: $net: $rows segments and vias, $over over the limit"
  return $over
}

foreach net $nets {
  incr failures [check_net $net]
}
if {$failures} {
  puts "EM: FAIL: $failures segments and vias over the limit"
  exit 1
}
puts "EM: PASS"
