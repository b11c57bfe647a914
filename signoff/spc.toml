# Colesberg-SPC sign-off configuration
include = "signoff/spc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/spc/synth/spc.v"
def = "build/spc/place/placed.def"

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
