# PDS engine top level of the 1 GHz speed grade: limits from the specification
kind = "block"
kit = "asap7"
cells = 30000                  # ceiling: twice the top's own estimate of 15,000 cells

# Functional mode clocks: the core at 1 GHz, the MAC and register clocks as
# in release 1.1
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_mac"
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_mac"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "clk_reg"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Port budgets by interface, functional mode. The core-clock interfaces keep
# the outside's share of the period of the 850 MHz part: headers 45.1%,
# events 50.2%, decisions 40.0%, acknowledgments and closes 55.3%.
[[timing.port]]
name = "hdr_*"
modes = ["func"]
input_ns = [0.0, 0.451]
output_ns = [0.0, 0.451]

[[timing.port]]
name = "evt_*"
modes = ["func"]
input_ns = [0.0, 0.502]
output_ns = [0.0, 0.502]

[[timing.port]]
name = "pld_*"
modes = ["func"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]

[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "ack_*"
modes = ["func"]
input_ns = [0.0, 0.553]
output_ns = [0.0, 0.553]

[[timing.port]]
name = "cls_*"
modes = ["func"]
input_ns = [0.0, 0.553]
output_ns = [0.0, 0.553]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Static IR drop: the top's share of 2.5% per rail, split afresh from the
# measured drops of release 1.1 scaled by power
[limits]
ir_drop_pct = 2.2

# Register files at 1.5 mW at 850 MHz, scaled by the access rate
[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 1.77
macro_mw.fakeregfile_64x64 = 1.77

# Signals on M1 to M7, supplies up to M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# One header per cycle at 1 GHz
[[goal]]
figure = "bench_header_mpps"
min = 1000.0

# Header accepted to delivery decision, without contention
[[goal]]
figure = "bench_decision_latency_cycles"
max = 14

# Drop-in for release 1.1: its top outline of 381.72 x 236.25 um
[[goal]]
figure = "die_area_um2"
max = 90500
