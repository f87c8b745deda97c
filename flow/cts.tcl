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

# register file gates off the tree
# every register file clock pin is driven by a clock gate of its own; the tree builder
# would clock those gates on a branch of their own that arrives well ahead of the flops
# the register files exchange data with, so the gates are taken off the clock here and
# given a leaf of their flops' tree afterwards
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] ne "CLOCK" || [$pin getNet] eq "NULL"} continue
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "cts: [$inst getName]/[[$pin getMTerm] getName] is not driven by a clock gate"
    }
    set gate [$driver getInst]
    if {[llength [[$pin getNet] getITerms]] != 2} {
      error "cts: gate [$gate getName] drives more than [$inst getName]/[[$pin getMTerm] getName]"
    }
    set clock_input [$gate findITerm CLK]
    set neighbours {}
    foreach sink [[$clock_input getNet] getITerms] {
      if {$sink ne $clock_input && ![[[$sink getInst] getMaster] isBlock] && [$sink isClocked]} {
        lappend neighbours $sink
      }
    }
    $clock_input disconnect
    lappend macro_clocks [list $inst $pin $gate $neighbours]
  }
}
if {[llength $macro_clocks] != 18} {
  error "cts: [llength $macro_clocks] register file clock pins found, 18 expected"
}

# clock tree
# the test muxes and clock gates stay single, as the constraints name them
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -max_skew 30 \
  -no_gate_clones

# register file branches
# each gate is clocked from the leaf of the flop nearest its pin for a start, and drives
# the pin through a clock buffer of its own, since the gate alone can't drive the pin's
# load within the clock slew limit; gate and buffer are placed at the pin
proc pin_distance {a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  expr {abs([$box_a xCenter] - [$box_b xCenter]) + abs([$box_a yCenter] - [$box_b yCenter])}
}

proc macro_pin_name {inst pin} {
  return [$inst getName]/[[$pin getMTerm] getName]
}

set dbu [$block getDbUnitsPerMicron]
set macro_sizes {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set macro_buffers [dict create]
foreach entry $macro_clocks {
  lassign $entry inst pin gate neighbours
  set best ""
  set best_distance ""
  foreach sink $neighbours {
    if {[$sink getNet] eq "NULL"} continue
    set distance [pin_distance $sink $pin]
    if {$best eq "" || $distance < $best_distance} {
      set best $sink
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no clock leaf found for [macro_pin_name $inst $pin]"
  }
  set parent [$best getNet]
  [$gate findITerm CLK] connect $parent

  set name clkbuf_macro_[string map {. _ / _} [macro_pin_name $inst $pin]]
  set box [$pin getBBox]
  set location [list [expr {[$box xCenter] / $dbu}] [expr {[$box yCenter] / $dbu}]]
  insert_buffer -buffer_cell [lindex $macro_sizes end-1] -load_pins [get_pins [macro_pin_name $inst $pin]] \
    -location $location -buffer_name $name -net_name ${name}_net
  set buffer [[[$pin getNet] getFirstOutput] getInst]
  [$pin getNet] setSigType CLOCK
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  dict set macro_buffers [$gate getName] $buffer
  $gate setLocation [$box xCenter] [$box yCenter]
  $gate setPlacementStatus PLACED
  puts "cts: [macro_pin_name $inst $pin] clocked by [$gate getName] and [$buffer getName] from [$parent getName]"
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
  if {[get_property $cell is_memory]} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_name $clocks] ni $domains} continue
  dict lappend domain_pins [get_name $clocks] $pin
}
foreach entry $macro_clocks {
  lassign $entry inst pin gate neighbours
  set sink [get_pins [macro_pin_name $inst $pin]]
  dict lappend domain_pins [get_name [get_property $sink clocks]] $sink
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


# two passes: each pin to its domain's mean first, then, with every pin near it, the
# choice that keeps the whole domain closest, since a gate adds load to the flops' tree
foreach pass {offset miss} {
  # flop leaves far from their domain's mean take the buffer size nearest it, once the
  # register file pins are near it
  if {$pass eq "miss"} {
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
        if {$master ni $leaf_sizes || [string match clkbuf_macro_* $driver]} continue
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
    }
  }

  foreach entry $macro_clocks {
    lassign $entry inst pin gate neighbours
    set buffer [dict get $macro_buffers [$gate getName]]
    set input [$gate findITerm CLK]
    set sink [get_pins [macro_pin_name $inst $pin]]
    set domain [get_name [get_property $sink clocks]]

    # the leaves of the three flops nearest the pin, and up to three buffered levels
    # above each; the gate and buffer take two stages where a flop's leaf takes one, so
    # the pin's own leaf is a level or two above the flops'
    set nearest [lrange [lsort -real -index 0 [lmap other $neighbours {
      if {[$other getNet] eq "NULL"} continue
      list [pin_distance $other $pin] $other
    }]] 0 2]
    set candidates {}
    foreach item $nearest {
      set net [[lindex $item 1] getNet]
      for {set level 0} {$level < 4 && $net ne "NULL"} {incr level} {
        if {$net ni $candidates} {
          lappend candidates $net
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
      }
    }

    set best ""
    foreach net $candidates {
      $input disconnect
      $input connect $net
      estimate_parasitics -placement
      foreach size $macro_sizes {
        $buffer swapMaster [[ord::get_db] findMaster $size]
        set miss [domain_miss [dict get $domain_pins $domain]]
        lassign [arrivals [dict get $domain_pins $domain]] low mean high
        set offset [expr {abs([get_property $sink arrival_max_rise] - $mean)}]
        if {$pass eq "miss"} {
          set better [expr {$best eq "" || $miss < [lindex $best 0] - 0.5 || ($miss < [lindex $best 0] + 0.5 && $offset < [lindex $best 1])}]
        } else {
          set better [expr {$best eq "" || $offset < [lindex $best 1] - 0.5 || ($offset < [lindex $best 1] + 0.5 && $miss < [lindex $best 0])}]
        }
        if {$better} {
          set best [list $miss $offset $net $size]
        }
      }
    }
    lassign $best miss offset net size
    $input disconnect
    $input connect $net
    $buffer swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    puts [format "cts: %s pass %s, gated from %s through %s, %.1f ps from the %s mean, domain within %.1f ps" \
      $pass [macro_pin_name $inst $pin] [$net getName] $size $offset $domain $miss]
  }
}

# the drivers of the nets that the gates were hung on take the size that keeps their
# domain closest, since the gates' load slows every sink below them
set tapped [dict create]
foreach entry $macro_clocks {
  lassign $entry inst pin gate neighbours
  set net [[$gate findITerm CLK] getNet]
  dict set tapped [$net getName] [list $net [get_name [get_property [get_pins [macro_pin_name $inst $pin]] clocks]]]
}
dict for {name item} $tapped {
  lassign $item net domain
  set driver [[$net getFirstOutput] getInst]
  set master [[$driver getMaster] getName]
  if {$master ni $leaf_sizes} continue
  set best ""
  foreach size $leaf_sizes {
    $driver swapMaster [[ord::get_db] findMaster $size]
    set miss [domain_miss [dict get $domain_pins $domain]]
    if {$best eq "" || $miss < [lindex $best 0] - 0.05} {
      set best [list $miss $size]
    }
  }
  $driver swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  puts [format "cts: %s %s to %s under the gates, %s within %.1f ps" [$driver getName] $master [lindex $best 1] $domain [lindex $best 0]]
}

foreach domain $domains {
  puts [format "cts: %s sinks within %.1f ps of their mean" $domain [domain_miss [dict get $domain_pins $domain]]]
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
