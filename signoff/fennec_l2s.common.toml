# macros, the ports without a budget, crossings and power: the same for both grades, the layout's sign-off and its ECO's
[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# ports the specification gives no budget: clocks, resets and test controls
[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "rst_*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "test_mode"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously and released through the two-flop synchronizer of its own domain"

# copy loops between the ring and the core
[[crossing]]
scheme = "synchroniser"
from = ["u_counters.cfg_ack", "u_counters.snap_req", "u_ring_node.cfg_req", "u_ring_node.snap_ack"]
reason = "request and acknowledge toggles of the configuration and counter copy loops, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2", "u_ring_reset_sync.stage2"]
reason = "each domain's synchronized reset restarts the other domain's half of both copy loops through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.cfg_hold"]
to = ["u_counters.copy", "u_counters.config_wake"]
reason = "the configuration word is held while the request toggle differs from the acknowledge, and is taken only on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snap_data"]
to = ["u_ring_node.shadow"]
reason = "the counter snapshot is held while the request toggle differs from the acknowledge, and is taken only on the synchronized toggle"

# inputs that the design does not read
[[allow]]
what = "unread_input"
names = ["req_addr[0]", "req_addr[1]", "req_addr[2]", "req_addr[3]", "req_addr[4]"]
reason = "every access is to a whole 32-byte line, so the byte offset within the line is not used"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan"

# the specification sets every target at SS, the IR drop too
[power]
corner = "SS"
workload = "test=workload"
