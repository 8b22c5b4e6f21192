# Synthesis with gatesyn

set build_dir $::env(BUILD_DIR)
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $::env(THREADS)

# Slow corner, cells first for the units, then the SRAMs, as the layout reads them
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit_ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $platform_dir/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# Wires from the process, not the library's wire load model
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $kit_ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $platform_dir/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# Keep out scan flops, which the layout swaps in, hold delay cells, three-state drivers and the
# clock gates that the RTL does not instantiate
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap* sg13g2_fill*}
set_tie_cells -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI}

# Registers keep their names and polarity, and constant or equal ones stay, for the checks against the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the sources that the design description lists
set list [open $::env(RTL_LIST)]
set files [split [string trim [read $list]] "\n"]
close $list
set parameters {}
if {[info exists ::env(TABLE_WAYS)] && $::env(TABLE_WAYS) ne ""} {
  set parameters [list -parameter TABLE_WAYS=$::env(TABLE_WAYS)]
}
read_rtl -top thomsonite_rbx {*}$parameters {*}$files

# Functional constraints, with the sign-off helper for port budgets
set ::clock_tree_built 0
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Keep every instantiated clock gate, also one whose enable is constant
set_dont_touch [get_cells -filter "ref_name == sg13g2_slgcp_1" *]

# Write the inner stages beside the netlist, for the equivalence check. They leave the netlist as it is.
synthesize -effort high -stages $build_dir/synth_stages
report_results
stat > $build_dir/synth_stat.txt
report_cell_usage > $build_dir/synth_cells.txt
report_checks -path_delay max -group_path_count 20 -digits 3 > $build_dir/synth_setup.txt
write_register_record $build_dir/synth_registers.tsv
write_netlist $build_dir/synth.v
