source flow/settings.tcl
source flow/load.tcl
source flow/checks.tcl
read_db $results/3_2_stitch.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# detailed placement ignores soft blockages, so the channels are closed by hard ones
# while this stage adds and moves cells. They open again before the database is saved.
set block [ord::get_db_block]
set closed {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend closed [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# port buffers and timing-driven placement
buffer_ports -inputs -outputs
global_placement -timing_driven -incremental -density $place_density -random_seed $place_seed
global_connect

# repair at the slow corner
estimate_parasitics -placement
repair_tie_fanout -separation 1 [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout -separation 1 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
global_connect
foreach blockage $closed {
  odb::dbBlockage_destroy $blockage
}
check_placement
check_macros $block
check_supplies $block
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks

estimate_parasitics -placement
source flow/report.tcl

write_db $results/3_3_place.odb
write_def $results/3_3_place.def
write_verilog $results/3_3_place.v
