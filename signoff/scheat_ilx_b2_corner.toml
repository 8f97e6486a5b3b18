# Revision B2 power at one corner
# Run with -D corner=SS or FF. The sign-off run of record stays at TT, so this file takes the power check
# alone, on the same routed layout and workload.
include = ["signoff/scheat_ilx_b2.limits.toml", "signoff/scheat_ilx_common.toml"]
name = "scheat_ilx_b2-$corner"
design = "build/b2/src/design.json"

[vars]
corner = "SS"

[files]
synth = "build/b2/syn/scheat_ilx.v"
def = "build/b2/pnr/final.def"
gds = "build/b2/pnr/final.gds"

[power]
corner = "$corner"
