# Steps of the layout tool beyond OpenROAD's commands that only the ECO
# stages use, sourced after the layout hooks.

# Hold repair of endpoints that miss, and of no others. At a margin of 0 the
# repair still pads ends that meet hold narrowly, which an ECO must leave as
# they stand.
proc repair_missed_hold {} {
  repair_timing -hold -hold_margin 0 -hold_missed_only
}
