# Shift mode that leaves out the clock-path slew limit

create_clock -name clk -period 40.0 [get_ports clk]
