# CLOCKS
create_clock -name clk_core -period 1176 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# SCAN ENABLE
# Functional mode holds the shift enable low, so every scan flop takes its data
# input and every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

set scan_port_delay 300

source [file join [file dirname [info script]] pds_slice.common.sdc]
