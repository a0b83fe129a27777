include = "signoff/beam_decoder.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/beam_decoder.v"
def = "build/flow/route/beam_decoder.def"
gds = "build/flow/final/beam_decoder.gds"

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/beam_decoder.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/beam_decoder_shift.sdc"]

# POWER
[power]
workload = "test=workload"
