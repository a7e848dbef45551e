# Release 2.2: release 2.1's slice settings.
source [file join [file dirname [info script]] .. 1ghz_spares pds_slice.tcl]

# HOLD REPAIR ON GLOBAL ROUTES (flow/route.tcl)
# The repair pads ends that already meet the 10 ps hold margin, for coupling
# that no limit asks for. On the first layout of release 2.2 that put 635
# buffers (0.6% of the cell area) into the slice at global route, and the
# routed slice stood at 53.7% with spares against 53.5%. Here it repairs the
# ends below the margin alone.
set hold_margin_only 1

# PORT BUFFERS (flow/place.tcl)
# On the second layout of release 2.2 the setup repair at placement took the
# buffers of cnt_wdata[3] and cnt_wdata[4] out and hung a gate on each port
# beside a new buffer, which sign-off's port-buffer rule refuses. The nets
# from the ports to their buffers are held from then on.
set hold_port_buffers 1
