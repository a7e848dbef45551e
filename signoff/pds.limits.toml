# PDS engine top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 30000                  # ceiling: twice the top's own estimate of 15,000 cells

# Functional mode clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.176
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

# Port budgets by interface, functional mode
[[timing.port]]
name = "hdr_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "evt_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "pld_*"
modes = ["func"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]

[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "ack_*"
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

[[timing.port]]
name = "cls_*"
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Static IR drop: the top's share of 2.5% per rail
[limits]
ir_drop_pct = 2.0

[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeregfile_64x64 = 1.5

# Signals on M1 to M7, supplies up to M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# One header per cycle at 850 MHz
[[goal]]
figure = "bench_header_mpps"
min = 850.0

# Header accepted to delivery decision, without contention
[[goal]]
figure = "bench_decision_latency_cycles"
max = 14

# Outline from four slices within their outline goal, the specification's
# edge gaps, 12 um channel and 85 um spine, nearest 1.6:1
[[goal]]
figure = "die_area_um2"
max = 90500
