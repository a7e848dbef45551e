create_clock -name clk_core -period 1176 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_input_delay -clock clk_core 100 [get_ports din]
set_output_delay -clock clk_core 100 [get_ports dout]
