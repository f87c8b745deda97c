include = "signoff/zanzibar_prml.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/zanzibar_prml.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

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

# a fault's copy holds only the large built files that it needs, so -o keeps make from
# rebuilding the layout behind a check

[[fault]]
name = "late_clock_leaf"
build = "make db-script SCRIPT=tests/faults/late_clock_leaf.tcl SCRIPT_DB=build/flow/6_final.odb THREADS=1"
command = "make clock-report REPORT_DB=build/flow/6_final.odb REPORT_CORNER=SS THREADS=1"
says = "clk_h to clk_q skew"
needs = ["build/flow/6_final.odb"]

[[fault]]
name = "crossing_multicycle"
patch = "tests/faults/crossing_multicycle.patch"
command = "make crossing-table THREADS=1 -o build/flow/views/zanzibar_prml_SS.spef -o build/flow/views/zanzibar_prml_FF.spef"
says = "clk_h to clk_q: set_multicycle_path at func.sdc line 20 applies"
needs = ["build/flow/6_final.odb", "build/flow/views/zanzibar_prml_SS.spef", "build/flow/views/zanzibar_prml_FF.spef"]

[[fault]]
name = "lifted_macro"
build = "python3 tests/faults/lift_macro.py"
command = "make check-floorplan -o build/flow/3_3_place.odb"
says = "FAIL macro u_delay.u_dly_ram0.u_macro: not flush with a core edge"
needs = ["build/flow/3_3_place.def"]

[[fault]]
name = "missing_spare_group"
build = "python3 tests/faults/drop_spare_group.py"
command = "make check-floorplan -o build/flow/3_3_place.odb"
says = "FAIL spares: group spare_g05 is missing"
needs = ["build/flow/3_3_place.def"]

[[fault]]
name = "swapped_scan_inputs"
build = "python3 tests/faults/swap_scan_inputs.py"
command = "make scan-shift SCAN_NETLIST=build/flow/6_final.v THREADS=1 -o build/flow/3_3_place.odb"
says = "scan_shift: FAIL scan_in[2] arrives at scan_out[7]"
needs = ["build/flow/6_final.v"]

[[fault]]
name = "bypassed_lockup_floorplan"
build = "python3 tests/faults/bypass_lockup.py build/flow/3_3_place.def"
command = "make check-floorplan -o build/flow/3_3_place.odb"
says = "without a lock-up latch"
needs = ["build/flow/3_3_place.def"]

[[fault]]
name = "bypassed_lockup_shift"
build = "python3 tests/faults/bypass_lockup.py build/flow/6_final.v"
command = "make scan-shift SCAN_NETLIST=build/flow/6_final.v THREADS=1 -o build/flow/3_3_place.odb"
says = "without a lock-up latch"
needs = ["build/flow/6_final.v"]

[[fault]]
name = "unreset_out_valid"
patch = "tests/faults/unreset_out_valid.patch"
command = "make four-state THREADS=1"
says = 'failed checks of the kind "fmt_valid unknown"'

[[fault]]
name = "views_scan_budget"
build = "sh tests/faults/views_scan_budget.sh"
command = "make check-views"
says = "zanzibar_prml_shift_FF.sdc: scan_in[3] has no min input delay"
needs = ["build/flow/6_final.odb", "build/flow/views/zanzibar_prml.lef", "build/flow/views/zanzibar_prml.v", "build/flow/views/zanzibar_prml_SS.spef", "build/flow/views/zanzibar_prml_FF.spef", "build/flow/views/zanzibar_prml.gds"]
