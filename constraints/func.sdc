# Functional mode

# Core clock, the 10GBASE-R word rate
create_clock -name clk -period 6.4 [get_ports clk]

# AXI4-Lite clock, half the core rate from the same source, so it rises on every other clk edge
create_clock -name axil_clk -period 12.8 -waveform {0.0 6.4} [get_ports axil_clk]

# TAP clock, asynchronous to both
create_clock -name tap_tck -period 50.0 [get_ports tap_tck]

# Hold scan off in functional operation. The layout flow leaves scan_en free, so that shift paths get hold repair there.
set_case_analysis 0 [get_ports scan_mode]
if {![info exists ::scan_free] || !$::scan_free} {
  set_case_analysis 0 [get_ports scan_en]
}

set budget {ring 2.3 lan 2.6 axil 7.0 tap 20.0 other 3.2}
source constraints/interfaces.sdc

# With scan_en free in the layout flow, time its paths at the shift rate of shift mode only, not at
# the core rate, which a tree across the die can't meet and no operation needs. Hold stays timed.
if {[info exists ::scan_free] && $::scan_free} {
  set_false_path -setup -from [get_ports scan_en]
}
