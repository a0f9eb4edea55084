include = ["signoff/narthex_seq.limits.toml", "signoff/narthex_seq.common.toml", "signoff/narthex_seq.grade850.toml"]
design = "design.json"

# the layout build folder; -D flow=FOLDER judges another one
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/narthex_seq.v"
def = "$flow/final/narthex_seq.def"
gds = "$flow/final/narthex_seq.gds"
