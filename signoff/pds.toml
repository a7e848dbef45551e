include = "signoff/pds.limits.toml"
design = "design.json"

# The slice's views, from its own build; -D slice_views=... points at others.
[vars]
slice_views = "build/pds_slice/abstract"

[files]
synth = "build/pds/synth/pds.v"
def = "build/pds/eco/pds.def"
gds = "build/pds/eco/pds.gds"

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

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
reason = "outside pins, asserted at once and released through a pds_reset_sync in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_port.acknowledge"]
reason = "the register port's request and acknowledge levels, each through a pds_sync in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_rdata"]
reason = "read data held in the core until the request falls, and taken on clk_reg under an enable that follows the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write", "u_reg_port.request_word", "u_reg_port.request_wdata"]
reason = "direction, word and data taken on clk_reg with the request and held while it is high, and taken on clk_core under a clock gate that follows the synchronized request"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["hdr_dst_pdc", "reg_addr[0]", "reg_addr[1]"]
reason = "the destination PDC is not used by the block, and accesses are whole words"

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

# POWER
# Bump sites of the plan over the M9 straps of the grid, as written by
# scripts/power_sources.py from the top's grid.
[power.sources]
# VDD: 35 bumps
VDD = [
  ["M9", 25.896, 8.201], ["M9", 25.896, 14.201], ["M9", 25.896, 20.201],
  ["M9", 25.896, 58.201], ["M9", 25.896, 64.201], ["M9", 25.896, 70.201],
  ["M9", 25.896, 108.201], ["M9", 25.896, 114.201], ["M9", 25.896, 120.201],
  ["M9", 25.896, 158.201], ["M9", 25.896, 164.201], ["M9", 25.896, 170.201],
  ["M9", 25.896, 208.201], ["M9", 25.896, 214.201], ["M9", 25.896, 220.201],
  ["M9", 77.096, 8.201], ["M9", 77.096, 14.201], ["M9", 77.096, 20.201],
  ["M9", 77.096, 58.201], ["M9", 77.096, 64.201], ["M9", 77.096, 70.201],
  ["M9", 77.096, 108.201], ["M9", 77.096, 114.201], ["M9", 77.096, 120.201],
  ["M9", 77.096, 158.201], ["M9", 77.096, 164.201], ["M9", 77.096, 170.201],
  ["M9", 77.096, 208.201], ["M9", 77.096, 214.201], ["M9", 77.096, 220.201],
  ["M9", 128.296, 8.201], ["M9", 128.296, 14.201], ["M9", 128.296, 20.201],
  ["M9", 128.296, 58.201], ["M9", 128.296, 64.201], ["M9", 128.296, 70.201],
  ["M9", 128.296, 108.201], ["M9", 128.296, 114.201], ["M9", 128.296, 120.201],
  ["M9", 128.296, 158.201], ["M9", 128.296, 164.201], ["M9", 128.296, 170.201],
  ["M9", 128.296, 208.201], ["M9", 128.296, 214.201], ["M9", 128.296, 220.201],
  ["M9", 179.496, 8.201], ["M9", 179.496, 14.201], ["M9", 179.496, 20.201],
  ["M9", 179.496, 58.201], ["M9", 179.496, 64.201], ["M9", 179.496, 70.201],
  ["M9", 179.496, 108.201], ["M9", 179.496, 114.201], ["M9", 179.496, 120.201],
  ["M9", 179.496, 158.201], ["M9", 179.496, 164.201], ["M9", 179.496, 170.201],
  ["M9", 179.496, 208.201], ["M9", 179.496, 214.201], ["M9", 179.496, 220.201],
  ["M9", 230.696, 8.201], ["M9", 230.696, 14.201], ["M9", 230.696, 20.201],
  ["M9", 230.696, 58.201], ["M9", 230.696, 64.201], ["M9", 230.696, 70.201],
  ["M9", 230.696, 108.201], ["M9", 230.696, 114.201], ["M9", 230.696, 120.201],
  ["M9", 230.696, 158.201], ["M9", 230.696, 164.201], ["M9", 230.696, 170.201],
  ["M9", 230.696, 208.201], ["M9", 230.696, 214.201], ["M9", 230.696, 220.201],
  ["M9", 281.896, 8.201], ["M9", 281.896, 14.201], ["M9", 281.896, 20.201],
  ["M9", 281.896, 58.201], ["M9", 281.896, 64.201], ["M9", 281.896, 70.201],
  ["M9", 281.896, 108.201], ["M9", 281.896, 114.201], ["M9", 281.896, 120.201],
  ["M9", 281.896, 158.201], ["M9", 281.896, 164.201], ["M9", 281.896, 170.201],
  ["M9", 281.896, 208.201], ["M9", 281.896, 214.201], ["M9", 281.896, 220.201],
  ["M9", 333.096, 8.201], ["M9", 333.096, 14.201], ["M9", 333.096, 20.201],
  ["M9", 333.096, 58.201], ["M9", 333.096, 64.201], ["M9", 333.096, 70.201],
  ["M9", 333.096, 108.201], ["M9", 333.096, 114.201], ["M9", 333.096, 120.201],
  ["M9", 333.096, 158.201], ["M9", 333.096, 164.201], ["M9", 333.096, 170.201],
  ["M9", 333.096, 208.201], ["M9", 333.096, 214.201], ["M9", 333.096, 220.201],
]
# VSS: 32 bumps
VSS = [
  ["M9", 13.096, 33.064], ["M9", 13.096, 39.064], ["M9", 13.096, 45.064],
  ["M9", 13.096, 83.064], ["M9", 13.096, 89.064], ["M9", 13.096, 95.064],
  ["M9", 13.096, 133.064], ["M9", 13.096, 139.064], ["M9", 13.096, 145.064],
  ["M9", 13.096, 183.064], ["M9", 13.096, 189.064], ["M9", 13.096, 195.064],
  ["M9", 64.296, 33.064], ["M9", 64.296, 39.064], ["M9", 64.296, 45.064],
  ["M9", 64.296, 83.064], ["M9", 64.296, 89.064], ["M9", 64.296, 95.064],
  ["M9", 64.296, 133.064], ["M9", 64.296, 139.064], ["M9", 64.296, 145.064],
  ["M9", 64.296, 183.064], ["M9", 64.296, 189.064], ["M9", 64.296, 195.064],
  ["M9", 115.496, 33.064], ["M9", 115.496, 39.064], ["M9", 115.496, 45.064],
  ["M9", 115.496, 83.064], ["M9", 115.496, 89.064], ["M9", 115.496, 95.064],
  ["M9", 115.496, 133.064], ["M9", 115.496, 139.064], ["M9", 115.496, 145.064],
  ["M9", 115.496, 183.064], ["M9", 115.496, 189.064], ["M9", 115.496, 195.064],
  ["M9", 166.696, 33.064], ["M9", 166.696, 39.064], ["M9", 166.696, 45.064],
  ["M9", 166.696, 83.064], ["M9", 166.696, 89.064], ["M9", 166.696, 95.064],
  ["M9", 166.696, 133.064], ["M9", 166.696, 139.064], ["M9", 166.696, 145.064],
  ["M9", 166.696, 183.064], ["M9", 166.696, 189.064], ["M9", 166.696, 195.064],
  ["M9", 217.896, 33.064], ["M9", 217.896, 39.064], ["M9", 217.896, 45.064],
  ["M9", 217.896, 83.064], ["M9", 217.896, 89.064], ["M9", 217.896, 95.064],
  ["M9", 217.896, 133.064], ["M9", 217.896, 139.064], ["M9", 217.896, 145.064],
  ["M9", 217.896, 183.064], ["M9", 217.896, 189.064], ["M9", 217.896, 195.064],
  ["M9", 269.096, 33.064], ["M9", 269.096, 39.064], ["M9", 269.096, 45.064],
  ["M9", 269.096, 83.064], ["M9", 269.096, 89.064], ["M9", 269.096, 95.064],
  ["M9", 269.096, 133.064], ["M9", 269.096, 139.064], ["M9", 269.096, 145.064],
  ["M9", 269.096, 183.064], ["M9", 269.096, 189.064], ["M9", 269.096, 195.064],
  ["M9", 320.296, 33.064], ["M9", 320.296, 39.064], ["M9", 320.296, 45.064],
  ["M9", 320.296, 83.064], ["M9", 320.296, 89.064], ["M9", 320.296, 95.064],
  ["M9", 320.296, 133.064], ["M9", 320.296, 139.064], ["M9", 320.296, 145.064],
  ["M9", 320.296, 183.064], ["M9", 320.296, 189.064], ["M9", 320.296, 195.064],
  ["M9", 371.496, 33.064], ["M9", 371.496, 39.064], ["M9", 371.496, 45.064],
  ["M9", 371.496, 83.064], ["M9", 371.496, 89.064], ["M9", 371.496, 95.064],
  ["M9", 371.496, 133.064], ["M9", 371.496, 139.064], ["M9", 371.496, 145.064],
  ["M9", 371.496, 183.064], ["M9", 371.496, 189.064], ["M9", 371.496, 195.064],
]
