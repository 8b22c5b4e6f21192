# Back-end sessions

# Views of the fast and typical corners, from the same folders as the slow ones
set fast_libs [list \
  [view lib sg13g2_stdcell sg13g2_stdcell_fast_1p32V_m40C.lib] \
  [view lib sg13g2_sram ${buffer_sram}_fast_1p32V_m55C.lib] \
  [view lib sg13g2_sram ${table_sram}_fast_1p32V_m55C.lib]]
set typical_libs [list \
  [view lib sg13g2_stdcell sg13g2_stdcell_typ_1p20V_25C.lib] \
  [view lib sg13g2_sram ${buffer_sram}_typ_1p20V_25C.lib] \
  [view lib sg13g2_sram ${table_sram}_typ_1p20V_25C.lib]]

# Read a checkpoint with setup timed at the slow corner and hold at the slow and fast ones
proc read_stage_corners {name} {
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
  read_db $::build_dir/$name.odb
}

# Read the functional constraints with the clocks propagated through the tree, so that the
# port budgets count from the mean clock arrival at the registers
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  read_flow_constraints
}

# Hold repair aims 50 ps past sign-off everywhere, and 100 ps at the SRAMs, which is what
# served for this kit's SRAMs. Their extra margin goes on their clock pins as hold uncertainty.
set hold_margin 0.05
set sram_hold_margin 0.1
set hold_uncertainty 0.05
proc set_sram_hold_margin {} {
  set pins [get_pins -of_objects [get_cells -filter "is_memory || is_macro"] -filter "direction == input && is_clock"]
  set_clock_uncertainty -hold [expr {$::hold_uncertainty + $::sram_hold_margin - $::hold_margin}] $pins
}

# Write the slack, clock and area figures of a stage, and print the summary
proc report_stage {stage} {
  set reports $::build_dir/reports
  file mkdir $reports
  set summary $reports/${stage}_summary.txt
  report_worst_slack -max -digits 3 > $summary
  report_tns -digits 3 >> $summary
  report_worst_slack -min -digits 3 >> $summary
  report_design_area >> $summary
  report_clock_skew -digits 3 > $reports/${stage}_clocks.txt
  report_clock_latency -digits 3 >> $reports/${stage}_clocks.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
  report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 3 > $reports/${stage}_setup.txt
  report_checks -path_delay min -group_path_count 20 -fields {fanout cap slew} -digits 3 > $reports/${stage}_hold.txt
  foreach corner {slow fast} {
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format end -digits 3 >> $reports/${stage}_hold.txt
  }
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
  report_design_area
}

# Extract the routed wires and write one SPEF a corner. The extraction rules are nominal, so the
# slow and fast files scale capacitance by the spread of the kit's other rule sets, as sign-off does.
set rc_spread {slow 1.12 typical 1.0 fast 0.88}
# Each via's resistance comes from the technology LEF (see read_flow_constraints).
proc write_corner_spefs {stage} {
  set_cut_resistances
  extract_parasitics -ext_model_file $::rc_rules
  set nominal $::build_dir/$stage.spef
  write_spef $nominal
  dict for {corner scale} $::rc_spread {
    exec sed "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $nominal > $::build_dir/$stage.$corner.spef
  }
  file delete $nominal
}

# Time the slow and fast corners on the extracted wires
proc read_corner_spefs {stage} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::build_dir/$stage.$corner.spef
  }
}

# Count the ends and pins that still miss
proc count_misses {} {
  dict create \
    setup [sta::worst_slack -max] \
    hold [sta::worst_slack -min] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]
}
