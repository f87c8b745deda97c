source flow/settings.tcl

# inputs
set corner $::env(CORNER)
set mode [file rootname [file tail $sdc_file]]
set netlist $::env(NETLIST)
set spef $::env(SPEF)
foreach file [list $netlist $spef $sdc_file] {
  if {![file exists $file]} {
    error "hold_path: $file is missing"
  }
}

# libraries of one corner, with the run's SEQ copies
set seq_dir $results/libs
source tests/corner_libs.tcl
read_verilog $netlist
link_design $top
if {![read_spef $spef]} {
  error "hold_path: cannot read $spef"
}

# constraints
set_cmd_units -time ps
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# path selection
set selection {}
foreach {key option} {HOLD_FROM -from HOLD_TO -to} {
  if {![info exists ::env($key)] || $::env($key) eq ""} continue
  set name $::env($key)
  set objects [get_ports -quiet $name]
  if {[llength $objects] == 0} {
    set objects [get_pins -quiet $name]
  }
  if {[llength $objects] == 0} {
    set objects [get_cells -quiet $name]
  }
  if {[llength $objects] == 0} {
    error "hold_path: $key $name is no port, pin or instance of $top"
  }
  lappend selection $option $objects
}

# worst group of the mode's clocks
# the slacks are read before any report, because report_checks frees the path ends found before it
set worst ""
foreach clock [all_clocks] {
  set group [get_name $clock]
  if {$group ni [sta::path_group_names]} continue
  set ends [find_timing_paths -path_delay min -group_path_count 1 -path_group [list $group] {*}$selection]
  if {[llength $ends] == 0} continue
  set slack [get_property [lindex $ends 0] slack]
  if {$worst eq "" || $slack < [lindex $worst 1]} {
    set worst [list $group $slack]
  }
}
if {$worst eq ""} {
  error "hold_path: no hold path in $mode mode at $corner[expr {$selection eq "" ? "" : " for $selection"}]"
}
lassign $worst group timer_slack
with_output_to_variable text [list report_checks -path_delay min -group_path_count 1 -path_group [list $group] \
  {*}$selection -format full_clock_expanded -fields input_pin -digits 4]
puts $text

proc instance_of {pin} {
  regsub {/[^/]+$} $pin {} instance
  return $instance
}

# report lines
set number {-?[0-9]+\.[0-9]+}
if {![regexp -line {^Startpoint: (\S+)} $text -> start] || ![regexp -line {^Endpoint: (\S+)} $text -> end]} {
  error "hold_path: no start or end in the report:\n$text"
}
set lines [split $text \n]
set body [lsearch -regexp $lines {^\s*Delay\s+Time\s+Description}]
if {$body < 0} {
  error "hold_path: no path in the report:\n$text"
}
set section launch
set points(launch) {}
set points(capture) {}
foreach name {external uncertainty reconvergence library} {
  set amount($name) 0.0
}
foreach line [lrange $lines $body+1 end] {
  if {[regexp {^-+$} $line] || [string trim $line] eq ""} {
    continue
  } elseif {[regexp "^\\s*($number)\\s+($number)\\s+(\\^|v)\\s+(\\S+)\\s+\\((\\S+)\\)$" $line -> delay time edge pin cell]} {
    if {$section ne "summary"} {
      lappend points($section) [list $pin $cell $delay $time]
    }
  } elseif {[regexp "^\\s*($number)\\s+($number)\\s+clock (\\S+) \\((rise|fall) edge\\)$" $line -> delay time clock edge]} {
    set clock_edge($section) [list $clock $edge $time]
  } elseif {[regexp "^\\s*($number)\\s+($number)\\s+(?:\\^|v)\\s+input external delay$" $line -> delay time]} {
    set amount(external) $delay
    set external_at [llength $points(launch)]
  } elseif {[regexp "^\\s*($number)\\s+($number)\\s+clock uncertainty$" $line -> delay]} {
    set amount(uncertainty) $delay
  } elseif {[regexp "^\\s*($number)\\s+($number)\\s+clock reconvergence pessimism$" $line -> delay]} {
    set amount(reconvergence) $delay
  } elseif {[regexp "^\\s*($number)\\s+($number)\\s+library (?:hold|removal) time$" $line -> delay]} {
    set amount(library) $delay
  } elseif {[regexp "^\\s*($number)\\s+data arrival time$" $line -> time]} {
    if {$section eq "launch"} {
      set arrival $time
      set section capture
    }
  } elseif {[regexp "^\\s*($number)\\s+data required time$" $line -> time]} {
    if {$section eq "capture"} {
      set required $time
      set section summary
    }
  } elseif {[regexp "^\\s*($number)\\s+slack \\((?:MET|VIOLATED)\\)$" $line -> slack]} {
    break
  } elseif {[regexp "^\\s*($number)\\s+($number)\\s+clock source latency$" $line]} {
  } else {
    error "hold_path: cannot read the line \"$line\" of the report:\n$text"
  }
}
foreach name {arrival required slack} {
  if {![info exists $name]} {
    error "hold_path: no $name in the report:\n$text"
  }
}
if {abs($slack - $timer_slack) > 0.05} {
  error "hold_path: the report gives slack $slack ps, the timer $timer_slack ps"
}

# launch clock and data path
# a port's data starts after its input delay, which the constraints may give against a register's clock pin
set launch $points(launch)
if {[info exists external_at]} {
  if {$external_at >= [llength $launch] - 1} {
    error "hold_path: no data path after the input delay in the report:\n$text"
  }
  set clock_points [lrange $launch 0 $external_at-1]
  set data_points [lrange $launch $external_at end]
  set launch_pin [expr {$external_at > 0 ? [lindex $launch $external_at-1 0] : "-"}]
  set launch_clock [expr {$external_at > 0 ? [lindex $launch $external_at-1 3] : 0.0}]
} else {
  set first 0
  foreach point $launch {
    if {[instance_of [lindex $point 0]] eq $start} break
    incr first
  }
  if {$first >= [llength $launch] - 1} {
    error "hold_path: no data path from $start in the report:\n$text"
  }
  set clock_points [lrange $launch 0 $first]
  set data_points [lrange $launch $first end]
  set launch_pin [lindex $launch $first 0]
  set launch_clock [lindex $launch $first 3]
}
set data_start [lindex $data_points 0 3]

# capture clock
set capture_points $points(capture)
if {[llength $capture_points] == 0} {
  error "hold_path: no capture clock pin in the report:\n$text"
}
set capture_pin [lindex $capture_points end 0]
set capture_clock [lindex $capture_points end 3]

# cells of a run of points: instance, type, wire delay into it, delay through it, time at its last pin
proc cells_of {points} {
  set cells {}
  set previous ""
  foreach point $points {
    lassign $point pin cell delay time
    set instance [instance_of $pin]
    if {$cell in {in out}} {
      set instance $pin
    }
    if {$instance eq $previous} {
      lset cells end 3 [expr {[lindex $cells end 3] + $delay}]
      lset cells end 4 $time
    } elseif {$cell eq "in"} {
      lappend cells [list $instance $cell 0.0 $delay $time]
    } else {
      lappend cells [list $instance $cell $delay 0.0 $time]
    }
    set previous $instance
  }
  return $cells
}

# the router's hold repair names its buffers hold<N>, and the kit's hold buffers are the HB cells
proc is_hold_cell {instance cell} {
  return [expr {[regexp {^hold\d+$} $instance] || [string match HB* $cell]}]
}

proc ps {value} {
  return [format %.1f $value]
}

proc print_cells {label cells} {
  foreach entry $cells {
    lassign $entry instance cell wire delay time
    set kind [expr {[is_hold_cell $instance $cell] ? "hold" : ""}]
    puts [format "hold_path %-8s %-50s %-24s %-4s wire %6s  cell %6s  at %7s" $label $instance $cell $kind \
      [ps $wire] [ps $delay] [ps $time]]
  }
}

# the reading
# a register's own row holds its clock to output delay; a port's row holds its drive,
# which the time that the data leaves the port already counts
set data_cells [cells_of $data_points]
if {![info exists external_at]} {
  lset data_cells 0 2 0.0
}
set inside [lrange $data_cells 1 end-1]
set cell_delay [expr {[info exists external_at] ? 0.0 : [lindex $data_cells 0 3]}]
set wire_delay 0.0
foreach entry [lrange $data_cells 1 end] {
  set wire_delay [expr {$wire_delay + [lindex $entry 2]}]
  set cell_delay [expr {$cell_delay + [lindex $entry 3]}]
}
if {abs($data_start + $cell_delay + $wire_delay - $arrival) > 0.05} {
  error "hold_path: the data path from $start adds up to [expr {$data_start + $cell_delay + $wire_delay}], not $arrival"
}
set hold_cells {}
foreach entry $inside {
  if {[is_hold_cell {*}[lrange $entry 0 1]]} {
    lappend hold_cells [lindex $entry 0]
  }
}
set launch_cells [lsearch -all -inline -not -index 1 [lrange [cells_of $clock_points] 0 end-1] in]
set capture_cells [lsearch -all -inline -not -index 1 [lrange [cells_of $capture_points] 0 end-1] in]

puts "hold_path $mode $corner: $start to $end, group $group, slack [ps $slack] ps"
puts "hold_path launch   clock [lindex $clock_edge(launch) 0] [lindex $clock_edge(launch) 1] edge at\
  [ps [lindex $clock_edge(launch) 2]] ps, at $launch_pin [ps $launch_clock] ps through [llength $launch_cells] cells"
print_cells clock $launch_cells
if {[info exists external_at]} {
  puts "hold_path launch   input delay [ps $amount(external)] ps, data leaves $start at [ps $data_start] ps"
} else {
  puts "hold_path launch   data path from $launch_pin at [ps $data_start] ps"
}
print_cells data $data_cells
puts "hold_path capture  clock [lindex $clock_edge(capture) 0] [lindex $clock_edge(capture) 1] edge at\
  [ps [lindex $clock_edge(capture) 2]] ps, at $capture_pin [ps $capture_clock] ps through [llength $capture_cells] cells"
print_cells clock $capture_cells
puts "hold_path capture  uncertainty [ps $amount(uncertainty)], reconvergence [ps $amount(reconvergence)],\
  library hold [ps $amount(library)], required [ps $required] ps"
puts "hold_path summary  launch clock [ps $launch_clock], data arrival [ps $arrival], capture clock [ps $capture_clock],\
  required [ps $required], slack [ps $slack] ps; data path [llength $inside] cells, cell [ps $cell_delay] and wire\
  [ps $wire_delay] ps, [llength $hold_cells] hold cells[expr {[llength $hold_cells] ? " ([join $hold_cells {, }])" : ""}]"
