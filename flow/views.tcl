source flow/settings.tcl

# libraries of one corner
# one corner a session, because with several loaded every view takes the slow corner's
# clock-to-output, which hides hold at the top
set corner $::env(VIEWS_CORNER)
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach ram {fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$ram.lib
}
set database $::env(VIEWS_DB)
read_db $database

# constraints without the ports' driving cells
# the model would count the driving cell into every arc, the clock ports' too, so the
# mode's constraints are read with set_driving_cell skipped and the SoC brings its own
set ::clock_tree_built 1
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $sdc_file
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# constraints of the mode
# one mode a session, because the two modes hold the test ports in opposite states
# write_sdc names the register that each port budget was resolved to, so the file
# needs none of the helper that the mode's constraints source
set mode [file rootname [file tail $sdc_file]]
set views $::env(VIEWS_DIR)
file mkdir $views
write_sdc $views/${top}_${mode}_$corner.sdc

# shift mode has constraints only
if {$mode ne "func"} {
  exit
}

# parasitics
set spef $views/${top}_$corner.spef
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
source $platform_dir/setRC.tcl
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
} else {
  # a database without detailed routes has nothing to extract, so its views take the
  # global-route estimate and are marked as estimates in the log
  puts "views: no detailed routes in [file tail $database], parasitics are the global-route estimate"
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  read_guides [file rootname $database].guide
  estimate_parasitics -global_routing -spef_file $spef
}

# views
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
write_abstract_lef $views/$top.lef
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/$top.v
