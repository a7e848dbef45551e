# CLOCKS
# Scan shift runs every clock at 100 MHz.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_mac -period 10000 [get_ports clk_mac]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]

set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -setup 38 [get_clocks clk_mac]
set_clock_uncertainty -setup 300 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_mac clk_reg}]

# SCAN ENABLE
# Shift mode holds the shift enable high, so every chain shifts and every clock
# gate passes its clock.
set_case_analysis 1 [get_ports scan_en]

set scan_port_delay 4000

# Shift mode keeps release 1.1's budgets on the functional ports
set budget(hdr) 530
set budget(evt) 590
set budget(dec) 470
set budget(ack) 650
set budget(cls) 650

source [file join [file dirname [info script]] pds.common.sdc]
