# Revision B4: B3's function with the state position repair, laid out afresh
include = ["signoff/scheat_ilx_b2.limits.toml", "signoff/scheat_ilx_common.toml"]
design = "build/b4/src/design.json"

[files]
synth = "build/b4/syn/scheat_ilx.v"
def = "build/b4/pnr/final.def"
gds = "build/b4/pnr/final.gds"

# Revision A's die, pins and pin order
# The repair is laid out anew in the same die, so the NPU's abstract of the block does not change.
[frozen]
start = "build/pnr/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "B4 takes revision A's die, core, pins and pin order, so that the NPU's abstract of the block does not change"
