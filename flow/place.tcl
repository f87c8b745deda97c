source flow/settings.tcl
source flow/load.tcl
source flow/checks.tcl
read_db $results/2_3_scan.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

global_connect
global_placement -density $place_density -random_seed $place_seed
check_macros [ord::get_db_block]
check_supplies [ord::get_db_block]

# the constraints must time every endpoint
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks

write_db $results/3_1_global.odb
