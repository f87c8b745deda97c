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

# sinks brought to their domain's mean
# the register file leaves hang where the tree builder never saw them, and the
# builder balances gated branches against each other only coarsely, so the
# earliest and latest sinks lie at the ends of a domain; each register file
# leaf takes the tree level and buffer size that meet its domain's mean, and a
# flop leaf whose sinks lie far from that mean takes the buffer size nearest it
set leaf_sizes {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set domains {clk_1x clk_h clk_q}
set domain_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[llength [get_pins -of_objects $cell -filter "direction == output && is_clock"]] > 0} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_name $clocks] ni $domains} continue
  dict lappend domain_pins [get_name $clocks] $pin
}
foreach entry $macro_clocks {
  lassign $entry inst pins neighbours
  set pin [get_pins [$inst getName]/[[[lindex $pins 0] getMTerm] getName]]
  dict lappend domain_pins [get_name [get_property $pin clocks]] $pin
}

# earliest, mean and latest late arrival over a set of clock pins
proc arrivals {pins} {
  set times [lmap pin $pins {get_property $pin arrival_max_rise}]
  list [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::max {*}$times]
}
# farthest sink from the domain's mean
proc domain_miss {pins} {
  lassign [arrivals $pins] low mean high
  tcl::mathfunc::max [expr {$mean - $low}] [expr {$high - $mean}]
}

foreach entry $macro_clocks {
  lassign $entry inst pins neighbours
  set buffer [$block findInst clkbuf_macro_[string map {. _} [$inst getName]]]
  set input [$buffer findITerm A]
  set sink [get_pins [$inst getName]/[[[lindex $pins 0] getMTerm] getName]]
  set domain [get_name [get_property $sink clocks]]

  # the nearest flop leaf, and the two buffered levels above it
  set candidates [list [[lindex $neighbours 0] getNet]]
  set net [$input getNet]
  while {[llength $candidates] < 3} {
    lappend candidates $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }

  set best ""
  foreach net $candidates {
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    foreach size $leaf_sizes {
      $buffer swapMaster [[ord::get_db] findMaster $size]
      set miss [domain_miss [dict get $domain_pins $domain]]
      lassign [arrivals [dict get $domain_pins $domain]] low mean high
      set offset [expr {abs([get_property $sink arrival_max_rise] - $mean)}]
      if {$best eq "" || $miss < [lindex $best 0] - 0.05 || ($miss < [lindex $best 0] + 0.05 && $offset < [lindex $best 1])} {
        set best [list $miss $offset $net $size]
      }
    }
  }
  lassign $best miss offset net size
  $input disconnect
  $input connect $net
  $buffer swapMaster [[ord::get_db] findMaster $size]
  estimate_parasitics -placement
  puts [format "cts: %s on %s through %s, %.1f ps from the %s mean, domain within %.1f ps" \
    [$inst getName] [$net getName] $size $offset $domain $miss]
}

set outlying 15.0
foreach domain $domains {
  set pins [dict get $domain_pins $domain]
  lassign [arrivals $pins] low mean high
  set leaves [dict create]
  foreach pin $pins {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    dict lappend leaves [get_full_name $driver] $pin
  }
  dict for {driver sinks} $leaves {
    set master [get_property [get_cells $driver] ref_name]
    if {$master ni $leaf_sizes} continue
    lassign [arrivals $sinks] low - high
    if {$low >= $mean - $outlying && $high <= $mean + $outlying} continue
    set inst [$block findInst $driver]
    set best ""
    foreach size $leaf_sizes {
      $inst swapMaster [[ord::get_db] findMaster $size]
      lassign [arrivals $sinks] low - high
      set miss [tcl::mathfunc::max [expr {$mean - $low}] [expr {$high - $mean}]]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $size]
      }
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    puts [format "cts: %s %s to %s, sinks within %.1f ps of the %s mean" $driver $master [lindex $best 1] [lindex $best 0] $domain]
  }
  puts [format "cts: %s sinks within %.1f ps of their mean" $domain [domain_miss $pins]]
}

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
