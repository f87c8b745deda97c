# the block at clk_1x 1.0 ns, on the layout closed at the 0.9 ns grade
include = ["signoff/zanzibar_prml.limits.toml", "signoff/zanzibar_prml.layout.toml", "signoff/zanzibar_prml.design.toml"]
design = "design.json"

# the constraints' mode variables: clk_1x's period and setup uncertainty, in ps
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_1X_PERIOD = "1000", CLK_1X_SETUP_UNCERTAINTY = "30" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_1X_PERIOD = "1000", CLK_1X_SETUP_UNCERTAINTY = "30" }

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
says = "clk_h to clk_q: set_multicycle_path at func.sdc line 25 applies"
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
build = "python3 tests/faults/swap_scan_inputs.py build/flow/6_final.v"
command = "make scan-shift SCAN_NETLIST=build/flow/6_final.v THREADS=1 -o build/flow/3_3_place.odb"
says = "scan_shift: FAIL scan_in[2] arrives at scan_out[5]"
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

[[fault]]
name = "rf_gate_enable_high"
patch = "tests/faults/rf_gate_enable_high.patch"
command = "make rf-clocks RF_CLOCKS_RUNS=rtl THREADS=1"
says = "rf_clocks: FAIL u_delay.u_dly_ram0 rclk, edges without enable"

[[fault]]
name = "rf_gate_missed_cycle"
patch = "tests/faults/rf_gate_missed_cycle.patch"
command = "make rf-clocks RF_CLOCKS_RUNS=rtl THREADS=1"
says = "rf_clocks: FAIL u_output.u_fifo_ram wclk, enabled cycles without an edge"

[[fault]]
name = "slvt_share"
build = "python3 tests/faults/raise_slvt.py build/flow/6_final.def"
command = "make vt-share"
says = "vt_share: FAIL"
needs = ["build/flow/6_final.def"]
