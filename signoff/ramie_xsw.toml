# Ramie-XSW top sign-off

# The bump points of the top's M9 mesh feed the drop analysis. The top's floorplan writes them (flow/top/bumps.tcl),
# and make top-power-sources copies them here.
include = ["signoff/ramie_xsw.limits.toml", "signoff/ramie_xsw.sources.toml"]
design = "design.json"
# The top's checks read about 100,000 cells with 20 macros, and its clocks check alone ran over an hour
patience = 3

[vars]
pair_views = "build/port_pair"
pair_report = "build/signoff/port_pair/report.json"

[files]
synth = "build/ramie_xsw/synth.v"
def = "build/ramie_xsw/final.def"
gds = "build/ramie_xsw/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ramie_xsw.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ramie_xsw.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

[[macro]]
name = "port_pair"
lef = "$pair_views/port_pair.lef"
gds = "build/port_pair/final.gds"
lib = { slow = "$pair_views/port_pair_slow.lib", typical = "$pair_views/port_pair_typical.lib", fast = "$pair_views/port_pair_fast.lib" }
report = "$pair_report"

# Scan pins in functional mode, derived in doc/budgets.rst
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[crossing]]
scheme = "synchroniser"
from = ["*u_ring_node.request*", "*u_ring_node.acknowledge*", "*u_ring_node.core_up*"]
reason = "the ring node's request goes into clk, and its acknowledge and core-up level into ring_clk, each through a two-flop sync_cell"

[[crossing]]
scheme = "qualified"
from = ["*u_ring_node.access_write*", "*u_ring_node.access_addr*", "*u_ring_node.access_wdata*", "*u_ring_node.core_error*", "*u_ring_node.core_rdata*"]
reason = "held while the request or the acknowledge crosses, also through a core reset because they have no reset, and taken only once its synchronized copy is high"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous pins, each taken by a two-flop synchronizer in reset_sync before it is used"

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

# The committed supply sources are those of the built floorplan
[[rebuilt]]
committed = "signoff/ramie_xsw.sources.toml"
built = "build/ramie_xsw/power_sources.toml"

# Power over the workload run's window, whose ends the run prints
# Without the window, power averages the whole run, reset and ring configuration included, when most sections sleep.
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
