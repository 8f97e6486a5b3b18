include = ["signoff/scheat_ilx.limits.toml", "signoff/scheat_ilx_common.toml"]
design = "design.json"

[files]
synth = "build/syn/scheat_ilx.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"
