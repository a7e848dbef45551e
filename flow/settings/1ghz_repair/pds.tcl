# Release 2.2: release 2.1's top settings, with the spare clock buffers at
# their tree nets.
source [file join [file dirname [info script]] .. 1ghz_spares pds.tcl]

# SPARE CLOCK BUFFERS (flow/spare_procs.tcl)
# A spare group's buffer placed at the group hangs its whole input wire on
# the tree net it takes. On the first layout of release 2.2 group r1c6's
# buffer stood 75 um from the BUFx4 that drives its net, the 18 registers of
# the leaf below that net came 30 ps after every other register at SS, and
# the flat clk_core skew reached 111.4 ps. Each buffer therefore stands by
# its net's driver and drives the wire to its group itself. That gave the
# far groups' flops up to 113 ps of clock slew at TT (60 allowed), and a
# BUFx12f in its place still 72 ps, since the wire's resistance sets it. A
# group more than 30 um from its buffer therefore gets a second buffer
# halfway along the wire once the tree is evened out. At the group's centre
# instead, the second buffer put the far groups' flops 20 ps later and the
# flat skew reached 104.5 ps at SS.
set spare_clock_buffer_at_driver 1
set spare_clock_repeat_distance 30

# HOLD ON INPUT PATHS (flow/eco.tcl)
# Flat timing through the slices reads the input paths into the register
# files about 6 ps worse in hold at FF than the top alone: on the third
# layout of release 2.2 ack_ready into the acknowledgment queue's read
# enable kept +5.0 ps at the top and -1.0 ps flat, with +28.4 ps of setup at
# the top. Hold repair at a margin of 12 ps added 937 cells elsewhere and
# left that path as it was, so input paths under 12 ps of hold take slower
# threshold voltages instead, while 10 ps of setup stays.
set eco_port_hold 12
set eco_port_hold_setup 10

# SLICE CLOCK PINS (flow/clock_procs.tcl)
# The port budgets count from the register clock pin nearest the mean
# arrival. The top alone takes that mean over its own registers, flat
# timing over the slices' registers too, which are most of them, and the
# allowance set the slices' registers 15 ps after the top's. On the fourth
# layout of release 2.2 the top alone read +7.2 ps of setup on cls_ready into
# the close queue's read enable and flat timing -11.6 ps, with the slices'
# registers 18.9 ps after the top's on average. The slices' registers are
# now balanced to the top's mean itself.
set block_clock_allowance 0
