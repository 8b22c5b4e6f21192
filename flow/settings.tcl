# Layout settings

set design_name thomsonite_rbx
set build_dir $::env(BUILD_DIR)
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $::env(THREADS)

# Views: the flow platform's, as sign-off reads them, and the kit's where the platform has none
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set buffer_sram RM_IHPSG13_2P_256x32_c2_bm_bist
set table_sram RM_IHPSG13_1P_256x64_c2_bm_bist
proc view {kind kit_folder file} {
  set platform $::platform_dir/$kind/$file
  expr {[file exists $platform] ? $platform : "$::kit_ref/$kit_folder/$kind/$file"}
}
set tech_lef [view lef sg13g2_stdcell sg13g2_tech.lef]
set cell_lef [view lef sg13g2_stdcell sg13g2_stdcell.lef]
set sram_lefs [list [view lef sg13g2_sram $buffer_sram.lef] [view lef sg13g2_sram $table_sram.lef]]
set slow_libs [list \
  [view lib sg13g2_stdcell sg13g2_stdcell_slow_1p08V_125C.lib] \
  [view lib sg13g2_sram ${buffer_sram}_slow_1p08V_125C.lib] \
  [view lib sg13g2_sram ${table_sram}_slow_1p08V_125C.lib]]
set rc_rules $platform_dir/rcx_patterns.rules

# Outline and keep-outs
set aspect_ratio 4.0
set trial_die_width 5000.0
set target_utilization 0.62
set placement_growth 1.06
set macro_halo 20.0
set signal_layers Metal1-Metal5

# Clock nets route above the pins and rails that crowd Metal1 and Metal2, so that the global
# routes of the tree's leaves keep the delays the tree was balanced on
set clock_layers Metal3-Metal5

# Repair keeps data slews within half their limit, since a weak cell on a long net near the limit
# costs over a nanosecond that setup repair does not win back after routing. Loads are kept within
# half of each driver's limit too, which also mends the nets that are never timed, such as the
# buffered tie nets of the flops without reset.
set slew_margin 50
set cap_margin 50

# Scan flops that replace each plain flop
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_chains_core 14
set scan_enable_port scan_en

# Cells kept out of repair and placement
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp}

# Read the libraries at the slow corner
proc read_slow_libs {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

# Read a checkpoint of an earlier stage
proc read_stage {name} {
  read_slow_libs
  read_db $::build_dir/$name.odb
}

# Write the checkpoint and DEF of a stage
proc write_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

# Take each via's resistance from the technology LEF, for estimates and extraction alike. The
# platform's figures give vias a tenth of it, which hid up to a third of the resistance of via-heavy
# clock nets from the ECO's slew and setup repair.
proc set_cut_resistances {} {
  set file [open $::tech_lef]
  set layer ""
  set cut 0
  foreach line [split [read $file] "\n"] {
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s+TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
      if {[string match *Via* $layer]} {
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
      }
    }
  }
  close $file
}

# Read the functional constraints with scan left free. Estimates take the extraction rules and the
# LEF's via resistances, as extraction does: with the platform's fitted layer figures the routed
# layout lost 0.8 ns of setup slack against the clock tree stage.
proc read_flow_constraints {} {
  set ::scan_free 1
  read_sdc constraints/func.sdc
  source $::platform_dir/setRC.tcl
  set_cut_resistances
  set_extraction_rules_file $::rc_rules
  set_dont_use $::dont_use_cells
}
