# a flow stage sources this on its own design; run alone, it loads DB at CORNER
# (SS or FF), with SPEF if given, else the global routes saved beside DB, else
# placement estimates
if {[info commands ord::get_db_block] eq "" || [ord::get_db_block] eq "NULL"} {
  source flow/settings.tcl
  set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
  source flow/libs.tcl
  read_corner_libs $corner func
  read_db $::env(DB)
  set ::clock_tree_built 1
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set guides [file rootname $::env(DB)].guide
  if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
  } elseif {[file exists $guides]} {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer
    read_guides $guides
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
  set alone 1
} else {
  set corner SS
  set alone 0
}
set_propagated_clock [all_clocks]
if {$alone} {
  set stage [file rootname [file tail $::env(DB)]]_$corner
  source flow/stage_report.tcl
  set stage [file rootname [file tail $::env(DB)]]
}

# late clock arrival at every sink, by domain
# clock gates are left out, since their outputs start the divided trees
set domains {clk_1x clk_h clk_q}
set arrival [dict create]
set domain_of [dict create]
set macro_sinks [dict create]
set sinks_of [dict create]
set exchanging [dict create]
foreach domain $domains {
  dict set arrival $domain {}
  dict set macro_sinks $domain {}
}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[llength [get_pins -of_objects $cell -filter "direction == output && is_clock"]] > 0} continue
  set found {}
  foreach clock [get_property $pin clocks] {
    if {[get_name $clock] in $domains} {
      lappend found [get_name $clock]
    }
  }
  if {[llength $found] == 0} continue
  if {[llength $found] > 1} {
    error "clock_report: [get_full_name $pin] has clocks $found"
  }
  set domain [lindex $found 0]
  set time [get_property $pin arrival_max_rise]
  dict lappend arrival $domain $time
  dict set domain_of [get_full_name $cell] [list $domain $time]
  dict lappend sinks_of $domain [list $time [get_full_name $cell]]
  if {[get_property $cell is_memory]} {
    foreach macro_pin [get_pins -of_objects $cell -filter "direction == input && is_clock"] {
      set time [get_property $macro_pin arrival_max_rise]
      dict lappend macro_sinks $domain [list [get_full_name $macro_pin] $time [get_property $macro_pin slew_max]]
      if {$macro_pin ne $pin} {
        dict lappend arrival $domain $time
      }
    }
  }
}

proc spread {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set sorted [lsort -real $values]
  list [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]
}

# limits in ps
set insertion_limit {clk_1x 350 clk_h 420 clk_q 420}
set skew_limit 80
set missed {}

set report [open $results/reports/clock_${stage}_${corner}.txt w]
puts $report "clock insertion, port to sink, late, $corner (ps)"
puts $report [format "%-8s %6s %8s %8s %8s %8s %8s" domain sinks min mean max limit skew]
foreach domain $domains {
  lassign [spread [dict get $arrival $domain]] low mean high
  set skew [expr {$high - $low}]
  puts $report [format "%-8s %6d %8.1f %8.1f %8.1f %8d %8.1f" $domain [llength [dict get $arrival $domain]] \
    $low $mean $high [dict get $insertion_limit $domain] $skew]
  if {$high > [dict get $insertion_limit $domain]} {
    lappend missed "$domain insertion [format %.1f $high]"
  }
  if {$skew > $skew_limit} {
    lappend missed "$domain skew [format %.1f $skew]"
  }
}
puts $report ""
puts $report "register file clock pins, each behind its own gate and buffer"
puts $report [format "%-36s %-8s %8s %8s %8s" pin domain arrival "to mean" slew]
set macro_pins 0
foreach domain $domains {
  set mean [lindex [spread [dict get $arrival $domain]] 1]
  foreach entry [lsort -index 0 [dict get $macro_sinks $domain]] {
    lassign $entry name time slew
    puts $report [format "%-36s %-8s %8.1f %+8.1f %8.1f" $name $domain $time [expr {$time - $mean}] $slew]
    incr macro_pins
  }
}
if {$macro_pins != 18} {
  lappend missed "$macro_pins register file clock pins, 18 expected"
}
puts $report ""

# skew between launch and capture registers of every crossing with a path
# (capture arrival minus launch arrival, over one worst path per endpoint)
puts $report ""
puts $report "skew at crossing registers, capture minus launch (ps)"
puts $report [format "%-8s %-8s %6s %8s %8s %8s %8s" from to paths min mean max "max |skew|"]
foreach from $domains {
  foreach to $domains {
    if {$from eq $to} continue
    set skews {}
    foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
        -group_path_count 20000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set launch [get_full_name [get_cells -of_objects [get_property $end startpoint]]]
      set capture [get_full_name [get_cells -of_objects [get_property $end endpoint]]]
      if {![dict exists $domain_of $launch] || ![dict exists $domain_of $capture]} continue
      lassign [dict get $domain_of $launch] launch_domain launch_time
      lassign [dict get $domain_of $capture] capture_domain capture_time
      if {$launch_domain ne $from || $capture_domain ne $to} continue
      lappend skews [expr {$capture_time - $launch_time}]
      dict set exchanging $from $launch $launch_time
      dict set exchanging $to $capture $capture_time
    }
    if {[llength $skews] == 0} {
      puts $report [format "%-8s %-8s %6d" $from $to 0]
      continue
    }
    lassign [spread $skews] low mean high
    set worst [tcl::mathfunc::max [expr {abs($low)}] [expr {abs($high)}]]
    puts $report [format "%-8s %-8s %6d %8.1f %8.1f %8.1f %8.1f" $from $to [llength $skews] $low $mean $high $worst]
    if {$worst > $skew_limit} {
      lappend missed "$from to $to skew [format %.1f $worst]"
    }
  }
}

# clock plan: each domain within 20 ps of its own mean, and the domains' means
# at the registers that exchange data within 40 ps of one another
set plan_spread 20
set plan_offset 40
set plan_missed {}
puts $report ""
puts $report "clock plan, sinks about their domain's mean and means at exchanging registers (ps)"
puts $report [format "%-8s %8s %8s %8s %10s %14s" domain mean below above limit "exchange mean"]
set exchange_mean [dict create]
foreach domain $domains {
  lassign [spread [dict get $arrival $domain]] low mean high
  set below [expr {$low - $mean}]
  set above [expr {$high - $mean}]
  set registers [expr {[dict exists $exchanging $domain] ? [dict values [dict get $exchanging $domain]] : {}}]
  if {[llength $registers] > 0} {
    dict set exchange_mean $domain [lindex [spread $registers] 1]
    set shown [format "%.1f (%d)" [dict get $exchange_mean $domain] [llength $registers]]
  } else {
    set shown "none"
  }
  puts $report [format "%-8s %8.1f %+8.1f %+8.1f %10s %14s" $domain $mean $below $above "+/-$plan_spread" $shown]
  if {-$below > $plan_spread || $above > $plan_spread} {
    lappend plan_missed "$domain [format %+.1f/%+.1f $above $below]"
  }
}
set means [dict keys $exchange_mean]
foreach first $means {
  foreach second $means {
    if {[string compare $first $second] >= 0} continue
    set offset [expr {abs([dict get $exchange_mean $first] - [dict get $exchange_mean $second])}]
    puts $report [format "means %s and %s at exchanging registers differ by %.1f (limit %d)" \
      $first $second $offset $plan_offset]
    if {$offset > $plan_offset} {
      lappend plan_missed "$first to $second means [format %.1f $offset]"
    }
  }
}

# earliest and latest sinks, for tracing a spread
puts $report ""
puts $report "earliest and latest sinks (ps)"
foreach domain $domains {
  set sorted [lsort -real -index 0 [dict get $sinks_of $domain]]
  foreach entry [concat [lrange $sorted 0 2] [lrange $sorted end-2 end]] {
    lassign $entry time name
    puts $report [format "%-8s %8.1f  %s" $domain $time $name]
  }
}
puts $report ""
if {[llength $plan_missed] > 0} {
  puts $report "clock_plan: miss, outside the plan: [join $plan_missed {, }]"
} else {
  puts $report "clock_plan: met"
}
if {[llength $missed] > 0} {
  puts $report "clock_report: FAIL, over the limits: [join $missed {, }]"
} else {
  puts $report "clock_report: pass, insertion and skew within the limits"
}
close $report
puts [read [set file [open $results/reports/clock_${stage}_${corner}.txt]]]
close $file
if {$alone && ([llength $missed] > 0 || [llength $plan_missed] > 0)} {
  exit 1
}
