# Revision C1, the repair of the lane receiver and the port aligner, on the routed C0
include = ["signoff/scheat_ilx_c0.limits.toml", "signoff/scheat_ilx_common.toml"]
design = "build/c1/src/design.json"

[files]
synth = "build/c1/syn/scheat_ilx.v"
def = "build/c1/pnr/final.def"
gds = "build/c1/pnr/final.gds"

# Frozen parts of C0
[frozen]
start = "build/c0/pnr/final.def"
keep = ["pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9"]
reason = "the clock tree, macros, pins, outline and power grid of C0 are frozen, and the repair adds no flop, so the tree gains no sink"

# Cells that the change may move
[[goal]]
figure = "cells_moved"
max = 400

# Hold kept at revision A's worst slack, which the ECO route must not spend
[[goal]]
figure = "hold_slack_ns"
min = 0.0049
