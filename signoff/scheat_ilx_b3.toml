# Revision B3, the repair of the lane receiver and the port aligner, on the routed B2
include = ["signoff/scheat_ilx_b2.limits.toml", "signoff/scheat_ilx_common.toml"]
design = "build/b3/src/design.json"

[files]
synth = "build/b3/syn/scheat_ilx.v"
def = "build/b3/pnr/final.def"
gds = "build/b3/pnr/final.gds"

# Frozen parts of B2
[frozen]
start = "build/b2/pnr/final.def"
keep = ["pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9"]
reason = "the clock tree, macros, pins, outline and power grid of B2 are frozen, and the repair adds no flop, so the tree gains no sink"

# Cells that the change may move
[[goal]]
figure = "cells_moved"
max = 400

# Hold kept at revision A's worst slack, which the ECO route must not spend
[[goal]]
figure = "hold_slack_ns"
min = 0.0049
