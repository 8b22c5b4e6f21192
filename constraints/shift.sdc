# Scan shift mode

# Every clock at 25 MHz from its own port
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name axil_clk -period 40.0 [get_ports axil_clk]
create_clock -name tap_tck -period 40.0 [get_ports tap_tck]

# Shift through the chains with the test clocks let through
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# Hold every reset released while the chains shift
set_case_analysis 1 [get_ports {rst_n axil_rst_n tap_trst_n}]

set budget {ring 10.0 lan 10.0 axil 10.0 tap 10.0 other 10.0}
source constraints/interfaces.sdc
