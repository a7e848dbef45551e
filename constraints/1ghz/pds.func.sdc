# CLOCKS
create_clock -name clk_core -period 1000 [get_ports clk_core]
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

# Scan ports are still timed, with release 1.1's 300 ps outside (30% of the
# grade's 1.0 ns period), because the last flop of each chain drives its
# scan_out in this mode too.
set scan_port_delay 300

# Core-clock port budgets of the 1 GHz grade: the outside keeps the share of
# the period that it has in the 850 MHz part (specification, 1 GHz grade)
set budget(hdr) 451
set budget(evt) 502
set budget(dec) 400
set budget(ack) 553
set budget(cls) 553

source [file join [file dirname [info script]] pds.common.sdc]
