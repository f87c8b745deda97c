source flow/settings.tcl
source flow/load.tcl
source flow/checks.tcl
source flow/procs.tcl
read_db $results/3_2_spares.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set closed [close_channels $block]

# port buffers and timing-driven placement
buffer_ports -inputs -outputs

# buffer_ports passes over inputs under case analysis (clk_scan, scan_in), so any
# input that still meets logic directly gets its buffer here; the clock roots of
# this mode get theirs from the tree builder
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    # kept as placed, because repair otherwise takes the buffer out again; the scan
    # clock's buffer is the first cell of its tree, so it takes the tree's threshold
    set cell BUFx2_ASAP7_75t_R
    if {[$bterm getName] in $test_clock_ports} {
      set cell $test_clock_buffer
    }
    set buffer [insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
  }
}
# timing-driven placement only weights nets here; its buffers would stay in the
# netlist although repair below finds most of them unneeded
global_placement -timing_driven -incremental -keep_resize_below_overflow 0 -density $place_density -random_seed $place_seed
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
open_channels $closed
check_placement
check_macros $block
check_supplies $block
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks

estimate_parasitics -placement
source flow/report.tcl

write_db $results/3_3_place.odb
write_def $results/3_3_place.def
write_verilog $results/3_3_place.v
