# Netlist from a layout

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
write_verilog $::env(NETLIST_OUT)
puts "Netlist: wrote $::env(NETLIST_OUT) from $::env(LAYOUT_DEF)"
