# Revision C2: C1's function with the state position repair, laid out afresh
include = ["signoff/scheat_ilx_c0.limits.toml", "signoff/scheat_ilx_common.toml"]
design = "build/c2/src/design.json"

[files]
synth = "build/c2/syn/scheat_ilx.v"
def = "build/c2/pnr/final.def"
gds = "build/c2/pnr/final.gds"

# Revision A's die, pins and pin order
# The repair is laid out anew in the same die, so the NPU's abstract of the block does not change.
[frozen]
start = "build/pnr/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "C2 takes revision A's die, core, pins and pin order, so that the NPU's abstract of the block does not change"
