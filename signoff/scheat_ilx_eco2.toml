# ECO 2, high-water flag, on the routed ECO 1
include = ["signoff/scheat_ilx_eco2.limits.toml", "signoff/scheat_ilx_common.toml"]
design = "build/eco2/src/design.json"

[files]
synth = "build/eco2/syn/scheat_ilx.v"
def = "build/eco2/pnr/final.def"
gds = "build/eco2/pnr/final.gds"

# Frozen parts of the revision before
[frozen]
start = "build/eco1/pnr/final.def"
keep = ["pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9"]
except = []
reason = "the clock tree, pins, outline and power grid are frozen, and the new flops join existing clock-gate leaves"

# Cells that the change may move
[[goal]]
figure = "cells_moved"
max = 400
