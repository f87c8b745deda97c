source flow/settings.tcl

# libraries of one corner
# one corner a session, because a generated clock's latency mixes the corners otherwise
source tests/corner_libs.tcl
read_db $::env(DB)

# exceptions as the constraints make them
# every exception command is recorded with the file and line that issued it, so that
# its reason can be read from the comment beside it
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups set_disable_timing}
set exceptions {}
set port_clocks [dict create]
foreach command [concat $exception_commands set_input_delay set_output_delay] {
  rename $command crossing_$command
}
foreach command $exception_commands {
  proc $command {args} [string map [list @COMMAND@ $command] {
    lappend ::exceptions [list @COMMAND@ $args {*}[command_place [info frame -1]]]
    uplevel 1 [list crossing_@COMMAND@ {*}$args]
  }]
}
foreach command {set_input_delay set_output_delay} {
  proc $command {args} [string map [list @COMMAND@ $command] {
    set clock ""
    set index [lsearch -exact $args -clock]
    if {$index >= 0} {
      set clock [get_name [get_clocks [lindex $args $index+1]]]
    }
    foreach port [get_ports [lindex $args end]] {
      dict lappend ::port_clocks [get_full_name $port] $clock
    }
    uplevel 1 [list crossing_@COMMAND@ {*}$args]
  }]
}

# read_sdc runs the top file command by command, so its commands are found by their text
proc command_place {frame} {
  if {[dict exists $frame file]} {
    return [list [dict get $frame file] [dict get $frame line]]
  }
  set file [file normalize $::sdc_file]
  set source [open $file]
  set lines [split [read $source] \n]
  close $source
  set text [string trim [lindex [split [dict get $frame cmd] \n] 0]]
  list $file [expr {[lsearch -exact [lmap line $lines {string trim $line}] $text] + 1}]
}

set ::clock_tree_built 1
read_sdc $sdc_file
foreach command [concat $exception_commands set_input_delay set_output_delay] {
  rename $command {}
  rename crossing_$command $command
}
set_propagated_clock [all_clocks]

# parasitics
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set guides [file rootname $::env(DB)].guide
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set parasitics "SPEF [file tail $::env(SPEF)]"
} elseif {[file exists $guides]} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  read_guides $guides
  estimate_parasitics -global_routing
  set parasitics "global-route estimate"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# clocks of an exception's objects
proc object_clocks {object} {
  switch [sta::object_type $object] {
    Clock {
      return [list [get_name $object]]
    }
    Port {
      set name [get_full_name $object]
      return [expr {[dict exists $::port_clocks $name] ? [dict get $::port_clocks $name] : {}}]
    }
    Pin {
      set cell [get_cells -of_objects $object]
    }
    Instance {
      set cell $object
    }
    Net {
      set cell [get_cells -of_objects [get_pins -of_objects $object]]
    }
    default {
      return {}
    }
  }
  set found {}
  foreach pin [get_pins -of_objects $cell] {
    foreach clock [get_property $pin clocks] {
      lappend found [get_name $clock]
    }
  }
  lsort -unique $found
}

proc option_clocks {arguments names} {
  set found {}
  set given 0
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    if {[lindex $arguments $index] in $names} {
      set given 1
      incr index
      foreach object [lindex $arguments $index] {
        lappend found {*}[object_clocks $object]
      }
    }
  }
  list $given [lsort -unique $found]
}

# the comment lines right above a command, or else right after it
proc exception_reason {file line} {
  if {$file eq "" || ![file readable $file]} {
    return ""
  }
  set source [open $file]
  set lines [split [read $source] \n]
  close $source
  set above {}
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set text [string trim [lindex $lines $index]]
    if {![string match #* $text]} break
    set above [linsert $above 0 [string trim [string range $text 1 end]]]
  }
  if {[llength $above] == 0} {
    for {set index $line} {$index < [llength $lines]} {incr index} {
      set text [string trim [lindex $lines $index]]
      if {![string match #* $text]} break
      lappend above [string trim [string range $text 1 end]]
    }
  }
  join $above " "
}

# whether an exception can reach paths from one clock to another, and on which check
proc exception_applies {exception from to} {
  lassign $exception command arguments
  if {$command eq "set_clock_groups"} {
    set groups {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      if {[lindex $arguments $index] eq "-group"} {
        incr index
        lappend groups [lmap clock [lindex $arguments $index] {get_name $clock}]
      }
    }
    set from_group -1
    set to_group -1
    foreach group $groups index [lsearch -all $groups *] {
      if {$from in $group} {
        set from_group $index
      }
      if {$to in $group} {
        set to_group $index
      }
    }
    if {[llength $groups] == 1} {
      return [expr {($from_group == 0) != ($to_group == 0)}]
    }
    return [expr {$from_group >= 0 && $to_group >= 0 && $from_group != $to_group}]
  }
  if {$command eq "set_disable_timing"} {
    set clocks {}
    foreach object [lindex $arguments end] {
      lappend clocks {*}[object_clocks $object]
    }
    return [expr {$from in $clocks || $to in $clocks}]
  }
  lassign [option_clocks $arguments {-from -rise_from -fall_from}] from_given from_clocks
  lassign [option_clocks $arguments {-to -rise_to -fall_to}] to_given to_clocks
  lassign [option_clocks $arguments {-through -rise_through -fall_through}] through_given through_clocks
  set reaches_from [expr {!$from_given || $from in $from_clocks}]
  set reaches_to [expr {!$to_given || $to in $to_clocks}]
  # a path through named pins is not resolved here, so it counts wherever it could lie
  return [expr {$reaches_from && $reaches_to}]
}

proc exception_checks {exception} {
  lassign $exception command arguments
  set checks {}
  if {"-setup" in $arguments || $command in {set_max_delay}} {
    lappend checks setup
  }
  if {"-hold" in $arguments || $command in {set_min_delay}} {
    lappend checks hold
  }
  expr {[llength $checks] ? [join $checks /] : "setup/hold"}
}

# launch and capture edges of the worst path into one endpoint, in ps
proc setup_window {from endpoint} {
  with_output_to_variable text {report_checks -from [get_clocks $from] -to $endpoint -path_delay max -group_path_count 1}
  set edges [regexp -all -inline {[-0-9.]+\s+([-0-9.]+)\s+clock (\S+) \((?:rise|fall) edge\)} $text]
  if {[llength $edges] < 6} {
    return ""
  }
  expr {round([lindex $edges 4] - [lindex $edges 1])}
}

# the six relations
# the windows are one period of the faster clock of each pair
set clocks {clk_1x clk_h clk_q}
set period [expr {round([get_property [get_clocks clk_1x] period])}]
set multiples {clk_1x 1 clk_h 2 clk_q 4}
set windows [dict create]
foreach from $clocks {
  foreach to $clocks {
    set faster [expr {min([dict get $multiples $from], [dict get $multiples $to])}]
    dict set windows $from,$to [expr {$faster * $period}]
  }
}
set rows {}
set lockup_rows {}
set faults {}
foreach from $clocks {
  foreach to $clocks {
    if {$from eq $to} continue
    set relation "$from to $to"
    foreach delay {max min} {
      set found [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]

      # a scan chain that changes clock branch does so through a lock-up latch, which
      # opens half a cycle late; such a path only ever carries scan data, so it is
      # listed apart and held to its slack alone
      set ends($delay) {}
      set lockups($delay) {}
      foreach end $found {
        if {[string match scan_lockup_* [get_full_name [get_property $end startpoint]]]} {
          lappend lockups($delay) $end
        } else {
          lappend ends($delay) $end
        }
      }
      set worst($delay) ""
      set worst_end($delay) ""
      foreach end $ends($delay) {
        set slack [get_property $end slack]
        if {$worst($delay) eq "" || $slack < $worst($delay)} {
          set worst($delay) $slack
          set worst_end($delay) $end
        }
        if {[$end is_path_delay] || [$end is_unconstrained]} {
          lappend faults "$relation: [get_full_name [get_property $end endpoint]] is timed by a path delay, not by its clocks"
        }
      }
    }
    set count [llength $ends(max)]
    if {[llength $ends(min)] != $count} {
      lappend faults "$relation: $count setup endpoints against [llength $ends(min)] hold endpoints"
    }
    if {$count > 0 && $worst(max) < 0} {
      lappend faults "$relation: setup slack $worst(max) ps"
    }
    if {$count > 0 && $worst(min) < 0} {
      lappend faults "$relation: hold slack $worst(min) ps"
    }
    if {[llength $lockups(max)] || [llength $lockups(min)]} {
      set lockup_slack {}
      foreach delay {max min} {
        set least ""
        foreach end $lockups($delay) {
          set slack [get_property $end slack]
          if {$least eq "" || $slack < $least} {
            set least $slack
          }
        }
        if {$least ne "" && $least < 0} {
          lappend faults "$relation: lock-up latch [expr {$delay eq "max" ? "setup" : "hold"}] slack $least ps"
        }
        lappend lockup_slack [expr {$least eq "" ? "-" : [format %.1f $least]}]
      }
      lappend lockup_rows [list $from $to [llength $lockups(max)] {*}$lockup_slack]
    }

    set window ""
    if {$count > 0} {
      set window [setup_window $from [get_property $worst_end(max) endpoint]]
      if {$window ne [dict get $windows $from,$to]} {
        lappend faults "$relation: setup window $window ps, not [dict get $windows $from,$to] ps"
      }
    }
    set applied {}
    foreach exception $::exceptions {
      if {![exception_applies $exception $from $to]} continue
      lassign $exception command arguments file line
      set reason [exception_reason $file $line]
      lappend applied "$command ([exception_checks $exception]), [file tail $file] line $line: [expr {$reason eq "" ? "no reason given" : $reason}]"
      lappend faults "$relation: $command at [file tail $file] line $line applies"
    }
    lappend rows [list $from $to $count \
      [expr {$count ? [format %.1f $worst(max)] : "-"}] \
      [expr {$count ? [format %.1f $worst(min)] : "-"}] \
      [expr {$count ? $window : "-"}] \
      [expr {[llength $applied] ? [join $applied "; "] : "none"}]]
  }
}

# table
source scripts/rst_table.tcl
set header [list from to endpoints "setup (ps)" "hold (ps)" "window (ps)" exceptions]
set table [expr {[info exists ::env(TABLE)] ? $::env(TABLE) : "$results/reports/crossing_table_$corner.rst"}]
file mkdir [file dirname $table]
set report [open $table w]
puts $report "Crossings at $corner on [file tail $::env(DB)] with clk_1x at $period ps, parasitics from the $parasitics."
puts $report "Slack is the worst over setup and recovery, and over hold and removal, in functional mode."
puts $report "The constraints make [llength $::exceptions] exceptions, and the last column lists those that can reach each relation."
puts $report ""
puts $report [rst_table $header $rows]
puts $report ""
if {[llength $lockup_rows]} {
  puts $report "Scan paths from lock-up latches to the next clock branch, also in functional mode:"
  puts $report ""
  puts $report [rst_table [list from to endpoints "setup (ps)" "hold (ps)"] $lockup_rows]
  puts $report ""
}
foreach fault $faults {
  puts $report "crossing_table: FAIL, $fault"
}
if {[llength $faults] == 0} {
  puts $report "crossing_table: pass, every crossing single-cycle, no exception, no negative slack"
}
close $report
puts [read [set file [open $table]]]
close $file
if {[llength $faults] > 0} {
  exit 1
}
