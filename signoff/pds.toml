include = "signoff/pds.limits.toml"
design = "design.json"

# The slice's views, from its own build; -D slice_views=... points at others.
[vars]
slice_views = "build/pds_slice/abstract"

[files]
synth = "build/pds/synth/pds.v"
def = "build/pds/final/pds.def"
gds = "build/pds/final/pds.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pds.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pds.shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.sv"]

[[macro]]
name = "pds_slice"
lef = "$slice_views/pds_slice.lef"
gds = "build/pds_slice/final/pds_slice.gds"
lib = { slow = "$slice_views/pds_slice_SS.lib", typical = "$slice_views/pds_slice_TT.lib", fast = "$slice_views/pds_slice_FF.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, so in the RTL scan_in drives nothing and scan_out is tied low"

# PORT BUDGETS
# Shift mode keeps the functional budgets on the functional ports. Scan ports
# get 300 ps in functional mode, where the last flop of a chain still drives
# its port, and 4 ns in shift mode.
[[timing.port]]
name = ["hdr_*"]
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["evt_*"]
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["pld_*"]
modes = ["shift"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]

[[timing.port]]
name = ["dec_*"]
modes = ["shift"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["ack_*", "cls_*"]
modes = ["shift"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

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
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
