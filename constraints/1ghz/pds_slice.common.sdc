# PORT DRIVERS AND LOADS
# A timing view is written without port drivers, because the top's own buffers
# drive the slice pins: set timing_view to 1 before reading this file for that.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register file view is typical only, so its arcs take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# PORT BUDGETS
# Every slice port is registered on both sides: the top's dispatch register
# feeds the slice input register, the slice output register feeds the top's
# merge registers, and the counter and reset signals also come from and go to
# registers. Of the 1000 ps period of the 1 GHz grade the top takes 600 ps
# (60%, as at 850 MHz), for its clock to output, up to about 300 um of
# buffered spine wire to the far slice and, on outputs, the merge gates and
# setup. The slice keeps 400 ps, less 35 ps of uncertainty, for one buffer and
# its pin-side register.
#
# The reset keeps the 850 MHz part's shares: the top takes 468 ps from its
# synchronizer to the four slices, and the slice keeps 532 ps for its own
# reset tree. The mode's file sets both figures (slice_port_budget,
# slice_reset_budget): shift mode keeps release 1.1's 700 and 550 ps.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]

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

# Reset
set_port_budget $core_outside $slice_reset_budget rst_core_n

# Events in
set_port_budget $core_outside $slice_port_budget in_*

# Decisions, acknowledgments and close records out
set_port_budget $core_outside $slice_port_budget dec_*
set_port_budget $core_outside $slice_port_budget ack_*
set_port_budget $core_outside $slice_port_budget cls_*

# Status, configuration and counters
set_port_budget $core_outside $slice_port_budget {init_done reclaim_req cfg_* cnt_*}

# Scan chains
set_port_budget $core_outside $scan_port_delay {scan_in* scan_out*}
