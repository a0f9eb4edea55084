# The 950 MHz grade of the same layout: its own limits and constraints
include = ["signoff/narthex_seq_950.limits.toml", "signoff/narthex_seq.common.toml", "signoff/narthex_seq.grade950.toml"]
design = "design.json"

# the layout build folder; -D flow=FOLDER judges another one
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/narthex_seq.v"
def = "$flow/final/narthex_seq.def"
gds = "$flow/final/narthex_seq.gds"
