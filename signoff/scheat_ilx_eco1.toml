# ECO 1, skip rows dropped, on the routed revision A
include = ["signoff/scheat_ilx_eco1.limits.toml", "signoff/scheat_ilx_common.toml"]
design = "build/eco1/src/design.json"

[files]
synth = "build/eco1/syn/scheat_ilx.v"
def = "build/eco1/pnr/final.def"
gds = "build/eco1/pnr/final.gds"

# Frozen parts of the revision before
[frozen]
start = "build/pnr/final.def"
keep = ["pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9"]
except = [
  "g_lane*.u_deskew_buffer.rd_skip*",
  "u_crossbar.read_bank*",
]
reason = "the clock tree, pins, outline and power grid are frozen, and the new flops (the skip flag of each lane and the four read banks) are the only sinks that the tree gains, each on an existing clock-gate leaf"

# Cells that the change may move
[[goal]]
figure = "cells_moved"
max = 400

# Hold kept at revision A's worst slack, which the ECO route must not spend
[[goal]]
figure = "hold_slack_ns"
min = 0.0049
