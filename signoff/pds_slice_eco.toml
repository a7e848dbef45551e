include = "signoff/pds_slice.limits.toml"
design = "build/eco/src/designs/pds_slice.json"

# Release 1.1: release 1.0's routed slice with the reclaim re-choice ECO.
[files]
synth = "build/eco/pds_slice/synth/pds_slice.v"
def = "build/eco/pds_slice/final/pds_slice.def"
gds = "build/eco/pds_slice/final/pds_slice.gds"

# FROZEN LAYOUT
# The ECO adds a register, so the clock tree is not kept. The cells under
# except are the gates of the reserve candidate's old cone and their buffers,
# which drive nothing once the candidate registers take the new cone, as
# flow/util/eco_patch.py lists them in build/eco/pds_slice/patch/patch.json.
[frozen]
start = "build/pds_slice/final/pds_slice.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  "_38649_", "_38650_", "_38651_", "_38652_", "_38653_", "_38654_", "_38655_", "_38657_",
  "_38658_", "_38660_", "_38661_", "_38662_", "_38663_", "_38664_", "_38665_", "_38666_",
  "_38667_", "_38668_", "_38669_", "_38670_", "_38671_", "_38672_", "_38673_", "_38674_",
  "_38675_", "_38676_", "_38677_", "_38678_", "_38679_", "_38680_", "_38681_", "_38682_",
  "_38683_", "_38684_", "_38685_", "_38686_", "_38687_", "_38688_", "_38689_", "_38690_",
  "_38691_", "_38692_", "_38693_", "_38694_", "_38695_", "_38696_", "_38697_", "_38698_",
  "_38699_", "_38700_", "_38701_", "_38702_", "_38703_", "_38704_", "_38705_", "_38706_",
  "_38707_", "_38708_", "_38709_", "_38710_", "_38711_", "_38712_", "_38713_", "_38714_",
  "_38715_", "_38716_", "_38717_", "_38718_", "_38719_", "_38720_", "_38721_", "_38722_",
  "_38723_", "_38724_", "_38725_", "_38726_", "_38727_", "_38728_", "_38729_", "_38730_",
  "_38731_", "_38732_", "_38733_", "_38734_", "_38735_", "_38736_", "_38737_", "_38738_",
  "_38739_", "_38740_", "_38741_", "_38742_", "_38743_", "_38744_", "_38745_", "_38746_",
  "_38747_", "_38748_", "_38749_", "_38750_", "_38751_", "_38752_", "_38753_", "_38754_",
  "_38755_", "_38756_", "_38757_", "_38758_", "_38759_", "_38760_", "_38761_", "_38762_",
  "_38763_", "_38764_", "_38765_", "_38766_", "_38767_", "_38768_", "_38769_", "_38770_",
  "_38771_", "_38772_", "_38773_", "_38774_", "_38775_", "_38776_", "_38777_", "_38778_",
  "_38779_", "_38780_", "_38781_", "_38782_", "_38783_", "_38784_", "_38785_", "_38786_",
  "_38787_", "_38788_", "_38789_", "_38790_", "_38791_", "_38792_", "_38793_", "_38794_",
  "_38795_", "_38796_", "_38797_", "_38798_", "_38799_", "_38802_", "_38803_", "_38804_",
  "_38805_", "_38806_", "_38807_", "_38808_", "_38809_", "_38810_", "_38811_", "_38812_",
  "_38813_", "_38814_", "_38815_", "_38816_", "_38817_", "_38818_", "_38819_", "_38820_",
  "_38821_", "_38822_", "_38823_", "_38824_", "_38825_", "_38826_", "_38827_", "_38828_",
  "_38829_", "_38830_", "_38831_", "_38832_", "_43447_", "_43448_", "_43449_", "_43476_",
  "_43477_", "_43478_", "_43479_", "_43479__2097", "_43480_", "_43481_", "_43482_", "_43483_",
  "_43484_", "_43485_", "_43486_", "_43487_", "_43487__2098", "_43488_", "_43489_", "_43490_",
  "_43491_", "remap2722",
]
reason = "gates and buffers of the reserve candidate's 1.0 cone, which drive nothing after the ECO and are removed"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pds_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pds_slice.shift.sdc"]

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
files = ["build/eco/src/tb/pds_slice_counter_tb.sv"]
plusargs = ["+test=slice_counters"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, so in the RTL scan_in drives nothing and scan_out is tied low"

# PORT BUDGETS
# The top has no locked budgets for the slice pins. These are the split of one
# core period between the top and the slice, as the specification derives it.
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
input_ns = [0.0, 0.550]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# ECO TARGETS
# The interface's rule for a context that events keep finding at
# RETAIN_TIME = 0, and the size of the ECO as measured.
[[goal]]
figure = "bench_reclaim_lost_cycles"
max = 2.0

[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "cells_moved"

[[goal]]
figure = "nets_rerouted"
