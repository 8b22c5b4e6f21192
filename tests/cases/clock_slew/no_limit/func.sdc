# Clock without a clock-path slew limit

create_clock -name clk -period 10.0 [get_ports clk]
set_max_transition 1.5 [current_design]
