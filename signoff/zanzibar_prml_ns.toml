# the north-south derivative at clk_1x 1.0 ns, on its layout closed at the 0.9 ns grade; the
# planted faults of the derivative run under this configuration
include = ["signoff/zanzibar_prml_ns.limits.toml", "signoff/zanzibar_prml_ns.layout.toml", "signoff/zanzibar_prml.design.toml"]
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
# rebuilding the layout behind a check; the derivative's own floorplan rules each fail once

[[fault]]
name = "ns_pin_wrong_edge"
build = "python3 tests/faults/move_pin_edge.py build/flow_ns/3_3_place.def"
command = "make OUTLINE=ns check-floorplan -o build/flow_ns/3_3_place.odb"
says = "FAIL pins: fmt_valid is on the east edge, not north"
needs = ["build/flow_ns/3_3_place.def"]

[[fault]]
name = "ns_pin_wrong_layer"
build = "python3 tests/faults/swap_pin_layer.py build/flow_ns/3_3_place.def"
command = "make OUTLINE=ns check-floorplan -o build/flow_ns/3_3_place.odb"
says = "FAIL pins: clk_1x is on M4, the south edge takes M5"
needs = ["build/flow_ns/3_3_place.def"]

[[fault]]
name = "ns_pin_out_of_region"
build = "python3 tests/faults/slide_pin.py build/flow_ns/3_3_place.def"
command = "make OUTLINE=ns check-floorplan -o build/flow_ns/3_3_place.odb"
says = "outside its region 47.600 to 49.600 um"
needs = ["build/flow_ns/3_3_place.def"]

[[fault]]
name = "ns_pin_off_edge"
build = "python3 tests/faults/sink_pin.py build/flow_ns/3_3_place.def"
command = "make OUTLINE=ns check-floorplan -o build/flow_ns/3_3_place.odb"
says = "FAIL pins: clk_1x stands 1.000 um inside the die, off the south edge"
needs = ["build/flow_ns/3_3_place.def"]

[[fault]]
name = "ns_macro_facing_edge"
build = "python3 tests/faults/turn_macro.py build/flow_ns/3_3_place.def u_delay.u_dly_ram0.u_macro"
command = "make OUTLINE=ns check-floorplan -o build/flow_ns/3_3_place.odb"
says = "FAIL macro u_delay.u_dly_ram0.u_macro: its pins face the core edge"
needs = ["build/flow_ns/3_3_place.def"]

[[fault]]
name = "ns_macro_pair_turned"
build = "python3 tests/faults/turn_macro.py build/flow_ns/3_3_place.def u_levels.u_hist_ram1.u_macro"
command = "make OUTLINE=ns check-floorplan -o build/flow_ns/3_3_place.odb"
says = "not among the settings' macro_channels"
needs = ["build/flow_ns/3_3_place.def"]

[[fault]]
name = "ns_macro_unpaired"
build = "python3 tests/faults/shift_macro.py build/flow_ns/3_3_place.def u_output.u_fifo_ram.u_macro -2.16 0"
command = "make OUTLINE=ns check-floorplan -o build/flow_ns/3_3_place.odb"
says = "FAIL macro u_output.u_fifo_ram.u_macro: no partner faces its pins"
needs = ["build/flow_ns/3_3_place.def"]

[[fault]]
name = "ns_macro_moved"
build = "python3 tests/faults/shift_macro.py build/flow_ns/3_3_place.def u_detector.u_surv_ram3.u_macro 0 1.08"
command = "make OUTLINE=ns check-floorplan -o build/flow_ns/3_3_place.odb"
says = "the settings give 88.960 118.656 um in R0"
needs = ["build/flow_ns/3_3_place.def"]

[[fault]]
name = "ns_band_overfilled"
build = "python3 tests/faults/overfill_band.py build/flow_ns/3_3_place.def"
command = "make OUTLINE=ns check-floorplan -o build/flow_ns/3_3_place.odb"
says = "FAIL band centre: utilization"
needs = ["build/flow_ns/3_3_place.def"]

[[fault]]
name = "ns_spare_group_moved"
build = "python3 tests/faults/move_spare_group.py build/flow_ns/3_3_place.def"
command = "make OUTLINE=ns check-floorplan -o build/flow_ns/3_3_place.odb"
says = "FAIL spares: band south 13 groups"
needs = ["build/flow_ns/3_3_place.def"]

[[fault]]
name = "ns_band_axis_crossed"
build = "python3 tests/faults/cross_band_axis.py flow/outline_ns.tcl"
command = "make OUTLINE=ns check-floorplan -o build/flow_ns/3_3_place.odb"
says = "the settings give 14 groups"
needs = ["build/flow_ns/3_3_place.def"]

[[fault]]
name = "ns_spares_thinned"
build = "python3 tests/faults/drop_spare_group.py build/flow_ns/3_3_place.def 'spare_g[0-3][0-9]'"
command = "make OUTLINE=ns check-floorplan -o build/flow_ns/3_3_place.odb"
says = "not about 1%"
needs = ["build/flow_ns/3_3_place.def"]

[[fault]]
name = "ns_bypassed_lockup_floorplan"
build = "python3 tests/faults/bypass_lockup.py build/flow_ns/3_3_place.def"
command = "make OUTLINE=ns check-floorplan -o build/flow_ns/3_3_place.odb"
says = "without a lock-up latch"
needs = ["build/flow_ns/3_3_place.def"]

[[fault]]
name = "ns_swapped_scan_inputs"
build = "python3 tests/faults/swap_scan_inputs.py build/flow_ns/6_final.v"
command = "make OUTLINE=ns scan-shift SCAN_NETLIST=build/flow_ns/6_final.v THREADS=1 -o build/flow_ns/3_3_place.odb"
says = "scan_shift: FAIL scan_in[2] arrives at scan_out[5]"
needs = ["build/flow_ns/6_final.v"]

[[fault]]
name = "ns_slvt_share"
build = "python3 tests/faults/raise_slvt.py build/flow_ns/6_final.def"
command = "make OUTLINE=ns vt-share"
says = "vt_share: FAIL"
needs = ["build/flow_ns/6_final.def"]
