# Hold ECO at the SRAM pins

# Hold repair mends most SRAM inputs, but a pin whose driver also feeds another load can keep its
# miss through every round, since the repair buffers the other branch. On the extracted layout,
# each SRAM input that still misses hold, with the SRAMs' margin, gets delay cells of its own right
# before the pin, and only the touched nets are routed again.
source flow/settings.tcl
source flow/backend.tcl
set from_stage $::env(ECO_FROM)
set to_stage $::env(ECO_TO)
read_stage_corners $from_stage
read_tree_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
read_corner_spefs $from_stage
set_sram_hold_margin
set block [ord::get_db_block]
set reports $build_dir/reports

# SRAM input pins that miss hold, with what each lacks
set delay_cell sg13g2_dlygate4sd3_1
set cell_delay 0.15
set short {}
foreach path_end [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1] {
  set pin [$path_end pin]
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    continue
  }
  dict set short [get_full_name $pin] [get_property $path_end slack]
}
puts "Hold ECO: [dict size $short] SRAM input pins miss hold"
if {[dict size $short] == 0} {
  write_stage $to_stage
  exit
}

# Note each cell's master and place and each net's pins, to find what the change touches
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Put the delay cells in a chain before each pin, beside it
set added 0
dict for {name slack} $short {
  set count [expr {int(ceil(-$slack / $cell_delay))}]
  set pin [get_pins $name]
  set cut [string last / $name]
  set iterm [[$block findInst [string range $name 0 [expr {$cut - 1}]]] findITerm [string range $name [expr {$cut + 1}] end]]
  lassign [$iterm getAvgXY] found x y
  for {set step 0} {$step < $count} {incr step} {
    insert_buffer -buffer_cell $delay_cell -load_pins $pin -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name hold_pin
    incr added
  }
  puts [format "Hold ECO: %s misses by %.3f ns, %d delay cells" $name [expr {-$slack}] $count]
}

# Legalize the new cells only, around the cells that stayed
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Route the touched nets anew, clock nets first where the router can be told
set detailed_route_args {}
if {[info exists ::env(ROUTE_HOOK)]} {
  source $::env(ROUTE_HOOK)
}
global_route -start_incremental
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set touched 0
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {![dict exists $cells $name] || [dict get $cells $name] ne [list [[[$iterm getInst] getMaster] getName] [[$iterm getInst] getLocation] [[$iterm getInst] getOrient]]} {
      set touched 1
    }
  }
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "Hold ECO: $added delay cells, $rerouted nets routed anew"
global_route -end_incremental -congestion_report_file $reports/${to_stage}_congestion.rpt
detailed_route -output_drc $reports/${to_stage}_drc.rpt -verbose 1 {*}$detailed_route_args
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
write_stage $to_stage
