# Final layout

source flow/settings.tcl
source flow/backend.tcl
read_stage_corners 5_7_eco
set block [ord::get_db_block]

# Check the cells, antennas and wires once more
check_placement
check_antennas
drt::check_drc -output_file $build_dir/reports/final_drc.rpt

# Write the layout before extraction, with the netlist that it holds
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build_dir/final.v

# List the LEF and GDS views for the GDS merge, the same that the layout was made with
set views [open $build_dir/final_views.txt w]
foreach lef [list $tech_lef $cell_lef {*}$sram_lefs] {
  puts $views "lef $lef"
}
foreach gds [list [view gds sg13g2_stdcell sg13g2_stdcell.gds] [view gds sg13g2_sram $buffer_sram.gds] [view gds sg13g2_sram $table_sram.gds]] {
  puts $views "gds $gds"
}
close $views
write_corner_spefs final

# Time the functional mode as sign-off does, scan held off, on the extracted wires
set ::clock_tree_built 1
set ::scan_free 0
read_sdc constraints/func.sdc
read_corner_spefs final
write_sdc $build_dir/final.sdc
report_stage final
