source flow/settings.tcl
source flow/load.tcl
source flow/checks.tcl
source flow/procs.tcl
source $::env(FLOW_HOOKS)
read_db $results/3_3_place.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# clock wires are estimated as M5, because the platform's clock figure has about
# 2.5 times the resistance of M5
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set closed [close_channels $block]

# register file clocks off the tree
# the tree builder would put the register files on a macro tree of their own that
# arrives well ahead of the flops they exchange data with, so their clock pins are
# left out here and given a leaf of their flops' tree afterwards
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pins {}
  set neighbours {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
    foreach sink [[$iterm getNet] getITerms] {
      if {![[[$sink getInst] getMaster] isBlock] && [$sink isClocked]} {
        lappend neighbours $sink
      }
    }
    lappend pins $iterm
  }
  foreach iterm $pins {
    $iterm disconnect
  }
  lappend macro_clocks [list $inst $pins $neighbours]
}

# clock tree
# the test muxes and clock gates stay single, as the constraints name them
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -max_skew 30 \
  -no_gate_clones

# register file leaves
# each register file pin loads its clock like some fifty flops, so every macro gets
# a leaf buffer of its own, fed from the net that feeds the nearest flop leaf
proc pin_distance {a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  expr {abs([$box_a xCenter] - [$box_b xCenter]) + abs([$box_a yCenter] - [$box_b yCenter])}
}

set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
foreach entry $macro_clocks {
  lassign $entry inst pins neighbours
  set pin [lindex $pins 0]
  set best ""
  set best_distance ""
  foreach sink $neighbours {
    set driver [[$sink getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set distance [pin_distance $driver $pin]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no clock leaf found for [$inst getName]"
  }
  # the clock input of the leaf's driver: a buffer's only input, or a clock gate's
  # CLK, never its enables
  set parent ""
  foreach iterm [[$best getInst] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {A CLK}} {
      set parent [$iterm getNet]
    }
  }
  if {$parent eq ""} {
    error "cts: no clock input on [[$best getInst] getName] for [$inst getName]"
  }

  set name clkbuf_macro_[string map {. _} [$inst getName]]
  set buffer [odb::dbInst_create $block $leaf_master $name]
  set leaf [odb::dbNet_create $block ${name}_net]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $leaf
  foreach iterm $pins {
    $iterm connect $leaf
  }
  set box [$pin getBBox]
  $buffer setLocation [$box xCenter] [$box yCenter]
  $buffer setPlacementStatus PLACED
  puts "cts: [$inst getName] clocked by $name from [$parent getName]"
}
global_connect
detailed_placement

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# repair at the slow corner
estimate_parasitics -placement
even_clock_tree
repair_design
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin 5
detailed_placement
global_connect
open_channels $closed
check_placement
check_macros $block
check_supplies $block
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks

estimate_parasitics -placement
set stage cts
source flow/stage_report.tcl
source scripts/clock_report.tcl

write_db $results/4_1_cts.odb
write_def $results/4_1_cts.def
