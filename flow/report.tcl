file mkdir $results/reports
set report $results/reports/place_timing.txt
set summary [open $results/reports/place_summary.txt w]

# worst slack and total negative slack by capturing clock
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
  set worst ""
  set total 0.0
  set failing 0
  foreach pin [all_registers -clock $clock -edge_triggered -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts $summary [format "%-10s worst %9.1f ps  tns %12.1f ps  failing %6d" $clock $worst $total $failing]
}
close $summary

report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $report
report_checks -path_delay min -group_path_count 2 -digits 1 >> $report
report_tns >> $report
report_wns >> $report
report_design_area >> $report
