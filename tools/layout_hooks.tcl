# Settings and steps of the layout tool beyond OpenROAD's commands, sourced
# by every layout stage once the design is loaded. The flow calls the procs
# below by these names only.

# Repairs sharpen the edges of nets over and into hardened blocks against
# neighbours that switch, which no limit of the project asks for. At the top
# that put 14,000 buffers on the global routes and overflowed them.
set_signoff_parts -noise_cures 0

# CLOCK TREE
# The tree builder spends skew on setup unless -max_skew bounds it.
proc clock_tree_options {max_skew} {
  return [list -max_skew $max_skew]
}

# Evens out a standing tree once its sinks or port budgets have changed.
proc even_clock_trees {max_skew} {
  repair_clock_tree -max_skew $max_skew
}

# HOLD REPAIR
# By default the repair also pads ends that already meet the hold margin, for
# coupling and variation, which no limit of the project asks for. Where
# hold_margin_only is set, it repairs only the ends below the margin.
proc hold_repair_options {} {
  if {[info exists ::hold_margin_only] && $::hold_margin_only} {
    return [list -hold_missed_only]
  }
  return {}
}

# ROUTING
# Holds nets to a range of layers in the routers and the repairs.
proc hold_net_layers {layers names} {
  set_net_routing -layers $layers $names
}

# Whether the global routes fit the real tracks, which the router's own
# overflow, counted against the adjusted capacity, does not tell.
proc routes_fit_tracks {report} {
  return [check_routability -report_file $report]
}

# Router markers on the routed layout, written to a report.
proc check_routed_layout {report} {
  detailed_route -check_only -output_drc $report
}
