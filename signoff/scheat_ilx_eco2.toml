# B stepping, revision B0: ECO 2 on the routed ECO 1, with its spare cells
include = ["signoff/scheat_ilx_eco2.limits.toml", "signoff/scheat_ilx_common.toml"]
design = "build/eco2/src/design.json"

[files]
synth = "build/eco2/syn/scheat_ilx.v"
def = "build/b0/pnr/final.def"
gds = "build/b0/pnr/final.gds"

# Frozen parts of the revision before
[frozen]
start = "build/eco1/pnr/final.def"
keep = ["pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9"]
except = [
  "u_reconfig.g_aligner*.u_aligner.high_water*",
  "u_snapshot.snap_data[696]*",
  "u_snapshot.snap_data[697]*",
  "u_snapshot.snap_data[698]*",
  "u_snapshot.snap_data[699]*",
  "u_ring_node.status_copy[696]*",
  "u_ring_node.status_copy[697]*",
  "u_ring_node.status_copy[698]*",
  "u_ring_node.status_copy[699]*",
  "spare_g*_sdfh_*",
]
reason = "the clock tree, pins, outline and power grid are frozen, and the new flops (the four high-water flags, snapshot bits and ring copy bits) are the only sinks that the tree gains, each on an existing clock-gate leaf. The spare flops of revision B0 have their clock pin tied low with their other inputs to the tie cell of their group, so they stay outside the tree and are none of its sinks until a change hangs one on a leaf."

# Cells that the change may move
[[goal]]
figure = "cells_moved"
max = 400

# Hold kept at revision A's worst slack, which the ECO route must not spend
[[goal]]
figure = "hold_slack_ns"
min = 0.0049
