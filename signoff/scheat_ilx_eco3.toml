# ECO 3, metal-only revision B1, on the routed B0
include = ["signoff/scheat_ilx_eco3.limits.toml", "signoff/scheat_ilx_common.toml"]
design = "build/eco3/src/design.json"

[files]
synth = "build/eco3/syn/scheat_ilx.v"
def = "build/eco3/pnr/final.def"
gds = "build/eco3/pnr/final.gds"
