# Colesberg-SPC six-engine derivative spc6: release 1.1's function at ENGINE_COUNT 6, laid out flat
include = "signoff/spc6.limits.toml"
design = "designs/spc6.json"
patience = 3

[files]
synth = "build/spc6/synth/spc6.v"
def = "build/spc6/eco/eco.def"
gds = "build/spc6/eco/spc6.gds"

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
