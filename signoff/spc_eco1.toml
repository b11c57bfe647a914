# Colesberg-SPC release 1.2: the adaptation hold and the buffer crossing mend as an ECO on release 1.0.1's routed layout
include = "signoff/spc_eco1.limits.toml"
design = "designs/spc_eco1.json"
patience = 3

[files]
synth = "build/eco1/synth/spc.v"
def = "build/eco1/eco/eco1.def"
gds = "build/eco1/eco/spc.gds"

# modes of the one constraint file
[[mode]]
name = "func"
sdc = ["constraints/spc.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/spc.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# memories, with the project's own models
[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

# scan, added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops after the floorplan and the chains are stitched after the first global placement"

# netlist structure
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "the register bus addresses 32-bit words, so the byte offset of paddr is not decoded"

# crossings that the specification calls asynchronous
[[crossing]]
scheme = "synchroniser"
from = ["gen_lane[*].u_buffer.write_gray", "gen_lane[*].u_buffer.read_gray"]
reason = "six-bit Gray pointers of the elastic buffers, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["gen_lane[*].u_receiver.locked", "gen_lane[*].u_receiver.overflow", "u_registers.lane_enable"]
reason = "lock and overflow levels to the core, and the lane enable to each lane, through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.request", "u_registers.acknowledge"]
reason = "four-phase request and acknowledge levels of the register bus"

[[crossing]]
scheme = "qualified"
from = ["u_registers.hold_address", "u_registers.hold_write", "u_registers.hold_data"]
reason = "the bus side holds the access while the request is up, and the core takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.response_data", "u_registers.response_error"]
reason = "the core holds the read data and error flag while the acknowledge is up, and the bus side takes them on the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["u_registers.frame_length"]
reason = "the frame length changes only while the lane is disabled"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "lane_rst_n*", "presetn", "gen_lane[*].u_buffer.write_ready"]
reason = "resets assert asynchronously and are released through reset synchronizers; the lane side's reset done also holds the read side"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "lane_rst_n*", "presetn"]
reason = "test mode bypasses the reset synchronizers by the reset inputs during shift"

# the top-level bench with checks bound to the buffer memories, engine clock gates and bank write enables, the
# hold runs, and the second workload seed, whose place in the design's twelve runs hold_sweep takes
[[extra_bench]]
top = "spc_tb"
files = ["build/eco1/src/tb/spc_tb_pkg.sv", "build/eco1/src/tb/spc_tb.sv", "build/eco1/src/tb/spc_tb_ports.sv"]
inc = ["build/eco1/src/tb"]
plusargs = [
  "+test=engine_enable +port_checks",
  "+test=lane_reset +port_checks",
  "+test=skew_12 +port_checks",
  "+test=reference_change +port_checks",
  "+test=hold_sweep +port_checks",
  "+test=workload +seed=7",
  "+test=hold_restart +port_checks",
  "+test=hold_mode +port_checks",
  "+test=hold_reset +port_checks",
]

# the ECO's own goals (specification, section ECOs of releases 1.2 and 2.2)
[[goal]]
figure = "cells_added"
max = 650

[[goal]]
figure = "nets_rerouted"
max = 1800

# release 1.0.1's layout, which the ECO changes only where the patch asks
[frozen]
start = "build/spc/eco/eco.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_079152_",
  "_079153_",
  "_079156_",
  "_092336_",
  "_092337_",
  "_092355_",
  "_092356_",
  "_092357_",
  "_092358_",
  "_092359_",
  "_092360_",
  "_092365_",
  "_092366_",
  "_092635_",
  "_092636_",
  "_092637_",
  "_092652_",
  "_092653_",
  "_092654_",
  "_092657_",
  "_101602_",
  "_101603_",
  "_101615_",
  "_101616_",
  "_101619_",
  "_101638_",
  "_101856_",
  "_101860_",
  "_101915_",
  "_101936_",
  "_101944_",
  "_101965_",
  "_110602_",
  "_110603_",
  "_110604_",
  "_110605_",
  "_110606_",
  "_110607_",
  "_110608_",
  "_110609_",
  "_111086_",
  "_111200_",
  "_111201_",
  "_111202_",
  "_111203_",
  "_111204_",
  "_111205_",
  "_111206_",
  "_111207_",
  "_111208_",
  "_111472_",
  "_111475_",
  "_111478_",
  "_111511_",
  "_111543_",
  "_111555_",
  "_111556_",
  "_111557_",
  "_111570_",
  "_111571_",
  "_111694_",
  "_111711_",
  "_111712_",
  "_111743_",
  "_111768_",
  "_111769_",
  "gen_lane\\[0\\].u_buffer.cross_pointer\\[0\\]$_DFF_P_",
  "gen_lane\\[0\\].u_buffer.cross_pointer\\[1\\]$_DFF_P_",
  "gen_lane\\[0\\].u_buffer.cross_pointer\\[2\\]$_DFF_P_",
  "gen_lane\\[0\\].u_buffer.cross_pointer\\[3\\]$_DFF_P_",
  "gen_lane\\[0\\].u_buffer.cross_pointer\\[4\\]$_DFF_P_",
  "gen_lane\\[0\\].u_buffer.cross_pointer\\[5\\]$_DFF_P_",
  "gen_lane\\[1\\].u_buffer.cross_pointer\\[0\\]$_DFF_P_",
  "gen_lane\\[1\\].u_buffer.cross_pointer\\[1\\]$_DFF_P_",
  "gen_lane\\[1\\].u_buffer.cross_pointer\\[2\\]$_DFF_P_",
  "gen_lane\\[1\\].u_buffer.cross_pointer\\[3\\]$_DFF_P_",
  "gen_lane\\[1\\].u_buffer.cross_pointer\\[4\\]$_DFF_P_",
  "gen_lane\\[1\\].u_buffer.cross_pointer\\[5\\]$_DFF_P_",
  "gen_lane\\[2\\].u_buffer.cross_pointer\\[0\\]$_DFF_P_",
  "gen_lane\\[2\\].u_buffer.cross_pointer\\[1\\]$_DFF_P_",
  "gen_lane\\[2\\].u_buffer.cross_pointer\\[2\\]$_DFF_P_",
  "gen_lane\\[2\\].u_buffer.cross_pointer\\[3\\]$_DFF_P_",
  "gen_lane\\[2\\].u_buffer.cross_pointer\\[4\\]$_DFF_P_",
  "gen_lane\\[2\\].u_buffer.cross_pointer\\[5\\]$_DFF_P_",
  "gen_lane\\[3\\].u_buffer.cross_pointer\\[0\\]$_DFF_P_",
  "gen_lane\\[3\\].u_buffer.cross_pointer\\[1\\]$_DFF_P_",
  "gen_lane\\[3\\].u_buffer.cross_pointer\\[2\\]$_DFF_P_",
  "gen_lane\\[3\\].u_buffer.cross_pointer\\[3\\]$_DFF_P_",
  "gen_lane\\[3\\].u_buffer.cross_pointer\\[4\\]$_DFF_P_",
  "gen_lane\\[3\\].u_buffer.cross_pointer\\[5\\]$_DFF_P_",
  "rebuffer269",
  "rebuffer270",
  "rebuffer271",
  "u_registers.hold$_DFFE_PP_",
  "u_scheduler.slot_hold$_DFFE_PP_",
  "u_scheduler.u_unpack.read_hold$_DFF_P_",
  "u_scheduler.u_unpack.sample_hold$_DFF_P_",
  "u_scheduler.u_unpack.word_hold$_DFF_P_",
]
reason = "the 69 gates drove only the old cones of the changed registers and endpoints, and were swept once the new cones drove them; the 29 flops are the five hold registers and the read pointer copies of the four buffers, each a new sink on an existing leaf of the core clock tree"
