# Release 2.2: release 2.1's top settings, with the spare clock buffers at
# their tree nets.
source [file join [file dirname [info script]] .. 1ghz_spares pds.tcl]

# SPARE CLOCK BUFFERS (flow/spare_procs.tcl)
# A spare group's buffer placed at the group hangs its whole input wire on
# the tree net it takes. On the first layout of release 2.2 group r1c6's
# buffer stood 75 um from the BUFx4 that drives its net, the 18 registers of
# the leaf below that net came 30 ps after every other register at SS, and
# the flat clk_core skew reached 111.4 ps. Each buffer therefore stands by
# its net's driver and drives the wire to its group itself.
set spare_clock_buffer_at_driver 1
