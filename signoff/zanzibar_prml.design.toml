# what every outline and grade reads of the netlist and its scan plan: scan ports, macros,
# inserted scan, latches and crossings
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into eight chains by location after global placement, with a lock-up latch wherever a chain passes to another clock branch; scan_out is tied low in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain passes from one clock branch to another, added at stitching; each holds the shifted bit until its launching clock falls and feeds only a scan input"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous; it asserts every domain at once through one reset synchronizer a domain, released in order"

[[crossing]]
scheme = "reset"
from = ["u_rstgen.u_sync_h.u_stage2"]
modes = ["func"]
reason = "the reset synchronizers release in a chain; the clk_h synchronizer's output asserts the clk_ring synchronizer asynchronously, and its release reaches the clk_ring domain through that synchronizer's two flops"

[[crossing]]
scheme = "static"
from = ["rst_n"]
modes = ["shift"]
reason = "rst_n is held inactive while shifting, and scan_mode releases every domain's reset past its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.toggle_1x", "u_ring.toggle_q"]
reason = "configuration toggles from clk_ring, each into a two-flop synchronizer of its domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring.ctrl[4]", "u_ring.ctrl[5]", "u_ring.ctrl[6]", "u_ring.ctrl[7]", "u_ring.trim", "u_ring.target", "u_ring.loop_gains", "u_ring.phase_init", "u_ring.adapt_mu", "u_ring.adapt_leak", "u_ring.coef_init"]
reason = "configuration words held in clk_ring while their domain loads its copy on the synchronized toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.snap_request"]
reason = "status snapshot requests from clk_ring, each into a two-flop synchronizer of its domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_snap_1x.ack", "u_ring.u_snap_q.ack"]
reason = "snapshot acknowledgements back to clk_ring through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_snap_1x.held", "u_ring.u_snap_1x.held_ok", "u_ring.u_snap_q.held", "u_ring.u_snap_q.held_ok"]
reason = "status held in its domain after a snapshot and read by clk_ring only once the acknowledgement has passed its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ctrl[0]", "u_ring.ctrl[1]", "u_ring.ctrl[2]"]
reason = "soft reset bits from clk_ring, each into a two-flop synchronizer of its domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_rstgen.in_reset_1x", "u_rstgen.in_reset_h", "u_rstgen.in_reset_q"]
reason = "each domain's reset state, registered in its own domain, goes back to clk_ring as a busy flag through a two-flop synchronizer"
