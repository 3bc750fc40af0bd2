# Port pair partition sign-off

include = "signoff/port_pair.limits.toml"
design = "designs/port_pair.json"

[files]
synth = "build/port_pair/synth.v"
def = "build/port_pair/final.def"
gds = "build/port_pair/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/port_pair.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/port_pair.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

# Partition budgets, derived in doc/budgets.rst and revised once from flat timing (flat-timing-04)
# The wake lines to the spine are spine-side ports, registered on both sides like the rest of the east edge
[[timing.port]]
name = ["lane_rx_wake", "proto_rx_wake"]
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [-0.055, 0.588]

[[timing.port]]
name = ["lane_rx_wake", "proto_rx_wake"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [-0.050, 5.0]

[[timing.port]]
name = ["lane_rx_crd_hopid*"]
modes = ["func"]
input_ns = [-0.015, 0.570]
output_ns = [0.0, 0.740]

[[timing.port]]
name = ["lane_rx_*", "lane_tx_*"]
modes = ["func"]
input_ns = [-0.015, 0.570]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["proto_rx_*", "proto_tx_*"]
modes = ["func"]
input_ns = [-0.015, 0.690]
output_ns = [0.0, 0.875]

[[timing.port]]
name = ["*_xbi_valid"]
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [-0.055, 0.860]

[[timing.port]]
name = ["*_enq_*", "*_head_*", "*_grant_*", "*_xbi_*", "*_egr_*", "*_ecrd_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [-0.055, 0.588]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.770]

[[timing.port]]
name = ["ring_in_*", "ring_out_*", "ring_rst_n"]
modes = ["func"]
input_ns = [0.0, 5.330]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["lane_rx_*", "lane_tx_*", "proto_rx_*", "proto_tx_*"]
modes = ["shift"]
input_ns = [-0.010, 5.110]
output_ns = [-0.005, 5.275]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 5.510]
output_ns = [0.0, 5.460]

[[timing.port]]
name = ["ring_in_*", "ring_out_*", "ring_rst_n"]
modes = ["shift"]
input_ns = [0.0, 5.310]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*_enq_*", "*_head_*", "*_grant_*", "*_xbi_*", "*_egr_*", "*_ecrd_*", "rst_n"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [-0.050, 5.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[crossing]]
scheme = "synchroniser"
from = ["*u_ring_node.request*", "*u_ring_node.acknowledge*", "*u_ring_node.core_up*"]
reason = "the ring node's request goes into clk, and its acknowledge and core-up level into ring_clk, each through a two-flop sync_cell"

[[crossing]]
scheme = "qualified"
from = ["*u_ring_node.access_write*", "*u_ring_node.access_addr*", "*u_ring_node.access_wdata*", "*u_ring_node.core_error*", "*u_ring_node.core_rdata*"]
reason = "held while the request or the acknowledge crosses, also through a core reset because they have no reset, and taken only once its synchronized copy is high"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes between the clk and ring_clk trees, so shift holds on both edges"

[[coverage.exclude]]
module = "pair_registers"
text = ["default: begin"]
reason = "the state register holds one of its six named codes from reset on, so no input reaches the default arm"

[[coverage.exclude]]
module = "pair_registers"
text = ["if (!cfg_valid) begin"]
reason = "the ring node lowers cfg_valid on the edge that moves the block from RESPOND to RELEASE and raises it again at the earliest on the next edge, which takes the block from RELEASE to IDLE (after a ring reset dropped the access) and otherwise only after its acknowledge has crossed to ring_clk and back, so RELEASE never sees cfg_valid high"

[[coverage.exclude]]
module = "queue_manager"
text = ["pending_valid ? pending_", "if (park_grant) begin"]
reason = "the allocator grants an ingress only when its countdown, set at the accept of a whole packet or by the end notice of one still written, leaves at most 6 cycles of the previous packet, which brings the grant to the partition after that packet's last read is issued, so no grant finds the read engine busy; no run parks a grant (make tb-cover), which is argued, not proved"

# Power over the workload run's window, whose ends the run prints
# Without the window, power averages the whole run, reset and ring configuration included, when most sections sleep.
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
