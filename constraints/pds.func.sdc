# CLOCKS
create_clock -name clk_core -period 1176 [get_ports clk_core]
create_clock -name clk_mac -period 1280 [get_ports clk_mac]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]

set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -setup 38 [get_clocks clk_mac]
set_clock_uncertainty -setup 300 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_mac clk_reg}]

# SCAN ENABLE
# Functional mode holds the shift enable low, so every scan flop takes its data
# input and every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# Scan ports are still timed, at a quarter of the core period, because the last
# flop of each chain drives its scan_out in this mode too.
set scan_port_delay 300

source [file join [file dirname [info script]] pds.common.sdc]
