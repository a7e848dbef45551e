# CLOCKS
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# SCAN ENABLE
# Functional mode holds the shift enable low, so every scan flop takes its data
# input and every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

set scan_port_delay 300

# Split of the 1000 ps period at the slice pins (specification, 1 GHz grade)
set slice_port_budget 600
set slice_reset_budget 468

source [file join [file dirname [info script]] pds_slice.common.sdc]
