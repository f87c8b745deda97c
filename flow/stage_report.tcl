file mkdir $results/reports
set summary [open $results/reports/${stage}_summary.txt w]

# worst and total negative slack by capturing clock
foreach delay {max min} check {setup hold} {
  set worst [dict create]
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set clock [get_property $end endpoint_clock]
    set clock [expr {$clock in {"" NULL} ? "unclocked" : [get_name $clock]}]
    set slack [get_property $end slack]
    if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
      dict set worst $clock $slack
    }
  }
  set total [dict create]
  set failing [dict create]
  foreach clock [dict keys $worst] {
    dict set total $clock 0.0
    dict set failing $clock 0
  }
  foreach end [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set clock [get_property $end endpoint_clock]
    set clock [expr {$clock in {"" NULL} ? "unclocked" : [get_name $clock]}]
    if {![dict exists $total $clock]} {
      dict set worst $clock [get_property $end slack]
      dict set total $clock 0.0
      dict set failing $clock 0
    }
    dict set total $clock [expr {[dict get $total $clock] + [get_property $end slack]}]
    dict incr failing $clock
  }
  foreach clock [lsort [dict keys $worst]] {
    puts $summary [format "%-6s %-10s worst %9.1f ps  tns %12.1f ps  failing %6d" $check $clock \
      [dict get $worst $clock] [dict get $total $clock] [dict get $failing $clock]]
  }
}

# endpoints timed for hold in this session's mode and corner, one path each
set timed [llength [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint]]
puts $summary [format "endpoints %d timed for hold" $timed]

# instances and threshold voltage mix, fill and taps aside
set instances 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match TAPCELL* $master]} {
    continue
  }
  incr instances
  if {[string match *_SL $master]} {
    incr slvt
  }
}
puts $summary [format "instances %d  slvt %d (%.1f%%)" $instances $slvt [expr {100.0 * $slvt / $instances}]]
set slvt_over [expr {$slvt > 0.35 * $instances}]
if {$slvt_over} {
  puts $summary "slvt share above the 35% limit"
}
close $summary
puts [read [set file [open $results/reports/${stage}_summary.txt]]]
close $file

# the final stage must not hand off a layout past the target
if {$slvt_over && $stage eq "6_final"} {
  error "slvt share above the 35% limit at the final stage"
}

set report $results/reports/${stage}_timing.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_tns >> $report
report_wns >> $report
report_design_area >> $report
