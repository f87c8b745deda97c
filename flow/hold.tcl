source flow/settings.tcl
source flow/checks.tcl
source flow/procs.tcl

# libraries of one corner in the session's mode
source flow/libs.tcl
set corner $::env(HOLD_CORNER)
set mode [session_mode $sdc_file]
read_corner_libs $corner $mode

set stage_in $results/$::env(HOLD_IN)
set stage_out $results/$::env(HOLD_OUT)
read_db $stage_in.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set closed [close_channels $block]

# hold in one mode at one corner
# this session sees no other mode or corner, so setup is checked again on the result
set routed [file exists $stage_in.guide]
if {$routed} {
  read_guides $stage_in.guide
  estimate_parasitics -global_routing
  global_route -start_incremental
} else {
  estimate_parasitics -placement
}
repair_timing -hold -hold_margin 10
detailed_placement
global_connect
if {$routed} {
  global_route -end_incremental
}
open_channels $closed
check_placement
check_macros $block
check_supplies $block

estimate_parasitics [expr {$routed ? "-global_routing" : "-placement"}]
set stage [file tail $stage_out]
source flow/stage_report.tcl

write_db $stage_out.odb
write_def $stage_out.def
if {$routed} {
  write_guides $stage_out.guide
}
