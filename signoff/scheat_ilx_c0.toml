# Revision C0, the C stepping: B2's function on new base layers, for power
include = ["signoff/scheat_ilx_c0.limits.toml", "signoff/scheat_ilx_common.toml"]
design = "build/c0/src/design.json"

[files]
synth = "build/c0/syn/scheat_ilx.v"
def = "build/c0/pnr/final.def"
gds = "build/c0/pnr/final.gds"

# Revision A's die, pins and pin order
# The C stepping is a new set of base layers in the same die, so the NPU's abstract of the block stays as it is.
[frozen]
start = "build/pnr/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "C0 takes revision A's die, core, pins and pin order, so that the NPU's abstract of the block does not change"
