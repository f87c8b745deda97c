source flow/settings.tcl

set runs {func SS shift SS func FF shift FF}
set clocks {func {clk_1x clk_h clk_q clk_ring} shift {clk_scan}}

set grade $::env(GRADE)
set tag $::env(GRADE_TAG)
proc rows_file {mode corner} {
  return $::results/reports/worst_paths${::tag}_${mode}_$corner.tsv
}

# table of the four sessions' rows
source scripts/rst_table.tcl

if {[info exists ::env(TABLE)]} {
  set header {mode corner check group start end depth cell wire skew slack}
  set rows {}
  set coverage {}
  foreach {mode corner} $runs {
    set file [rows_file $mode $corner]
    if {![file exists $file]} {
      error "worst_paths: no rows of $mode at $corner ($file)"
    }
    set source [open $file]
    set lines [split [string trim [read $source]] \n]
    close $source
    if {[llength $lines] == 0 || [lindex $lines 0] eq ""} {
      error "worst_paths: $file is empty"
    }
    foreach line $lines {
      set cells [lassign [split $line \t] kind]
      if {$kind eq "pins" && [llength $cells] == 4} {
        lassign $cells - - reached total
        if {$reached != $total} {
          error "worst_paths: $file: a clock reaches $reached of $total register clock pins"
        }
        lappend coverage "$total in $mode mode at $corner"
        continue
      }
      if {$kind ne "path" || [llength $cells] != [llength $header]} {
        error "worst_paths: $file: cannot read the row \"$line\""
      }
      lset cells 4 "``[lindex $cells 4]``"
      lset cells 5 "``[lindex $cells 5]``"
      lappend rows $cells
    }
  }
  if {[llength $coverage] != [llength $runs] / 2} {
    error "worst_paths: clock pin counts of [llength $coverage] sessions, not [expr {[llength $runs] / 2}]"
  }
  set report [open $::env(TABLE) w]
  puts $report "Worst paths of $::env(VIEWS_NAME) at the $grade grade (clk_1x at $::env(CLK_1X_PERIOD) ps) on [file tail $::env(NETLIST)]\
    and the extracted parasitics of each corner ([file tail $::env(SPEF_SS)], [file tail $::env(SPEF_FF)]), with times in ps."
  puts $report "Each path group has its worst setup path at SS, and each mode its worst hold path at FF."
  puts $report "Depth counts the cells between the launch register or latch (or input port) and the capture pin."
  puts $report "Cell and wire delay add up to the data path from the launch clock pin (or the input port) to the capture pin.\
    A path through an open latch starts at its D pin, and the time that the latch gives it is left out."
  puts $report "Skew is the capture clock arrival minus the launch clock arrival plus the reconvergence credit,\
    and is a dash where the check ignores clock latency or one side has no clock pin."
  puts $report ""
  puts $report [rst_table $header $rows]
  puts $report ""
  puts $report "A rising clock edge reaches every register clock pin, latches included:\
    [join [lrange $coverage 0 end-1] {, }] and [lindex $coverage end]."
  close $report
  exit
}

# inputs
set corner $::env(CORNER)
set mode [file rootname [file tail $sdc_file]]
if {![dict exists $clocks $mode]} {
  error "worst_paths: no clocks known for mode $mode"
}
set netlist $::env(NETLIST)
set spef $::env(SPEF)
foreach file [list $netlist $spef $sdc_file] {
  if {![file exists $file]} {
    error "worst_paths: $file is missing"
  }
}

# libraries of one corner
# the SEQ libraries are the run's copies, in which the clock gates pass the
# rising clock edge with SE at 1 (scripts/icg_liberty.py)
set seq_dir $results/libs
source tests/corner_libs.tcl
read_verilog $netlist
link_design $top

# parasitics
# read ahead of the constraints, because the port budgets are set against the mean
# clock arrival that the constraints measure on the routed tree
read_spef $spef

# drivers of nets without loads, such as unused adder carries and register file
# outputs, have no parasitics and are left out
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
set counts {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    dict set counts $kind $count
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && [dict size $counts] > 0} {
    set driver [get_pins -quiet $name]
    if {[llength $driver] == 0} {
      set driver [get_ports $name]
    }
    # an unconnected pin gives the NULL net
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] == 0 || $net eq "NULL"} continue
    if {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend missing $name
    }
  } elseif {[string trim $line] ne ""} {
    error "worst_paths: cannot read the line \"$line\" of the annotation report"
  }
}
if {[dict size $counts] != 2} {
  error "worst_paths: no annotation counts in:\n$annotation"
}
if {[llength $missing] > 0} {
  error "worst_paths: [file tail $spef] has no or partial parasitics on the loaded nets of [join $missing {, }]"
}

# constraints
set_cmd_units -time ps
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {[llength [get_lib_cells */fakeregfile_*]] != [llength $rams]} {
  error "worst_paths: the register files' derate reaches [llength [get_lib_cells */fakeregfile_*]] cells"
}
foreach clock [dict get $clocks $mode] {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    error "worst_paths: $mode mode has no clock $clock"
  }
}

# every register clock pin, latches included, must see a rising clock edge,
# because a register without one drops out of every check and no report shows it
set clock_pins [all_registers -clock_pins]
set unclocked {}
foreach pin $clock_pins {
  if {[get_property $pin arrival_max_rise] <= -1e30} {
    lappend unclocked [get_full_name $pin]
  }
}
set reached [expr {[llength $clock_pins] - [llength $unclocked]}]
if {[llength $unclocked] > 0} {
  error "worst_paths: in $mode mode at $corner no clock reaches [llength $unclocked] of [llength $clock_pins]\
    register clock pins, such as [join [lrange [lsort $unclocked] 0 4] {, }]"
}

proc instance_of {pin} {
  regsub {/[^/]+$} $pin {} instance
  return $instance
}

# one path of report_checks, in ps
# the data path runs from the launch clock pin, or from the input port, to the capture pin.
# An arc between two pins of one instance counts as cell delay, any other as wire delay.
proc parse_path {text} {
  set number {-?[0-9]+\.[0-9]+}
  foreach {key label pattern} {start Startpoint {(\S+)} end Endpoint {(\S+)} group "Path Group" {(.+)$}
      type "Path Type" {(max|min)$}} {
    if {![regexp -line "^$label: $pattern" $text -> value]} {
      error "worst_paths: no $label line in the report:\n$text"
    }
    set $key $value
  }
  set check [expr {$type eq "max" ? "setup" : "hold"}]
  regexp {\((recovery|removal) check} $text -> check
  if {$group eq "path delay"} {
    set check "$type delay"
  }

  set section launch
  set points(launch) {}
  set points(capture) {}
  set crpr 0.0
  set lines [split $text \n]
  set body [lsearch -regexp $lines {^\s*Delay\s+Time\s+Description}]
  if {$body < 0} {
    error "worst_paths: no path in the report:\n$text"
  }
  foreach line [lrange $lines $body+1 end] {
    if {[regexp {^-+$} $line] || [string trim $line] eq ""} {
      continue
    } elseif {[regexp "^\\s*($number)\\s+($number)\\s+(\\^|v)\\s+(\\S+)\\s+\\((\\S+)\\)$" $line -> delay time edge pin cell]} {
      if {$section ne "summary"} {
        lappend points($section) [list $pin $cell $delay $time]
      }
    } elseif {[regexp "^\\s*($number)\\s+($number)\\s+clock \\S+ \\((?:rise|fall) edge\\)$" $line -> delay time]} {
      set clock_edge($section) $time
    } elseif {[regexp "^\\s*($number)\\s+data (arrival|required) time$" $line -> time which]} {
      if {$section eq "launch" && $which eq "arrival"} {
        set arrival $time
        set section capture
      } elseif {$section eq "capture" && $which eq "required"} {
        set required $time
        set section summary
      }
    } elseif {[regexp "^\\s*($number)\\s+slack \\((?:MET|VIOLATED)\\)$" $line -> slack]} {
      break
    } elseif {[regexp "^\\s*($number)\\s+($number)\\s+time (?:given to|borrowed from) startpoint$" $line]} {
      set given_at [llength $points(launch)]
    } elseif {[regexp "^\\s*($number)\\s+($number)\\s+time (?:given to|borrowed from) endpoint$" $line]} {
    } elseif {[regexp "^\\s*($number)\\s+($number)\\s+clock reconvergence pessimism$" $line -> crpr]} {
    } elseif {[regexp "^\\s*($number)\\s+($number)\\s+(?:(?:\\^|v)\\s+)?(clock source latency|clock uncertainty|library (setup|hold|recovery|removal) time|(input|output) external delay|max_delay|min_delay|clock network delay \\((ideal|propagated)\\))$" $line]} {
    } else {
      error "worst_paths: cannot read the line \"$line\" of the report:\n$text"
    }
  }
  foreach name {arrival required slack} {
    if {![info exists $name]} {
      error "worst_paths: no $name in the report:\n$text"
    }
  }

  # launch clock pin and data path
  # a path through an open latch starts at its D pin, after the enable clock path
  # and the time that the latch gives it
  set launch $points(launch)
  set first -1
  if {[info exists given_at]} {
    set first $given_at
    if {$first < 1 || [instance_of [lindex $launch $first 0]] ne $start} {
      error "worst_paths: no latch D pin of $start after the time given to it:\n$text"
    }
  } else {
    foreach point $launch {
      incr first
      if {[lindex $point 0] eq $start || [instance_of [lindex $point 0]] eq $start} break
    }
  }
  if {$first >= [llength $launch] - 1} {
    error "worst_paths: no data path from $start in the report:\n$text"
  }
  set launch_clock ""
  if {[lindex $launch $first 1] ne "in" && ![info exists given_at]} {
    set launch_clock [lindex $launch $first 3]
  } elseif {$first > 0} {
    set launch_clock [lindex $launch $first-1 3]
  }
  set cell_delay 0.0
  set wire_delay 0.0
  set cells {}
  set previous [instance_of [lindex $launch $first 0]]
  foreach point [lrange $launch $first+1 end] {
    lassign $point pin cell delay
    set instance [instance_of $pin]
    if {$instance eq $previous} {
      set cell_delay [expr {$cell_delay + $delay}]
    } else {
      set wire_delay [expr {$wire_delay + $delay}]
    }
    if {$cell ni {in out} && $instance ne $start && $pin ne [lindex $launch end 0]} {
      dict set cells $instance 1
    }
    set previous $instance
  }
  set start_pin [lindex $launch [expr {[lindex $launch $first 1] eq "in" || [info exists given_at] ? $first : $first + 1}] 0]
  set end_pin [lindex $launch end 0]

  # the parts must add up to the times that the report gives
  set data_start [lindex $launch $first 3]
  if {abs($data_start + $cell_delay + $wire_delay - $arrival) > 0.05} {
    error "worst_paths: the data path from $start_pin adds up to [expr {$data_start + $cell_delay + $wire_delay}], not $arrival"
  }
  set difference [expr {$type eq "max" ? $required - $arrival : $arrival - $required}]
  if {abs($difference - $slack) > 0.05} {
    error "worst_paths: slack $slack against required $required and arrival $arrival"
  }

  # skew
  set skew -
  set capture_clock [lindex $points(capture) end 3]
  if {$check ni {"max delay" "min delay"} && $launch_clock ne "" && $capture_clock ne ""
      && [info exists clock_edge(launch)] && [info exists clock_edge(capture)]} {
    set skew [format %.1f [expr {($capture_clock - $clock_edge(capture)) - ($launch_clock - $clock_edge(launch)) + $crpr}]]
    if {$skew eq "-0.0"} {
      set skew 0.0
    }
  }
  list $check $group $start_pin $end_pin [dict size $cells] [format %.1f $cell_delay] [format %.1f $wire_delay] \
    $skew [format %.1f $slack]
}

# the timer's own slack is read first, because report_checks frees the path ends found before it
proc worst_path {delay group} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -path_group [list $group]]
  if {[llength $ends] == 0} {
    return ""
  }
  set timer [get_property [lindex $ends 0] slack]
  with_output_to_variable text [list report_checks -path_delay $delay -group_path_count 1 -path_group [list $group] \
    -format full_clock_expanded -fields input_pin -digits 4]
  puts $text
  set row [parse_path $text]
  if {abs([lindex $row end] - $timer) > 0.05} {
    error "worst_paths: $group reports slack [lindex $row end] ps, the timer $timer ps"
  }
  return $row
}

# setup at SS by path group, and hold at FF over the mode's clocks
set rows {}
if {$corner eq "SS"} {
  set groups [dict get $clocks $mode]
  foreach group [sta::path_group_names] {
    if {$group ni $groups && $group ne "unconstrained"} {
      lappend groups $group
    }
  }
  foreach group $groups {
    set row [worst_path max $group]
    if {$row eq ""} {
      if {$group in [dict get $clocks $mode]} {
        error "worst_paths: no setup path in group $group"
      }
      continue
    }
    lappend rows $row
  }
} else {
  set worst ""
  foreach group [dict get $clocks $mode] {
    set row [worst_path min $group]
    if {$row eq ""} {
      error "worst_paths: no hold path in group $group"
    }
    if {$worst eq "" || [lindex $row end] < [lindex $worst end]} {
      set worst $row
    }
  }
  lappend rows $worst
}

file mkdir $results/reports
set output [open [rows_file $mode $corner] w]
puts $output [join [list pins $mode $corner $reached [llength $clock_pins]] \t]
foreach row $rows {
  puts $output [join [concat path $mode $corner $row] \t]
}
close $output
foreach row $rows {
  puts "worst_paths $grade $mode $corner: [join $row { }]"
}
