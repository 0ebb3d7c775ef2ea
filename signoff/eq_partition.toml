include = "signoff/eq_partition.limits.toml"
design = "designs/eq_partition.json"

[files]
synth = "build/eq_partition/synth.v"
def = "build/eq_partition/final.def"
gds = "build/eq_partition/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/eq_partition_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/eq_partition_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eq_partition_shift.sdc"]

# Port budgets
# Every port is registered next to its pin, and the top gives each one 400 ps
# of the cycle outside the partition.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Macros
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after the floorplan"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch sits wherever a chain changes clock domain"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode belongs to the scan interface of both levels, but the partition needs no test logic of its own: its registers reset synchronously and its clock gates take scan_en and scan_cg_force"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request"]
to = ["u_ring_node.u_request_sync.*"]
reason = "ring request into the core domain, a level of the four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.acknowledge_core"]
to = ["u_ring_node.u_acknowledge_sync.*"]
reason = "core acknowledge back into the ring domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_seen_low"]
to = ["u_ring_node.u_core_ready_sync.*"]
reason = "the core side's reset state, seen by the ring side so that it refuses frames while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.header*", "u_ring_node.frame_data*"]
reason = "request fields, which the ring side holds still while the request is high and the core side takes on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.response_data*", "u_ring_node.response_error", "u_ring_node.response_refused"]
reason = "read data, error and refusal, which the core side holds still from the acknowledge until the next request and the ring side takes on the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["scan_cg_force"]
reason = "set through the TAP before a test and held for its whole length"

# Power
[power]
workload = "test=workload"
