# Scheat-ILX sign-off settings shared by every revision

# Modes
[[mode]]
name = "func"
sdc = ["constraints/scheat_ilx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scheat_ilx_shift.sdc"]

# Deskew buffer register file
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the twelve chains stitched during layout, and the RTL ties scan_out low"

# Lockup latches where a chain passes between the clocks
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a scan chain that passes from one clock's flops to the other's does so through a lockup latch"

# Port environment
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Functional budgets held in the shift mode too
[[timing.port]]
name = "lane_*"
modes = ["shift"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = "slot_*"
modes = ["shift"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "ring_rx_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_tx_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# Scan ports
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.420]

# Reset inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into the two-flop reset synchronizer of its own domain (u_core_reset, u_ring_reset) and the two-flop pin watch of the other domain (u_sync_core_reset_pin on ring_clk, u_sync_ring_reset_pin on core_clk)"

# Ring to core
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_reset.reset_out_n", "u_ring_node.commit_req", "u_ring_node.snap_req"]
gated_by = ["u_core_reset.reset_out_n"]
reason = "ring reset state, commit request and snapshot request, each through a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.commit_data"]
reason = "commit data is held by the ring from before commit_req rises until the acknowledge returns, and the core loads it only after its synchronized request"

# Core to ring
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.reset_out_n", "u_reconfig.reload_request", "u_reconfig.commit_ack", "u_snapshot.snap_ack"]
gated_by = ["u_ring_reset.reset_out_n"]
reason = "core reset state, reload request, commit acknowledge and snapshot acknowledge, each through a two-flop synchronizer on ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_snapshot.snap_data", "u_reconfig.commit_refused"]
reason = "the snapshot and the commit result are held by the core while its acknowledge is high, and the ring reads them only after the synchronized acknowledge"
