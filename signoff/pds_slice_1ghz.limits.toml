# Context slice of the 1 GHz speed grade: limits from the specification
kind = "block"
kit = "asap7"
cells = 44000                  # ceiling: twice the estimate of 22,000 cells

# Core clock, functional mode: 1 GHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

# Core clock, scan shift at 100 MHz
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Static IR drop: the slice's share of 2.5% per rail, split afresh from the
# measured drops of release 1.1 scaled by power (about 0.24% here, 2.16% at
# the top)
[limits]
ir_drop_pct = 0.3

# Register files at 1.5 mW at 850 MHz, scaled by the access rate
[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 1.77

# Slices route and carry supplies on M1 to M5
[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Drop-in for release 1.1: its slice outline of 178.20 x 69.39 um
[[goal]]
figure = "die_area_um2"
max = 12420
