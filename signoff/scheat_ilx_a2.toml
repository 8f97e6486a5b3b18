# Revision A2, the repair of the lane receiver and the port aligner, on the routed A1
include = ["signoff/scheat_ilx_a1.limits.toml", "signoff/scheat_ilx_common.toml"]
design = "build/a2/src/design.json"

[files]
synth = "build/a2/syn/scheat_ilx.v"
def = "build/a2/pnr/final.def"
gds = "build/a2/pnr/final.gds"

# Frozen parts of A1
[frozen]
start = "build/a1/pnr/final.def"
keep = ["pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9"]
reason = "the clock tree, macros, pins, outline and power grid of A1 are frozen, and the repair adds no flop, so the tree gains no sink"

# Cells that the change may move
[[goal]]
figure = "cells_moved"
max = 400

# Hold kept at revision A's worst slack, which the ECO route must not spend
[[goal]]
figure = "hold_slack_ns"
min = 0.0049
