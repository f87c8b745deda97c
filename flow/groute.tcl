source flow/settings.tcl
source flow/load.tcl
source flow/checks.tcl
source flow/procs.tcl
read_db $results/4_2_cts_hold.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

# global route
set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_route -congestion_report_file $results/reports/5_1_congestion.rpt -verbose

# repair on the routes
set block [ord::get_db_block]
set closed [close_channels $block]
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin 5 -skip_buffer_removal
detailed_placement
global_route -end_incremental -congestion_report_file $results/reports/5_1_congestion.rpt
open_channels $closed
check_placement
check_macros $block
check_supplies $block

estimate_parasitics -global_routing
set stage groute
source flow/stage_report.tcl
source scripts/clock_report.tcl

write_db $results/5_1_groute.odb
write_guides $results/5_1_groute.guide
