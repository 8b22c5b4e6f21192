# Clock with a clock-path slew limit

create_clock -name clk -period 10.0 [get_ports clk]
set_max_transition 0.4 -clock_path [get_clocks clk]
