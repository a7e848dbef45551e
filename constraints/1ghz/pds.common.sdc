# PORT DRIVERS AND LOADS
# The hand-off timing model is written without port drivers, since the chip's
# own cells drive the pins: set timing_view to 1 before reading this file for
# that.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register file views are typical only, so their arcs take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers, so the outside
# world sees the same time at every port of one clock.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set mac_outside [at_mean_arrival clk_mac]
set reg_outside [at_mean_arrival clk_reg]

proc set_port_budget {outside budget names} {
  set inputs [get_ports -quiet -filter "direction == input" $names]
  set outputs [get_ports -quiet -filter "direction == output" $names]
  if {[llength $inputs] + [llength $outputs] == 0} {
    error "no port matches $names"
  }
  if {[llength $inputs] > 0} {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs] > 0} {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# Headers and decisions
set_port_budget $core_outside $budget(hdr) hdr_*
set_port_budget $core_outside $budget(dec) dec_*

# Send events, acknowledgments and close records
set_port_budget $core_outside $budget(evt) evt_*
set_port_budget $core_outside $budget(ack) ack_*
set_port_budget $core_outside $budget(cls) cls_*

# Payload bus
set_port_budget $mac_outside 510 pld_*

# Register port
set_port_budget $reg_outside 5000 reg_*

# Scan chains
# Chains are numbered as stitched: the four slices' clk_core chains, then the
# top's clk_core, clk_mac and clk_reg chains. Each chain's ports are timed on
# the clock of its flops.
set chain_clocks [concat [lrepeat 76 core] [lrepeat 6 mac] [lrepeat 1 reg]]
set scan_ports(core) {}
set scan_ports(mac) {}
set scan_ports(reg) {}
set chain 0
foreach clock $chain_clocks {
  lappend scan_ports($clock) "scan_in\[$chain\]" "scan_out\[$chain\]"
  incr chain
}
set_port_budget $core_outside $scan_port_delay $scan_ports(core)
set_port_budget $mac_outside $scan_port_delay $scan_ports(mac)
set_port_budget $reg_outside $scan_port_delay $scan_ports(reg)

# ASYNCHRONOUS RESETS
# Both resets are asserted without a clock and released through a synchronizer
# in their own domain, so they keep no hold relation to any clock. The bound of
# one core period of the 1 GHz grade holds the assertion path to the
# synchronizers short.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# REGISTER PORT CROSSING
# Request and acknowledge cross between clk_reg and clk_core through two-flop
# synchronizers, and the address and data words are held stable while they do.
# The clocks are asynchronous, so the crossing keeps no hold relation, and one
# core period of the 1 GHz grade bounds the held words so that they settle before the
# synchronized request or acknowledge that qualifies them.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
