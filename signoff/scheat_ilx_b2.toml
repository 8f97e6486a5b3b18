# Metal-only revision B2, the snapshot fix, on the routed B0
include = ["signoff/scheat_ilx_b2.limits.toml", "signoff/scheat_ilx_common.toml"]
design = "build/b2/src/design.json"

[files]
synth = "build/b2/syn/scheat_ilx.v"
def = "build/b2/pnr/final.def"
gds = "build/b2/pnr/final.gds"

# Frozen parts of B0
# The change is made in metal and vias alone, so every cell stays in its place with its master and
# orientation, fill included, and no spare flop joins the clock tree.
[frozen]
start = "build/b0/pnr/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9"]
reason = "B2 is a metal-only revision of B0, whose base layers, pins, outline, clock tree and power grid on M8 and M9 are frozen"

# Revision A's hold margin
[[goal]]
figure = "hold_slack_ns"
min = 0.0049

# No cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
