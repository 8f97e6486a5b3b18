# Revision A1 power at one corner
# Run with -D corner=SS or FF. The sign-off run of record stays at TT, so this file takes the power check
# alone, on the same routed layout and workload.
include = ["signoff/scheat_ilx_a1.limits.toml", "signoff/scheat_ilx_common.toml"]
name = "scheat_ilx_a1-$corner"
design = "build/a1/src/design.json"

[vars]
corner = "SS"

[files]
synth = "build/a1/syn/scheat_ilx.v"
def = "build/a1/pnr/final.def"
gds = "build/a1/pnr/final.gds"

[power]
corner = "$corner"
