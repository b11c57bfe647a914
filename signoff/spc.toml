# Colesberg-SPC sign-off configuration
include = "signoff/spc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/spc.v"
def = "build/flow/place/spc.def"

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
