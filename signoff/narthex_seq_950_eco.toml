include = ["signoff/narthex_seq_950.limits.toml", "signoff/narthex_seq.common.toml", "signoff/narthex_seq.grade950.toml"]
name = "narthex_seq_950-$eco"
design = "build/eco/$eco/design.json"

# -D eco=NAME judges another ECO, and -D flow=FOLDER another released layout
[vars]
eco = "rehearsal"
flow = "build/flow"

# equiv compares the layout with the changed RTL, resynthesized
[files]
synth = "build/eco/$eco/synth/narthex_seq.v"
def = "build/eco/$eco/final/narthex_seq.def"
gds = "build/eco/$eco/final/narthex_seq.gds"

[frozen]
start = "$flow/final/narthex_seq.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]
reason = "an ECO after release changes metal only, so the neighbors keep their pins and the masks below the metal stay as released"
