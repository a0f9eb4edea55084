include = "signoff/narthex_seq.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/narthex_seq.v"
def = "build/flow/final/narthex_seq.def"
gds = "build/flow/final/narthex_seq.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["model/macros/fakeram7_128x64.v"]
