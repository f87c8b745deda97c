source flow/settings.tcl
source flow/checks.tcl
source flow/procs.tcl
source $::env(FLOW_HOOKS)

# libraries of one corner in the session's mode
source flow/libs.tcl
set corner $::env(HOLD_CORNER)
set mode [session_mode $sdc_file]
read_corner_libs $corner $mode

read_db $results/$::env(HOLD_IN).odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# hold, and slew and capacitance where broken, on the extracted routes in one mode at one corner
# hold slack moves by up to 13 ps from the global route estimate to the extracted detailed routes
set rules $platform_dir/rcx_patterns.rules

# this extraction leaves out coupling, and sign-off's slew on a long net came out 42% higher
# (340 ps against 239 ps at one repair buffer), so the slow corner repairs slew to 220 ps
if {$corner eq "SS"} {
  set_max_transition 220 [current_design]
}

# scan_en is held constant in both modes' constraints, which hides its buffer tree from the
# design repair, while sign-off judges that tree's slew all the same; it is free in this session
if {$corner eq "SS"} {
  unset_case_analysis [get_ports scan_en]
}
repair_routed_hold 5 $rules $min_routing_layer $max_routing_layer
global_connect
check_placement
check_macros $block
check_supplies $block

# router checks
set stage_out $::env(HOLD_OUT)
lassign [check_markers [file normalize $results/reports]/${stage_out}_check.rpt] violations nets
set faults [wiring_faults]
set antennas [check_antennas]
write_db $results/$stage_out.odb

extract_parasitics -for_timing -ext_model_file $rules
set stage $stage_out
source flow/stage_report.tcl

if {$violations > 0 || $faults > 0 || $antennas > 0} {
  error "$stage_out left $violations router violations, $faults wiring faults and $antennas antenna violations"
}
