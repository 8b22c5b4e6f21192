# Memory BIST mode

# Clocks at their functional rates
create_clock -name clk -period 6.4 [get_ports clk]
create_clock -name axil_clk -period 12.8 -waveform {0.0 6.4} [get_ports axil_clk]
create_clock -name tap_tck -period 50.0 [get_ports tap_tck]

# Hold scan off
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Hold the SRAMs' functional enables off, as they are while MBIST runs, so that only the BIST pins are checked.
# The Liberty conditions its checks on these enables and gives BIST_EN no arc.
set_case_analysis 0 [get_pins {*.u_macro/A_MEN *.u_macro/B_MEN}]

set budget {ring 2.3 lan 2.6 axil 7.0 tap 20.0 other 3.2}
source constraints/interfaces.sdc
