# Colesberg-SPC six-engine derivative spc6: release 1.2's function at ENGINE_COUNT 6, laid out flat, as the
# crossing mend's ECO on release 2.1's layout
include = "signoff/spc6.limits.toml"
design = "designs/spc6.json"
patience = 3

[files]
synth = "build/spc6/synth/spc6.v"
def = "build/spc6/eco1/eco1.def"
gds = "build/spc6/eco1/spc6.gds"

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
files = ["build/spc6/src/tb/spc_tb_pkg.sv", "build/spc6/src/tb/spc_tb.sv", "build/spc6/src/tb/spc_tb_ports.sv"]
inc = ["build/spc6/src/tb"]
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
max = 600

[[goal]]
figure = "nets_rerouted"
max = 1500

# release 2.1's layout, which the ECO changes only where the crossing mend asks
[frozen]
start = "build/spc6/eco/eco.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_152713_",
  "_152715_",
  "_152718_",
  "_152719_",
  "_152720_",
  "_163016_",
  "_163017_",
  "_163018_",
  "_163019_",
  "_163020_",
  "_163021_",
  "_163296_",
  "_163299_",
  "_163302_",
  "_163307_",
  "_163308_",
  "_163309_",
  "_163310_",
  "_163311_",
  "_163313_",
  "_163416_",
  "_163417_",
  "_163664_",
  "_163667_",
  "_163681_",
  "_163682_",
  "_163683_",
  "_163684_",
  "_165259_",
  "_165260_",
  "_172726_",
  "_172751_",
  "_174606_",
  "_174609_",
  "_174613_",
  "_174614_",
  "_174615_",
  "_174616_",
  "_174617_",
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
  "rebuffer378",
  "rebuffer379",
  "rebuffer380",
  "rebuffer381",
]
reason = "the 43 gates drove only the old cones of the changed registers, and were swept once the new cones drove them; the 24 flops are the new read pointer copies of the four buffers, each a new sink on an existing leaf of the core clock tree"
