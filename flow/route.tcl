source flow/settings.tcl
source flow/load.tcl
source flow/checks.tcl
source flow/procs.tcl
source $::env(FLOW_HOOKS)
read_db $results/5_2_groute_hold.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
read_guides $results/5_2_groute_hold.guide
estimate_parasitics -global_routing

# keep M5 off a strip along the pin side of each register file, up to its M4 obstruction
# the pins sit flush with the edge beside the ends of the macro's M4 supply stripes, and V4 vias
# dropped just inside the edge put their M4 enclosure onto those stripes
set block [ord::get_db_block]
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

# detailed route
# the router writes its report only to a real path, and build/ is a link
file mkdir $results/reports
set reports [file normalize $results/reports]
set route_args [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1]
detailed_route {*}$route_args -output_drc $reports/6_1_route_drc.rpt

# router checks, and the nets at the markers routed again once
lassign [clear_markers $block $route_args $reports/6_1_route_drc_again.rpt $reports/6_1_route_check.rpt] violations nets
if {$violations > 0} {
  route_finish
  lassign [check_markers $reports/6_1_route_check.rpt] violations nets
}

# pins that the router cannot reach stay open; their cells get room by a small placement ECO
# (padding that grows by two sites a round, legalized), and every net on a cell that moved is
# routed again, then the nets at any marker once more
for {set round 1} {$round <= 3} {incr round} {
  lassign [open_pin_nets] faults opens
  if {$faults == 0} {
    break
  }
  puts "opening room for: $opens"
  set cells {}
  foreach name $opens {
    foreach iterm [[$block findNet $name] getITerms] {
      lappend cells [[$iterm getInst] getName]
    }
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }

  set padding [expr {2 * $round}]
  global_route -start_incremental
  set_placement_padding -instances $cells -left $padding -right $padding
  detailed_placement
  set_placement_padding -instances $cells -left 0 -right 0
  set nets $opens
  foreach inst [$block getInsts] {
    if {[dict get $before [$inst getName]] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getName] ni $nets} {
        lappend nets [$net getName]
      }
    }
  }
  foreach name $nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_args -output_drc $reports/6_1_route_drc_room.rpt
  lassign [clear_markers $block $route_args $reports/6_1_route_drc_room_again.rpt $reports/6_1_route_check.rpt] violations nets
}
if {$violations > 0} {
  route_finish
  lassign [check_markers $reports/6_1_route_check.rpt] violations nets
}

# the strips are for the router only
foreach strip $strips {
  odb::dbObstruction_destroy $strip
}

# wiring, antennas and placement
set faults [wiring_faults]
set antennas [check_antennas -report_file $results/reports/6_1_route_antenna.rpt]
report_wire_length -summary -detailed_route
check_placement
check_supplies $block
write_db $results/6_1_route.odb

# timing on the extracted routes
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set stage 6_1_route
source flow/stage_report.tcl

# check summary
set summary [open $results/reports/6_1_route_checks.txt w]
puts $summary "router violations $violations"
puts $summary "wiring faults $faults"
puts $summary "antenna violations $antennas"
close $summary
puts [read [set file [open $results/reports/6_1_route_checks.txt]]]
close $file
if {$violations > 0 || $faults > 0 || $antennas > 0} {
  error "routing left $violations violations, $faults wiring faults and $antennas antenna violations"
}
