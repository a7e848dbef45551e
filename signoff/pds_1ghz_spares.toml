include = "signoff/pds_1ghz.limits.toml"
design = "build/1ghz/design.json"

# Release 2.1: the 1 GHz grade's top with spare cells, built afresh in
# release 1.1's outline, pins and pin order.

# Release 2.1's slice views; -D slice_views=... points at others.
[vars]
slice_views = "build/1ghz_spares/pds_slice/abstract"

[files]
synth = "build/1ghz_spares/pds/synth/pds.v"
def = "build/1ghz_spares/pds/eco/pds.def"
gds = "build/1ghz_spares/pds/eco/pds.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/1ghz/pds.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1ghz/pds.shift.sdc"]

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
gds = "build/1ghz_spares/pds_slice/final/pds_slice.gds"
report = "build/signoff/pds_slice_1ghz_spares/report.json"
lib = { slow = "$slice_views/pds_slice_SS.lib", typical = "$slice_views/pds_slice_TT.lib", fast = "$slice_views/pds_slice_FF.lib" }

# QUEUE STATUS BENCH
# STATUS close entries read after each close record held back and after
# each one taken, against the records seen at the port.
[[extra_bench]]
top = "pds_queue_status_tb"
files = ["build/eco/src/tb/pds_tb_pkg.sv", "build/eco/src/tb/pds_queue_status_tb.sv"]
plusargs = ["+test=close_entries"]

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
# Shift mode keeps release 1.1's budgets on the functional ports. Scan ports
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
  ["M9", 21.896, 8.201], ["M9", 21.896, 14.201], ["M9", 21.896, 20.201],
  ["M9", 25.096, 8.201], ["M9", 25.096, 14.201], ["M9", 25.096, 20.201],
  ["M9", 28.296, 8.201], ["M9", 28.296, 14.201], ["M9", 28.296, 20.201],
  ["M9", 31.496, 8.201], ["M9", 31.496, 14.201], ["M9", 31.496, 20.201],
  ["M9", 34.696, 8.201], ["M9", 34.696, 14.201], ["M9", 34.696, 20.201],
  ["M9", 21.896, 58.201], ["M9", 21.896, 64.201], ["M9", 21.896, 70.201],
  ["M9", 25.096, 58.201], ["M9", 25.096, 64.201], ["M9", 25.096, 70.201],
  ["M9", 28.296, 58.201], ["M9", 28.296, 64.201], ["M9", 28.296, 70.201],
  ["M9", 31.496, 58.201], ["M9", 31.496, 64.201], ["M9", 31.496, 70.201],
  ["M9", 34.696, 58.201], ["M9", 34.696, 64.201], ["M9", 34.696, 70.201],
  ["M9", 21.896, 108.201], ["M9", 21.896, 114.201], ["M9", 21.896, 120.201],
  ["M9", 25.096, 108.201], ["M9", 25.096, 114.201], ["M9", 25.096, 120.201],
  ["M9", 28.296, 108.201], ["M9", 28.296, 114.201], ["M9", 28.296, 120.201],
  ["M9", 31.496, 108.201], ["M9", 31.496, 114.201], ["M9", 31.496, 120.201],
  ["M9", 34.696, 108.201], ["M9", 34.696, 114.201], ["M9", 34.696, 120.201],
  ["M9", 21.896, 158.201], ["M9", 21.896, 164.201], ["M9", 21.896, 170.201],
  ["M9", 25.096, 158.201], ["M9", 25.096, 164.201], ["M9", 25.096, 170.201],
  ["M9", 28.296, 158.201], ["M9", 28.296, 164.201], ["M9", 28.296, 170.201],
  ["M9", 31.496, 158.201], ["M9", 31.496, 164.201], ["M9", 31.496, 170.201],
  ["M9", 34.696, 158.201], ["M9", 34.696, 164.201], ["M9", 34.696, 170.201],
  ["M9", 21.896, 208.201], ["M9", 21.896, 214.201], ["M9", 21.896, 220.201],
  ["M9", 25.096, 208.201], ["M9", 25.096, 214.201], ["M9", 25.096, 220.201],
  ["M9", 28.296, 208.201], ["M9", 28.296, 214.201], ["M9", 28.296, 220.201],
  ["M9", 31.496, 208.201], ["M9", 31.496, 214.201], ["M9", 31.496, 220.201],
  ["M9", 34.696, 208.201], ["M9", 34.696, 214.201], ["M9", 34.696, 220.201],
  ["M9", 73.096, 8.201], ["M9", 73.096, 14.201], ["M9", 73.096, 20.201],
  ["M9", 76.296, 8.201], ["M9", 76.296, 14.201], ["M9", 76.296, 20.201],
  ["M9", 79.496, 8.201], ["M9", 79.496, 14.201], ["M9", 79.496, 20.201],
  ["M9", 82.696, 8.201], ["M9", 82.696, 14.201], ["M9", 82.696, 20.201],
  ["M9", 85.896, 8.201], ["M9", 85.896, 14.201], ["M9", 85.896, 20.201],
  ["M9", 73.096, 58.201], ["M9", 73.096, 64.201], ["M9", 73.096, 70.201],
  ["M9", 76.296, 58.201], ["M9", 76.296, 64.201], ["M9", 76.296, 70.201],
  ["M9", 79.496, 58.201], ["M9", 79.496, 64.201], ["M9", 79.496, 70.201],
  ["M9", 82.696, 58.201], ["M9", 82.696, 64.201], ["M9", 82.696, 70.201],
  ["M9", 85.896, 58.201], ["M9", 85.896, 64.201], ["M9", 85.896, 70.201],
  ["M9", 73.096, 108.201], ["M9", 73.096, 114.201], ["M9", 73.096, 120.201],
  ["M9", 76.296, 108.201], ["M9", 76.296, 114.201], ["M9", 76.296, 120.201],
  ["M9", 79.496, 108.201], ["M9", 79.496, 114.201], ["M9", 79.496, 120.201],
  ["M9", 82.696, 108.201], ["M9", 82.696, 114.201], ["M9", 82.696, 120.201],
  ["M9", 85.896, 108.201], ["M9", 85.896, 114.201], ["M9", 85.896, 120.201],
  ["M9", 73.096, 158.201], ["M9", 73.096, 164.201], ["M9", 73.096, 170.201],
  ["M9", 76.296, 158.201], ["M9", 76.296, 164.201], ["M9", 76.296, 170.201],
  ["M9", 79.496, 158.201], ["M9", 79.496, 164.201], ["M9", 79.496, 170.201],
  ["M9", 82.696, 158.201], ["M9", 82.696, 164.201], ["M9", 82.696, 170.201],
  ["M9", 85.896, 158.201], ["M9", 85.896, 164.201], ["M9", 85.896, 170.201],
  ["M9", 73.096, 208.201], ["M9", 73.096, 214.201], ["M9", 73.096, 220.201],
  ["M9", 76.296, 208.201], ["M9", 76.296, 214.201], ["M9", 76.296, 220.201],
  ["M9", 79.496, 208.201], ["M9", 79.496, 214.201], ["M9", 79.496, 220.201],
  ["M9", 82.696, 208.201], ["M9", 82.696, 214.201], ["M9", 82.696, 220.201],
  ["M9", 85.896, 208.201], ["M9", 85.896, 214.201], ["M9", 85.896, 220.201],
  ["M9", 121.096, 8.201], ["M9", 121.096, 14.201], ["M9", 121.096, 20.201],
  ["M9", 124.296, 8.201], ["M9", 124.296, 14.201], ["M9", 124.296, 20.201],
  ["M9", 127.496, 8.201], ["M9", 127.496, 14.201], ["M9", 127.496, 20.201],
  ["M9", 130.696, 8.201], ["M9", 130.696, 14.201], ["M9", 130.696, 20.201],
  ["M9", 133.896, 8.201], ["M9", 133.896, 14.201], ["M9", 133.896, 20.201],
  ["M9", 121.096, 58.201], ["M9", 121.096, 64.201], ["M9", 121.096, 70.201],
  ["M9", 124.296, 58.201], ["M9", 124.296, 64.201], ["M9", 124.296, 70.201],
  ["M9", 127.496, 58.201], ["M9", 127.496, 64.201], ["M9", 127.496, 70.201],
  ["M9", 130.696, 58.201], ["M9", 130.696, 64.201], ["M9", 130.696, 70.201],
  ["M9", 133.896, 58.201], ["M9", 133.896, 64.201], ["M9", 133.896, 70.201],
  ["M9", 121.096, 108.201], ["M9", 121.096, 114.201], ["M9", 121.096, 120.201],
  ["M9", 124.296, 108.201], ["M9", 124.296, 114.201], ["M9", 124.296, 120.201],
  ["M9", 127.496, 108.201], ["M9", 127.496, 114.201], ["M9", 127.496, 120.201],
  ["M9", 130.696, 108.201], ["M9", 130.696, 114.201], ["M9", 130.696, 120.201],
  ["M9", 133.896, 108.201], ["M9", 133.896, 114.201], ["M9", 133.896, 120.201],
  ["M9", 121.096, 158.201], ["M9", 121.096, 164.201], ["M9", 121.096, 170.201],
  ["M9", 124.296, 158.201], ["M9", 124.296, 164.201], ["M9", 124.296, 170.201],
  ["M9", 127.496, 158.201], ["M9", 127.496, 164.201], ["M9", 127.496, 170.201],
  ["M9", 130.696, 158.201], ["M9", 130.696, 164.201], ["M9", 130.696, 170.201],
  ["M9", 133.896, 158.201], ["M9", 133.896, 164.201], ["M9", 133.896, 170.201],
  ["M9", 121.096, 208.201], ["M9", 121.096, 214.201], ["M9", 121.096, 220.201],
  ["M9", 124.296, 208.201], ["M9", 124.296, 214.201], ["M9", 124.296, 220.201],
  ["M9", 127.496, 208.201], ["M9", 127.496, 214.201], ["M9", 127.496, 220.201],
  ["M9", 130.696, 208.201], ["M9", 130.696, 214.201], ["M9", 130.696, 220.201],
  ["M9", 133.896, 208.201], ["M9", 133.896, 214.201], ["M9", 133.896, 220.201],
  ["M9", 172.296, 8.201], ["M9", 172.296, 14.201], ["M9", 172.296, 20.201],
  ["M9", 175.496, 8.201], ["M9", 175.496, 14.201], ["M9", 175.496, 20.201],
  ["M9", 178.696, 8.201], ["M9", 178.696, 14.201], ["M9", 178.696, 20.201],
  ["M9", 181.896, 8.201], ["M9", 181.896, 14.201], ["M9", 181.896, 20.201],
  ["M9", 185.096, 8.201], ["M9", 185.096, 14.201], ["M9", 185.096, 20.201],
  ["M9", 172.296, 58.201], ["M9", 172.296, 64.201], ["M9", 172.296, 70.201],
  ["M9", 175.496, 58.201], ["M9", 175.496, 64.201], ["M9", 175.496, 70.201],
  ["M9", 178.696, 58.201], ["M9", 178.696, 64.201], ["M9", 178.696, 70.201],
  ["M9", 181.896, 58.201], ["M9", 181.896, 64.201], ["M9", 181.896, 70.201],
  ["M9", 185.096, 58.201], ["M9", 185.096, 64.201], ["M9", 185.096, 70.201],
  ["M9", 172.296, 108.201], ["M9", 172.296, 114.201], ["M9", 172.296, 120.201],
  ["M9", 175.496, 108.201], ["M9", 175.496, 114.201], ["M9", 175.496, 120.201],
  ["M9", 178.696, 108.201], ["M9", 178.696, 114.201], ["M9", 178.696, 120.201],
  ["M9", 181.896, 108.201], ["M9", 181.896, 114.201], ["M9", 181.896, 120.201],
  ["M9", 185.096, 108.201], ["M9", 185.096, 114.201], ["M9", 185.096, 120.201],
  ["M9", 172.296, 158.201], ["M9", 172.296, 164.201], ["M9", 172.296, 170.201],
  ["M9", 175.496, 158.201], ["M9", 175.496, 164.201], ["M9", 175.496, 170.201],
  ["M9", 178.696, 158.201], ["M9", 178.696, 164.201], ["M9", 178.696, 170.201],
  ["M9", 181.896, 158.201], ["M9", 181.896, 164.201], ["M9", 181.896, 170.201],
  ["M9", 185.096, 158.201], ["M9", 185.096, 164.201], ["M9", 185.096, 170.201],
  ["M9", 172.296, 208.201], ["M9", 172.296, 214.201], ["M9", 172.296, 220.201],
  ["M9", 175.496, 208.201], ["M9", 175.496, 214.201], ["M9", 175.496, 220.201],
  ["M9", 178.696, 208.201], ["M9", 178.696, 214.201], ["M9", 178.696, 220.201],
  ["M9", 181.896, 208.201], ["M9", 181.896, 214.201], ["M9", 181.896, 220.201],
  ["M9", 185.096, 208.201], ["M9", 185.096, 214.201], ["M9", 185.096, 220.201],
  ["M9", 223.496, 8.201], ["M9", 223.496, 14.201], ["M9", 223.496, 20.201],
  ["M9", 226.696, 8.201], ["M9", 226.696, 14.201], ["M9", 226.696, 20.201],
  ["M9", 229.896, 8.201], ["M9", 229.896, 14.201], ["M9", 229.896, 20.201],
  ["M9", 233.096, 8.201], ["M9", 233.096, 14.201], ["M9", 233.096, 20.201],
  ["M9", 236.296, 8.201], ["M9", 236.296, 14.201], ["M9", 236.296, 20.201],
  ["M9", 223.496, 58.201], ["M9", 223.496, 64.201], ["M9", 223.496, 70.201],
  ["M9", 226.696, 58.201], ["M9", 226.696, 64.201], ["M9", 226.696, 70.201],
  ["M9", 229.896, 58.201], ["M9", 229.896, 64.201], ["M9", 229.896, 70.201],
  ["M9", 233.096, 58.201], ["M9", 233.096, 64.201], ["M9", 233.096, 70.201],
  ["M9", 236.296, 58.201], ["M9", 236.296, 64.201], ["M9", 236.296, 70.201],
  ["M9", 223.496, 108.201], ["M9", 223.496, 114.201], ["M9", 223.496, 120.201],
  ["M9", 226.696, 108.201], ["M9", 226.696, 114.201], ["M9", 226.696, 120.201],
  ["M9", 229.896, 108.201], ["M9", 229.896, 114.201], ["M9", 229.896, 120.201],
  ["M9", 233.096, 108.201], ["M9", 233.096, 114.201], ["M9", 233.096, 120.201],
  ["M9", 236.296, 108.201], ["M9", 236.296, 114.201], ["M9", 236.296, 120.201],
  ["M9", 223.496, 158.201], ["M9", 223.496, 164.201], ["M9", 223.496, 170.201],
  ["M9", 226.696, 158.201], ["M9", 226.696, 164.201], ["M9", 226.696, 170.201],
  ["M9", 229.896, 158.201], ["M9", 229.896, 164.201], ["M9", 229.896, 170.201],
  ["M9", 233.096, 158.201], ["M9", 233.096, 164.201], ["M9", 233.096, 170.201],
  ["M9", 236.296, 158.201], ["M9", 236.296, 164.201], ["M9", 236.296, 170.201],
  ["M9", 223.496, 208.201], ["M9", 223.496, 214.201], ["M9", 223.496, 220.201],
  ["M9", 226.696, 208.201], ["M9", 226.696, 214.201], ["M9", 226.696, 220.201],
  ["M9", 229.896, 208.201], ["M9", 229.896, 214.201], ["M9", 229.896, 220.201],
  ["M9", 233.096, 208.201], ["M9", 233.096, 214.201], ["M9", 233.096, 220.201],
  ["M9", 236.296, 208.201], ["M9", 236.296, 214.201], ["M9", 236.296, 220.201],
  ["M9", 271.496, 8.201], ["M9", 271.496, 14.201], ["M9", 271.496, 20.201],
  ["M9", 274.696, 8.201], ["M9", 274.696, 14.201], ["M9", 274.696, 20.201],
  ["M9", 277.896, 8.201], ["M9", 277.896, 14.201], ["M9", 277.896, 20.201],
  ["M9", 281.096, 8.201], ["M9", 281.096, 14.201], ["M9", 281.096, 20.201],
  ["M9", 284.296, 8.201], ["M9", 284.296, 14.201], ["M9", 284.296, 20.201],
  ["M9", 271.496, 58.201], ["M9", 271.496, 64.201], ["M9", 271.496, 70.201],
  ["M9", 274.696, 58.201], ["M9", 274.696, 64.201], ["M9", 274.696, 70.201],
  ["M9", 277.896, 58.201], ["M9", 277.896, 64.201], ["M9", 277.896, 70.201],
  ["M9", 281.096, 58.201], ["M9", 281.096, 64.201], ["M9", 281.096, 70.201],
  ["M9", 284.296, 58.201], ["M9", 284.296, 64.201], ["M9", 284.296, 70.201],
  ["M9", 271.496, 108.201], ["M9", 271.496, 114.201], ["M9", 271.496, 120.201],
  ["M9", 274.696, 108.201], ["M9", 274.696, 114.201], ["M9", 274.696, 120.201],
  ["M9", 277.896, 108.201], ["M9", 277.896, 114.201], ["M9", 277.896, 120.201],
  ["M9", 281.096, 108.201], ["M9", 281.096, 114.201], ["M9", 281.096, 120.201],
  ["M9", 284.296, 108.201], ["M9", 284.296, 114.201], ["M9", 284.296, 120.201],
  ["M9", 271.496, 158.201], ["M9", 271.496, 164.201], ["M9", 271.496, 170.201],
  ["M9", 274.696, 158.201], ["M9", 274.696, 164.201], ["M9", 274.696, 170.201],
  ["M9", 277.896, 158.201], ["M9", 277.896, 164.201], ["M9", 277.896, 170.201],
  ["M9", 281.096, 158.201], ["M9", 281.096, 164.201], ["M9", 281.096, 170.201],
  ["M9", 284.296, 158.201], ["M9", 284.296, 164.201], ["M9", 284.296, 170.201],
  ["M9", 271.496, 208.201], ["M9", 271.496, 214.201], ["M9", 271.496, 220.201],
  ["M9", 274.696, 208.201], ["M9", 274.696, 214.201], ["M9", 274.696, 220.201],
  ["M9", 277.896, 208.201], ["M9", 277.896, 214.201], ["M9", 277.896, 220.201],
  ["M9", 281.096, 208.201], ["M9", 281.096, 214.201], ["M9", 281.096, 220.201],
  ["M9", 284.296, 208.201], ["M9", 284.296, 214.201], ["M9", 284.296, 220.201],
  ["M9", 322.696, 8.201], ["M9", 322.696, 14.201], ["M9", 322.696, 20.201],
  ["M9", 325.896, 8.201], ["M9", 325.896, 14.201], ["M9", 325.896, 20.201],
  ["M9", 329.096, 8.201], ["M9", 329.096, 14.201], ["M9", 329.096, 20.201],
  ["M9", 332.296, 8.201], ["M9", 332.296, 14.201], ["M9", 332.296, 20.201],
  ["M9", 335.496, 8.201], ["M9", 335.496, 14.201], ["M9", 335.496, 20.201],
  ["M9", 322.696, 58.201], ["M9", 322.696, 64.201], ["M9", 322.696, 70.201],
  ["M9", 325.896, 58.201], ["M9", 325.896, 64.201], ["M9", 325.896, 70.201],
  ["M9", 329.096, 58.201], ["M9", 329.096, 64.201], ["M9", 329.096, 70.201],
  ["M9", 332.296, 58.201], ["M9", 332.296, 64.201], ["M9", 332.296, 70.201],
  ["M9", 335.496, 58.201], ["M9", 335.496, 64.201], ["M9", 335.496, 70.201],
  ["M9", 322.696, 108.201], ["M9", 322.696, 114.201], ["M9", 322.696, 120.201],
  ["M9", 325.896, 108.201], ["M9", 325.896, 114.201], ["M9", 325.896, 120.201],
  ["M9", 329.096, 108.201], ["M9", 329.096, 114.201], ["M9", 329.096, 120.201],
  ["M9", 332.296, 108.201], ["M9", 332.296, 114.201], ["M9", 332.296, 120.201],
  ["M9", 335.496, 108.201], ["M9", 335.496, 114.201], ["M9", 335.496, 120.201],
  ["M9", 322.696, 158.201], ["M9", 322.696, 164.201], ["M9", 322.696, 170.201],
  ["M9", 325.896, 158.201], ["M9", 325.896, 164.201], ["M9", 325.896, 170.201],
  ["M9", 329.096, 158.201], ["M9", 329.096, 164.201], ["M9", 329.096, 170.201],
  ["M9", 332.296, 158.201], ["M9", 332.296, 164.201], ["M9", 332.296, 170.201],
  ["M9", 335.496, 158.201], ["M9", 335.496, 164.201], ["M9", 335.496, 170.201],
  ["M9", 322.696, 208.201], ["M9", 322.696, 214.201], ["M9", 322.696, 220.201],
  ["M9", 325.896, 208.201], ["M9", 325.896, 214.201], ["M9", 325.896, 220.201],
  ["M9", 329.096, 208.201], ["M9", 329.096, 214.201], ["M9", 329.096, 220.201],
  ["M9", 332.296, 208.201], ["M9", 332.296, 214.201], ["M9", 332.296, 220.201],
  ["M9", 335.496, 208.201], ["M9", 335.496, 214.201], ["M9", 335.496, 220.201],
]
# VSS: 28 bumps
VSS = [
  ["M9", 23.496, 33.201], ["M9", 23.496, 39.201], ["M9", 23.496, 45.201],
  ["M9", 26.696, 33.201], ["M9", 26.696, 39.201], ["M9", 26.696, 45.201],
  ["M9", 29.896, 33.201], ["M9", 29.896, 39.201], ["M9", 29.896, 45.201],
  ["M9", 33.096, 33.201], ["M9", 33.096, 39.201], ["M9", 33.096, 45.201],
  ["M9", 36.296, 33.201], ["M9", 36.296, 39.201], ["M9", 36.296, 45.201],
  ["M9", 23.496, 83.201], ["M9", 23.496, 89.201], ["M9", 23.496, 95.201],
  ["M9", 26.696, 83.201], ["M9", 26.696, 89.201], ["M9", 26.696, 95.201],
  ["M9", 29.896, 83.201], ["M9", 29.896, 89.201], ["M9", 29.896, 95.201],
  ["M9", 33.096, 83.201], ["M9", 33.096, 89.201], ["M9", 33.096, 95.201],
  ["M9", 36.296, 83.201], ["M9", 36.296, 89.201], ["M9", 36.296, 95.201],
  ["M9", 23.496, 133.201], ["M9", 23.496, 139.201], ["M9", 23.496, 145.201],
  ["M9", 26.696, 133.201], ["M9", 26.696, 139.201], ["M9", 26.696, 145.201],
  ["M9", 29.896, 133.201], ["M9", 29.896, 139.201], ["M9", 29.896, 145.201],
  ["M9", 33.096, 133.201], ["M9", 33.096, 139.201], ["M9", 33.096, 145.201],
  ["M9", 36.296, 133.201], ["M9", 36.296, 139.201], ["M9", 36.296, 145.201],
  ["M9", 23.496, 183.201], ["M9", 23.496, 189.201], ["M9", 23.496, 195.201],
  ["M9", 26.696, 183.201], ["M9", 26.696, 189.201], ["M9", 26.696, 195.201],
  ["M9", 29.896, 183.201], ["M9", 29.896, 189.201], ["M9", 29.896, 195.201],
  ["M9", 33.096, 183.201], ["M9", 33.096, 189.201], ["M9", 33.096, 195.201],
  ["M9", 36.296, 183.201], ["M9", 36.296, 189.201], ["M9", 36.296, 195.201],
  ["M9", 74.696, 33.201], ["M9", 74.696, 39.201], ["M9", 74.696, 45.201],
  ["M9", 77.896, 33.201], ["M9", 77.896, 39.201], ["M9", 77.896, 45.201],
  ["M9", 81.096, 33.201], ["M9", 81.096, 39.201], ["M9", 81.096, 45.201],
  ["M9", 84.296, 33.201], ["M9", 84.296, 39.201], ["M9", 84.296, 45.201],
  ["M9", 87.496, 33.201], ["M9", 87.496, 39.201], ["M9", 87.496, 45.201],
  ["M9", 74.696, 83.201], ["M9", 74.696, 89.201], ["M9", 74.696, 95.201],
  ["M9", 77.896, 83.201], ["M9", 77.896, 89.201], ["M9", 77.896, 95.201],
  ["M9", 81.096, 83.201], ["M9", 81.096, 89.201], ["M9", 81.096, 95.201],
  ["M9", 84.296, 83.201], ["M9", 84.296, 89.201], ["M9", 84.296, 95.201],
  ["M9", 87.496, 83.201], ["M9", 87.496, 89.201], ["M9", 87.496, 95.201],
  ["M9", 74.696, 133.201], ["M9", 74.696, 139.201], ["M9", 74.696, 145.201],
  ["M9", 77.896, 133.201], ["M9", 77.896, 139.201], ["M9", 77.896, 145.201],
  ["M9", 81.096, 133.201], ["M9", 81.096, 139.201], ["M9", 81.096, 145.201],
  ["M9", 84.296, 133.201], ["M9", 84.296, 139.201], ["M9", 84.296, 145.201],
  ["M9", 87.496, 133.201], ["M9", 87.496, 139.201], ["M9", 87.496, 145.201],
  ["M9", 74.696, 183.201], ["M9", 74.696, 189.201], ["M9", 74.696, 195.201],
  ["M9", 77.896, 183.201], ["M9", 77.896, 189.201], ["M9", 77.896, 195.201],
  ["M9", 81.096, 183.201], ["M9", 81.096, 189.201], ["M9", 81.096, 195.201],
  ["M9", 84.296, 183.201], ["M9", 84.296, 189.201], ["M9", 84.296, 195.201],
  ["M9", 87.496, 183.201], ["M9", 87.496, 189.201], ["M9", 87.496, 195.201],
  ["M9", 122.696, 33.201], ["M9", 122.696, 39.201], ["M9", 122.696, 45.201],
  ["M9", 125.896, 33.201], ["M9", 125.896, 39.201], ["M9", 125.896, 45.201],
  ["M9", 129.096, 33.201], ["M9", 129.096, 39.201], ["M9", 129.096, 45.201],
  ["M9", 132.296, 33.201], ["M9", 132.296, 39.201], ["M9", 132.296, 45.201],
  ["M9", 135.496, 33.201], ["M9", 135.496, 39.201], ["M9", 135.496, 45.201],
  ["M9", 122.696, 83.201], ["M9", 122.696, 89.201], ["M9", 122.696, 95.201],
  ["M9", 125.896, 83.201], ["M9", 125.896, 89.201], ["M9", 125.896, 95.201],
  ["M9", 129.096, 83.201], ["M9", 129.096, 89.201], ["M9", 129.096, 95.201],
  ["M9", 132.296, 83.201], ["M9", 132.296, 89.201], ["M9", 132.296, 95.201],
  ["M9", 135.496, 83.201], ["M9", 135.496, 89.201], ["M9", 135.496, 95.201],
  ["M9", 122.696, 133.201], ["M9", 122.696, 139.201], ["M9", 122.696, 145.201],
  ["M9", 125.896, 133.201], ["M9", 125.896, 139.201], ["M9", 125.896, 145.201],
  ["M9", 129.096, 133.201], ["M9", 129.096, 139.201], ["M9", 129.096, 145.201],
  ["M9", 132.296, 133.201], ["M9", 132.296, 139.201], ["M9", 132.296, 145.201],
  ["M9", 135.496, 133.201], ["M9", 135.496, 139.201], ["M9", 135.496, 145.201],
  ["M9", 122.696, 183.201], ["M9", 122.696, 189.201], ["M9", 122.696, 195.201],
  ["M9", 125.896, 183.201], ["M9", 125.896, 189.201], ["M9", 125.896, 195.201],
  ["M9", 129.096, 183.201], ["M9", 129.096, 189.201], ["M9", 129.096, 195.201],
  ["M9", 132.296, 183.201], ["M9", 132.296, 189.201], ["M9", 132.296, 195.201],
  ["M9", 135.496, 183.201], ["M9", 135.496, 189.201], ["M9", 135.496, 195.201],
  ["M9", 173.896, 33.201], ["M9", 173.896, 39.201], ["M9", 173.896, 45.201],
  ["M9", 177.096, 33.201], ["M9", 177.096, 39.201], ["M9", 177.096, 45.201],
  ["M9", 180.296, 33.201], ["M9", 180.296, 39.201], ["M9", 180.296, 45.201],
  ["M9", 183.496, 33.201], ["M9", 183.496, 39.201], ["M9", 183.496, 45.201],
  ["M9", 186.696, 33.201], ["M9", 186.696, 39.201], ["M9", 186.696, 45.201],
  ["M9", 173.896, 83.201], ["M9", 173.896, 89.201], ["M9", 173.896, 95.201],
  ["M9", 177.096, 83.201], ["M9", 177.096, 89.201], ["M9", 177.096, 95.201],
  ["M9", 180.296, 83.201], ["M9", 180.296, 89.201], ["M9", 180.296, 95.201],
  ["M9", 183.496, 83.201], ["M9", 183.496, 89.201], ["M9", 183.496, 95.201],
  ["M9", 186.696, 83.201], ["M9", 186.696, 89.201], ["M9", 186.696, 95.201],
  ["M9", 173.896, 133.201], ["M9", 173.896, 139.201], ["M9", 173.896, 145.201],
  ["M9", 177.096, 133.201], ["M9", 177.096, 139.201], ["M9", 177.096, 145.201],
  ["M9", 180.296, 133.201], ["M9", 180.296, 139.201], ["M9", 180.296, 145.201],
  ["M9", 183.496, 133.201], ["M9", 183.496, 139.201], ["M9", 183.496, 145.201],
  ["M9", 186.696, 133.201], ["M9", 186.696, 139.201], ["M9", 186.696, 145.201],
  ["M9", 173.896, 183.201], ["M9", 173.896, 189.201], ["M9", 173.896, 195.201],
  ["M9", 177.096, 183.201], ["M9", 177.096, 189.201], ["M9", 177.096, 195.201],
  ["M9", 180.296, 183.201], ["M9", 180.296, 189.201], ["M9", 180.296, 195.201],
  ["M9", 183.496, 183.201], ["M9", 183.496, 189.201], ["M9", 183.496, 195.201],
  ["M9", 186.696, 183.201], ["M9", 186.696, 189.201], ["M9", 186.696, 195.201],
  ["M9", 225.096, 33.201], ["M9", 225.096, 39.201], ["M9", 225.096, 45.201],
  ["M9", 228.296, 33.201], ["M9", 228.296, 39.201], ["M9", 228.296, 45.201],
  ["M9", 231.496, 33.201], ["M9", 231.496, 39.201], ["M9", 231.496, 45.201],
  ["M9", 234.696, 33.201], ["M9", 234.696, 39.201], ["M9", 234.696, 45.201],
  ["M9", 237.896, 33.201], ["M9", 237.896, 39.201], ["M9", 237.896, 45.201],
  ["M9", 225.096, 83.201], ["M9", 225.096, 89.201], ["M9", 225.096, 95.201],
  ["M9", 228.296, 83.201], ["M9", 228.296, 89.201], ["M9", 228.296, 95.201],
  ["M9", 231.496, 83.201], ["M9", 231.496, 89.201], ["M9", 231.496, 95.201],
  ["M9", 234.696, 83.201], ["M9", 234.696, 89.201], ["M9", 234.696, 95.201],
  ["M9", 237.896, 83.201], ["M9", 237.896, 89.201], ["M9", 237.896, 95.201],
  ["M9", 225.096, 133.201], ["M9", 225.096, 139.201], ["M9", 225.096, 145.201],
  ["M9", 228.296, 133.201], ["M9", 228.296, 139.201], ["M9", 228.296, 145.201],
  ["M9", 231.496, 133.201], ["M9", 231.496, 139.201], ["M9", 231.496, 145.201],
  ["M9", 234.696, 133.201], ["M9", 234.696, 139.201], ["M9", 234.696, 145.201],
  ["M9", 237.896, 133.201], ["M9", 237.896, 139.201], ["M9", 237.896, 145.201],
  ["M9", 225.096, 183.201], ["M9", 225.096, 189.201], ["M9", 225.096, 195.201],
  ["M9", 228.296, 183.201], ["M9", 228.296, 189.201], ["M9", 228.296, 195.201],
  ["M9", 231.496, 183.201], ["M9", 231.496, 189.201], ["M9", 231.496, 195.201],
  ["M9", 234.696, 183.201], ["M9", 234.696, 189.201], ["M9", 234.696, 195.201],
  ["M9", 237.896, 183.201], ["M9", 237.896, 189.201], ["M9", 237.896, 195.201],
  ["M9", 273.096, 33.201], ["M9", 273.096, 39.201], ["M9", 273.096, 45.201],
  ["M9", 276.296, 33.201], ["M9", 276.296, 39.201], ["M9", 276.296, 45.201],
  ["M9", 279.496, 33.201], ["M9", 279.496, 39.201], ["M9", 279.496, 45.201],
  ["M9", 282.696, 33.201], ["M9", 282.696, 39.201], ["M9", 282.696, 45.201],
  ["M9", 285.896, 33.201], ["M9", 285.896, 39.201], ["M9", 285.896, 45.201],
  ["M9", 273.096, 83.201], ["M9", 273.096, 89.201], ["M9", 273.096, 95.201],
  ["M9", 276.296, 83.201], ["M9", 276.296, 89.201], ["M9", 276.296, 95.201],
  ["M9", 279.496, 83.201], ["M9", 279.496, 89.201], ["M9", 279.496, 95.201],
  ["M9", 282.696, 83.201], ["M9", 282.696, 89.201], ["M9", 282.696, 95.201],
  ["M9", 285.896, 83.201], ["M9", 285.896, 89.201], ["M9", 285.896, 95.201],
  ["M9", 273.096, 133.201], ["M9", 273.096, 139.201], ["M9", 273.096, 145.201],
  ["M9", 276.296, 133.201], ["M9", 276.296, 139.201], ["M9", 276.296, 145.201],
  ["M9", 279.496, 133.201], ["M9", 279.496, 139.201], ["M9", 279.496, 145.201],
  ["M9", 282.696, 133.201], ["M9", 282.696, 139.201], ["M9", 282.696, 145.201],
  ["M9", 285.896, 133.201], ["M9", 285.896, 139.201], ["M9", 285.896, 145.201],
  ["M9", 273.096, 183.201], ["M9", 273.096, 189.201], ["M9", 273.096, 195.201],
  ["M9", 276.296, 183.201], ["M9", 276.296, 189.201], ["M9", 276.296, 195.201],
  ["M9", 279.496, 183.201], ["M9", 279.496, 189.201], ["M9", 279.496, 195.201],
  ["M9", 282.696, 183.201], ["M9", 282.696, 189.201], ["M9", 282.696, 195.201],
  ["M9", 285.896, 183.201], ["M9", 285.896, 189.201], ["M9", 285.896, 195.201],
  ["M9", 324.296, 33.201], ["M9", 324.296, 39.201], ["M9", 324.296, 45.201],
  ["M9", 327.496, 33.201], ["M9", 327.496, 39.201], ["M9", 327.496, 45.201],
  ["M9", 330.696, 33.201], ["M9", 330.696, 39.201], ["M9", 330.696, 45.201],
  ["M9", 333.896, 33.201], ["M9", 333.896, 39.201], ["M9", 333.896, 45.201],
  ["M9", 337.096, 33.201], ["M9", 337.096, 39.201], ["M9", 337.096, 45.201],
  ["M9", 324.296, 83.201], ["M9", 324.296, 89.201], ["M9", 324.296, 95.201],
  ["M9", 327.496, 83.201], ["M9", 327.496, 89.201], ["M9", 327.496, 95.201],
  ["M9", 330.696, 83.201], ["M9", 330.696, 89.201], ["M9", 330.696, 95.201],
  ["M9", 333.896, 83.201], ["M9", 333.896, 89.201], ["M9", 333.896, 95.201],
  ["M9", 337.096, 83.201], ["M9", 337.096, 89.201], ["M9", 337.096, 95.201],
  ["M9", 324.296, 133.201], ["M9", 324.296, 139.201], ["M9", 324.296, 145.201],
  ["M9", 327.496, 133.201], ["M9", 327.496, 139.201], ["M9", 327.496, 145.201],
  ["M9", 330.696, 133.201], ["M9", 330.696, 139.201], ["M9", 330.696, 145.201],
  ["M9", 333.896, 133.201], ["M9", 333.896, 139.201], ["M9", 333.896, 145.201],
  ["M9", 337.096, 133.201], ["M9", 337.096, 139.201], ["M9", 337.096, 145.201],
  ["M9", 324.296, 183.201], ["M9", 324.296, 189.201], ["M9", 324.296, 195.201],
  ["M9", 327.496, 183.201], ["M9", 327.496, 189.201], ["M9", 327.496, 195.201],
  ["M9", 330.696, 183.201], ["M9", 330.696, 189.201], ["M9", 330.696, 195.201],
  ["M9", 333.896, 183.201], ["M9", 333.896, 189.201], ["M9", 333.896, 195.201],
  ["M9", 337.096, 183.201], ["M9", 337.096, 189.201], ["M9", 337.096, 195.201],
]
