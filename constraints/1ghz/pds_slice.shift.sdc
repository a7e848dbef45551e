# CLOCKS
# Scan shift runs the core clock at 100 MHz.
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# SCAN ENABLE
# Shift mode holds the shift enable high, so every chain shifts and every clock
# gate passes its clock.
set_case_analysis 1 [get_ports scan_en]

set scan_port_delay 4000

# Shift mode keeps release 1.1's split at the slice pins
set slice_port_budget 700
set slice_reset_budget 550

source [file join [file dirname [info script]] pds_slice.common.sdc]
