# Context slice (hardened partition): limits from the specification
kind = "block"
kit = "asap7"
cells = 44000                  # ceiling: twice the estimate of 22,000 cells

# Core clock, functional mode: 850 MHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# Core clock, scan shift at 100 MHz
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Static IR drop: the slice's share of 2.5% per rail
[limits]
ir_drop_pct = 0.5

[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 1.5

# Slices route and carry supplies on M1 to M5
[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Outline at the specification's 53% utilization: 6,245 um2 of routed cells,
# taps and macros at RTL freeze need a core of 11,783 um2, and half a point
# is left for the routed area's movement (52.5%, a die of 12,420 um2)
[[goal]]
figure = "die_area_um2"
max = 12420
