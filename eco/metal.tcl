source flow/settings.tcl
source flow/load.tcl
source flow/checks.tcl
source flow/procs.tcl
source $::env(FLOW_HOOKS)
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# connections of the change: instance, pin, net
# a new net is made for each name that starts with eco_, and every other net must exist
# spare inputs that are not named keep their tie nets
set connections {
  spare_g23_oa21_0 A1 _009613_
  spare_g23_oa21_0 A2 _002366_
  spare_g23_oa21_0 B spare_g23_hi
  spare_g23_oa21_0 Y eco_in_reset_q_next
  {u_rstgen.in_reset_q$_SDFF_PP0_} D eco_in_reset_q_next

  spare_g23_or2_0 A _006435_
  spare_g23_or2_0 B _026225_
  spare_g23_or2_0 Y eco_phase_seen_n
  _050539_ C eco_phase_seen_n

  spare_g21_nor2_0 A _014239_
  spare_g21_nor2_0 B _001061_
  spare_g21_nor2_0 Y eco_position_skip
  spare_g21_or2_0 A _013246_
  spare_g21_or2_0 B eco_position_skip
  spare_g21_or2_0 Y eco_skip_set
  spare_g21_nand2_0 A net19
  spare_g21_nand2_0 B eco_skip_set
  spare_g21_nand2_0 Y eco_skip_byte_n
  spare_g21_inv_0 A eco_skip_byte_n
  spare_g21_inv_0 Y eco_skip_byte
  spare_g21_ao21_0 A1 eco_skip_byte
  spare_g21_ao21_0 A2 spare_g21_hi
  spare_g21_ao21_0 B _016893_
  spare_g21_ao21_0 Y eco_position_next_0
  spare_g21_ao22_0 A1 eco_skip_byte
  spare_g21_ao22_0 A2 spare_g21_hi
  spare_g21_ao22_0 B1 _016895_
  spare_g21_ao22_0 B2 spare_g21_hi
  spare_g21_ao22_0 Y eco_position_next_1
  spare_g21_oa21_0 A1 _016896_
  spare_g21_oa21_0 A2 eco_skip_byte
  spare_g21_oa21_0 B spare_g21_hi
  spare_g21_oa21_0 Y eco_position_next_2
  spare_g21_and2_0 A _016359_
  spare_g21_and2_0 B eco_skip_byte_n
  spare_g21_and2_0 Y eco_out_valid_next
  {u_ring.u_node.position[0]$_SDFFE_PP0P_} D eco_position_next_0
  {u_ring.u_node.position[1]$_SDFFE_PP0P_} D eco_position_next_1
  {u_ring.u_node.position[2]$_SDFFE_PP0P_} D eco_position_next_2
  {u_ring.u_node.out_valid$_SDFF_PP0_} D eco_out_valid_next
}

# FIFO_HIGH: each pin of the high-water comparator and its load data that reads an occupancy
# bit is moved to that bit's next value, the occupancy register's D net (reset term included)
set occupancy_moves {
  0 {_056243_ B2 _056254_ A3}
  1 {_056244_ A1 _056243_ A1 _056255_ A3}
  2 {_056245_ B2 _056244_ B1 _056256_ A3}
  3 {_056246_ B1 _056245_ A1 _056257_ A3}
  4 {_056247_ B2 _056246_ C1 _056258_ A3}
  5 {_056248_ B1 _056247_ A1 _056259_ A3}
  6 {_056249_ B2 _056248_ C1 _056260_ A3}
  7 {_056250_ B1 _056249_ A1 _056261_ A3}
  8 {_056251_ B2 _056250_ C1 _056262_ A3}
  9 {_056263_ A3 _056252_ A2 _056251_ A1}
}
foreach {bit pins} $occupancy_moves {
  set register [$block findInst "u_output.occupancy\[$bit\]\$_DFF_P_"]
  if {$register eq "NULL"} {
    error "eco: no occupancy register $bit"
  }
  set registered [[$register findITerm QN] getNet]
  set next [[$register findITerm D] getNet]
  foreach {inst pin} $pins {
    set iterm [[$block findInst $inst] findITerm $pin]
    set net [$iterm getNet]
    # the pin must read the registered bit through one inverter
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match INV* [[[$driver getInst] getMaster] getName]]} {
      error "eco: $inst/$pin is not driven by an inverter"
    }
    if {[[[$driver getInst] findITerm A] getNet] ne $registered} {
      error "eco: $inst/$pin does not read occupancy bit $bit"
    }
    lappend connections $inst $pin [$next getName]
  }
}

# apply, and keep the nets whose pins change
# spare cells and their tie nets are dont_touch, so that repair leaves them alone; each is
# released for its edit and held again after it
set touched {}
foreach {inst_name pin_name net_name} $connections {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set held_inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin_name on $inst_name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco_* $net_name]} {
      error "eco: no net $net_name"
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  set old [$iterm getNet]
  if {$old ne $net} {
    set held_nets {}
    foreach edited [list $old $net] {
      if {$edited ne "NULL" && [$edited isDoNotTouch]} {
        lappend held_nets $edited
        $edited setDoNotTouch 0
      }
    }
    if {$old ne "NULL"} {
      lappend touched [$old getName]
      $iterm disconnect
    }
    $iterm connect $net
    lappend touched $net_name
    foreach edited $held_nets {
      $edited setDoNotTouch 1
    }
  }
  $inst setDoNotTouch $held_inst
}
set touched [lsort -unique $touched]

# every new net has one driver and a load, and no spare is left half connected
foreach name $touched {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads == 0} {
    error "eco: net $name has $drivers drivers and $loads loads"
  }
}
set spares_used {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match spare_*_tie* $name]} continue
  set tied 0
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    incr inputs
    if {[string match spare_*_lo [[$iterm getNet] getName]] || [string match spare_*_hi [[$iterm getNet] getName]]} {
      incr tied
    }
  }
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$output ne "NULL"} {
    lappend spares_used $name
    if {$tied == $inputs} {
      error "eco: spare $name drives [$output getName] with every input tied"
    }
  } elseif {$tied != $inputs} {
    error "eco: spare $name has an input off its ties and no load"
  }
}
puts "eco: spares used [llength $spares_used]: [join $spares_used]"
puts "eco: nets with changed pins [llength $touched]: [join $touched]"
if {[llength [$block getInsts]] != $cells_before} {
  error "eco: the instance count changed"
}

# routes
# Every net keeps its wires. The incremental global route finds the nets whose wires no longer
# match their pins, takes off the parts that led to a pin that a net has lost and guides a branch to
# each new pin, on M2 to M4. The long nets that the change touches (ring_in_valid and the clk_q
# reset) so keep their M5 to M7 trunks; routed again whole, they took M6 and M7 (runs/eco.rst).
set_routing_layers -signal $min_routing_layer-M4
global_route -start_incremental
global_route -end_incremental
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# keep M5 off the strip along each register file's pin side, as the first routing did
set unit [$block getDbUnitsPerMicron]
set pin_strip [expr {round(0.1 * $unit)}]
set strips {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set x0 [$box xMin]
    set x1 [expr {$x0 + $pin_strip}]
  } else {
    set x1 [$box xMax]
    set x0 [expr {$x1 - $pin_strip}]
  }
  lappend strips [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] $x0 [$box yMin] $x1 [$box yMax]]
}

file mkdir $results/reports
set reports [file normalize $results/reports]
set route_args [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1]
detailed_route {*}$route_args -output_drc $reports/eco_route_drc.rpt
lassign [clear_markers $block $route_args $reports/eco_route_drc_again.rpt $reports/eco_route_check.rpt] violations nets
if {$violations > 0} {
  route_finish
  lassign [check_markers $reports/eco_route_check.rpt] violations nets
}
foreach strip $strips {
  odb::dbObstruction_destroy $strip
}

set faults [wiring_faults]
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
check_placement
check_supplies $block

set summary [open $reports/eco_checks.txt w]
puts $summary "spares used [llength $spares_used]"
puts $summary "nets with changed pins [llength $touched]"
puts $summary "router violations $violations"
puts $summary "wiring faults $faults"
puts $summary "antenna violations $antennas"
close $summary
puts [read [set file [open $reports/eco_checks.txt]]]
close $file
if {$violations > 0 || $faults > 0 || $antennas > 0} {
  write_db $results/6_final_failed.odb
  error "the change's routing left $violations violations, $faults wiring faults and $antennas antenna violations"
}

# final database and netlist
set filler_cells {}
foreach flavour {L R SL} {
  lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $results/6_final.v

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/6_final.spef
set stage 6_final
source flow/stage_report.tcl
