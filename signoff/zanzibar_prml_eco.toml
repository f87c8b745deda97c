include = "signoff/zanzibar_prml_eco.limits.toml"
design = "$design"

# release 1.1's routed block with the metal-only change, the patched RTL synthesized by the release's own script,
# and the patched RTL with the patched bench; make eco-bench-base points them at release 1.1
[vars]
design = "build/eco/design.json"
synth = "build/eco/synth/zanzibar_prml.v"
layout = "build/eco/flow"

[files]
synth = "$synth"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "V6", "M7", "V7", "M8", "V8", "M9"]
except = [
  "spare*",
  "u_rstgen.in_reset_q$_SDFF_PP0_",
  "_050539_",
  "u_ring.u_node.position[0]$_SDFFE_PP0P_",
  "u_ring.u_node.position[1]$_SDFFE_PP0P_",
  "u_ring.u_node.position[2]$_SDFFE_PP0P_",
  "u_ring.u_node.out_valid$_SDFF_PP0_",
  "_056243_", "_056244_", "_056245_", "_056246_", "_056247_", "_056248_", "_056249_", "_056250_", "_056251_", "_056252_",
  "_056254_", "_056255_", "_056256_", "_056257_", "_056258_", "_056259_", "_056260_", "_056261_", "_056262_", "_056263_",
]
reason = "the change takes its gates from the spare cells placed in release 1.1, each taken off its tie nets, and moves the inputs of the other listed cells onto them: the clk_q busy register (F1), the pair-offer gate (F2), the ring node's byte position and output valid registers (F3), and the 20 gates of the FIFO high-water comparator and its load data, which now read the occupancy's next value (F4); no other connection changes, and no cell moves or changes size"

# a metal-only change: every gate comes from the spare cells already in place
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

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

[[fault]]
name = "open_spare_input"
build = "python3 tests/faults/open_spare_input.py"
command = "make check-floorplan-eco -o build/eco/flow/6_final.odb"
says = "FAIL spares: input spare_g21_ao21_0/B is open"
needs = ["build/eco/flow/6_final.def"]

[[fault]]
name = "eco_without_F1"
build = "python3 tests/faults/eco_revert.py F1"
fails = "bench:run/test=ring"

[[fault]]
name = "eco_without_F2"
build = "python3 tests/faults/eco_revert.py F2"
fails = "bench:run/test=soft_q"

[[fault]]
name = "eco_without_F3"
build = "python3 tests/faults/eco_revert.py F3"
fails = "bench:run/test=ring"

[[fault]]
name = "eco_without_F4"
build = "python3 tests/faults/eco_revert.py F4"
fails = "bench:run/test=div_sync"
