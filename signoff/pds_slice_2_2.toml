include = "signoff/pds_slice_1ghz.limits.toml"
design = "build/repair/designs/pds_slice.json"

# Release 2.2: release 2.1's slice with the retention repair, built afresh in
# release 1.1's outline, pins and pin order.
[files]
synth = "build/repair/pds_slice/synth/pds_slice.v"
def = "build/repair/pds_slice/final/pds_slice.def"
gds = "build/repair/pds_slice/final/pds_slice.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/1ghz/pds_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1ghz/pds_slice.shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

# The top's close queue stands in the bench around the slice.
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.sv"]

# SLICE BENCH
# The slice's counters at its own pins. In the top the counter write strobe
# never meets a reset of one edge, so only this bench shows that the reset
# wins over a write in the same cycle.
[[extra_bench]]
top = "pds_slice_counter_tb"
files = ["build/repair/src/tb/pds_slice_counter_tb.sv"]
plusargs = ["+test=slice_counters"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, so in the RTL scan_in drives nothing and scan_out is tied low"

# PORT BUDGETS
# The top has no locked budgets for the slice pins. These are the split of one
# core period between the top and the slice, as the specification derives it:
# in functional mode of the grade's 1.0 ns, in shift mode release 1.1's.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["rst_core_n"]
modes = ["func"]
input_ns = [0.0, 0.468]

[[timing.port]]
name = ["rst_core_n"]
modes = ["shift"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
