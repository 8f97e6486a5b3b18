# Revision C1: C0's function with the receiver and aligner repair, laid out afresh
include = ["signoff/scheat_ilx_c0.limits.toml", "signoff/scheat_ilx_common.toml"]
design = "build/c1/src/design.json"

[files]
synth = "build/c1/syn/scheat_ilx.v"
def = "build/c1/pnr/final.def"
gds = "build/c1/pnr/final.gds"

# Revision A's die, pins and pin order
# The repair is laid out anew in the same die, so the NPU's abstract of the block does not change.
[frozen]
start = "build/pnr/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "C1 takes revision A's die, core, pins and pin order, so that the NPU's abstract of the block does not change"
