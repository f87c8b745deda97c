set script_dir [file dirname [file normalize [info script]]]
set root [file dirname $script_dir]
source [file join $script_dir rst_table.tcl]
package require json

proc fail {message} {
  puts "power_window: FAIL $message"
  exit 1
}

foreach name {PLATFORM_DIR CORNER NETLIST SPEF CLK_1X_PERIOD CLK_1X_SETUP_UNCERTAINTY LIMITS SAIF_SCOPE WINDOW_SAIF
  WHOLE_SAIF WINDOW_TEXT MAX_UNANNOTATED_PCT GRADE REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "no $name given"
  }
}
foreach name {NETLIST SPEF LIMITS WINDOW_SAIF WHOLE_SAIF} {
  if {![file readable $::env($name)]} {
    fail "$name $::env($name) is missing"
  }
}
set period $::env(CLK_1X_PERIOD)

# libraries and layout
source [file join $root tests corner_libs.tcl]
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $lef_dir/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
foreach ram $rams {
  read_lef $lef_dir/$ram.lef
}
read_verilog $::env(NETLIST)
link_design zanzibar_prml
read_spef $::env(SPEF)
read_sdc [file join $root constraints func.sdc]

set clk_1x [get_clocks clk_1x]
if {abs([get_property $clk_1x period] - $period) > 0.01} {
  fail "clk_1x is at [get_property $clk_1x period] ps, not the grade's $period ps"
}

# parasitics on every driven net with a load
# the extraction leaves out nets that drive nothing, such as the spare gates' outputs and unread
# register-file bits, so only a driver with a load counts against it
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set parasitics [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $parasitics]} {
  puts $parasitics
  fail "cannot read the parasitic annotation"
}
set unextracted {}
set listing [lindex [regexp -inline {unannotated drivers\.(.*?)Found \d+ partially} $parasitics] 1]
foreach name $listing {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    fail "cannot find the unextracted driver $name"
  }
  # an unconnected pin gives the net NULL
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] \
      + [llength [get_ports -quiet -of_objects $net -filter "direction==output"]] > 0} {
    lappend unextracted $name
  }
}
if {[llength $unextracted] != 0} {
  fail "[llength $unextracted] nets with loads have no parasitics in $::env(SPEF), [lrange $unextracted 0 4] first"
}
if {[regexp {Found (\d+) partially unannotated drivers} $parasitics -> partial] && $partial != 0} {
  fail "$partial nets are extracted in part in $::env(SPEF)"
}

# stated register-file figures
set stated [dict create]
set section ""
set limits [open $::env(LIMITS)]
while {[gets $limits line] >= 0} {
  set line [string trim [regsub {#.*$} $line ""]]
  if {[regexp {^\[(.*)\]$} $line -> section]} {
    continue
  }
  if {$section eq "power.macro_mw" && $line ne ""} {
    if {![regexp {^(\w+)\s*=\s*([0-9.]+)$} $line -> cell value]} {
      fail "cannot read $line in \[power.macro_mw\] of $::env(LIMITS)"
    }
    dict set stated $cell $value
  }
}
close $limits
if {[dict size $stated] == 0} {
  fail "no \[power.macro_mw\] in $::env(LIMITS)"
}

set macros {}
foreach inst [get_cells -hierarchical *] {
  set cell [get_property $inst ref_name]
  if {[lsearch -exact $rams $cell] >= 0} {
    if {![dict exists $stated $cell]} {
      fail "$::env(LIMITS) states no figure for $cell"
    }
    lappend macros [list [get_full_name $inst] $cell $inst]
  }
}
set macros [lsort -index 0 $macros]
if {[llength $macros] == 0} {
  fail "no register files in $::env(NETLIST)"
}

# one activity file, its annotation checked, then power by group and register file in mW
proc activity_power {label saif} {
  global macros

  read_saif -scope $::env(SAIF_SCOPE) $saif
  sta::redirect_string_begin
  report_activity_annotation
  set text [sta::redirect_string_end]
  set pins 0
  set missing 0
  foreach line [split $text \n] {
    if {[regexp {^\s*([a-z ]+?)\s+(\d+)\s*$} $line -> origin count]} {
      incr pins $count
      if {$origin eq "unannotated"} {
        set missing $count
      }
    }
  }
  if {$pins == 0} {
    puts $text
    fail "$label: no activity annotation to read"
  }
  set share [expr {100.0 * $missing / $pins}]
  puts [format "power_window: %s activity on %d of %d pins, %d unannotated (%.2f%%)" $label [expr {$pins - $missing}] \
    $pins $missing $share]
  if {$share > $::env(MAX_UNANNOTATED_PCT)} {
    puts $text
    fail "$label: [format %.2f $share]% of the pins have no activity, more than $::env(MAX_UNANNOTATED_PCT)%"
  }

  set scene [sta::cmd_scene]
  set power [sta::design_power $scene]
  set result [dict create pins $pins missing $missing]
  foreach group {total registers combinational clock macro pad} index {0 4 8 12 16 20} {
    lassign [lrange $power $index [expr {$index + 3}]] internal switching leakage total
    dict set result $group [dict create dynamic [expr {1e3 * ($internal + $switching)}] leakage [expr {1e3 * $leakage}] \
      total [expr {1e3 * $total}]]
  }
  foreach macro $macros {
    lassign $macro name cell inst
    set total [lindex [sta::instance_power $inst $scene] 3]
    if {![string is double -strict $total]} {
      fail "$label: no power for $name"
    }
    dict set result instance $name [expr {1e3 * $total}]
  }
  return $result
}

set window [activity_power window $::env(WINDOW_SAIF)]
set whole [activity_power whole $::env(WHOLE_SAIF)]

foreach run [list $window $whole] {
  if {[dict get $run pad total] != 0} {
    fail "pads draw power in a block"
  }
}

# the report
proc mw {value} {
  format %.3f $value
}

proc cells_leakage {run} {
  expr {[dict get $run total leakage] - [dict get $run macro leakage]}
}

proc cells_total {run} {
  expr {[dict get $run total total] - [dict get $run macro total]}
}

set stated_total 0.0
foreach macro $macros {
  set stated_total [expr {$stated_total + [dict get $stated [lindex $macro 1]]}]
}

set rows {}
foreach {name group} {"clock network" clock registers registers combinational combinational} {
  lappend rows [list "standard cells, $name" [mw [dict get $window $group dynamic]] [mw [dict get $whole $group dynamic]]]
}
lappend rows [list "standard cells, leakage" [mw [cells_leakage $window]] [mw [cells_leakage $whole]]]
lappend rows [list "standard cells" [mw [cells_total $window]] [mw [cells_total $whole]]]
lappend rows [list "register files, Liberty" [mw [dict get $window macro total]] [mw [dict get $whole macro total]]]
lappend rows [list "register files, stated" [mw $stated_total] [mw $stated_total]]
set window_total [expr {[dict get $window total total] + $stated_total}]
set whole_total [expr {[dict get $whole total total] + $stated_total}]
lappend rows [list "total" [mw $window_total] [mw $whole_total]]
set summary [rst_table [list "mW" "window" "whole workload"] $rows]

set rows {}
foreach macro $macros {
  lassign $macro name cell
  lappend rows [list $name $cell [mw [dict get $window instance $name]] [mw [dict get $whole instance $name]] \
    [mw [dict get $stated $cell]]]
}
set register_files [rst_table [list "register file" "cell" "window mW" "whole mW" "stated mW"] $rows]

# sign-off's figure, when a run of the same grade is named
set signoff_text "no sign-off run named, so no comparison with its figure"
if {[info exists ::env(SIGNOFF_REPORT)] && $::env(SIGNOFF_REPORT) ne ""} {
  if {![file readable $::env(SIGNOFF_REPORT)]} {
    fail "sign-off report $::env(SIGNOFF_REPORT) is missing"
  }
  set handle [open $::env(SIGNOFF_REPORT)]
  set figures [dict get [json::json2dict [read $handle]] figures]
  close $handle
  foreach name {power_mw period_ns} {
    if {![dict exists $figures $name]} {
      fail "no $name in $::env(SIGNOFF_REPORT)"
    }
  }
  set signoff_period [expr {1e3 * [dict get $figures period_ns]}]
  if {abs($signoff_period - $period) > 0.5} {
    fail "$::env(SIGNOFF_REPORT) is at [dict get $figures period_ns] ns, this run at $period ps"
  }
  set signoff_mw [dict get $figures power_mw]
  set difference [expr {$whole_total - $signoff_mw}]
  set signoff_text [format "whole workload %.3f mW against sign-off's %.3f mW: %+.3f mW (%+.1f%%)" $whole_total \
    $signoff_mw $difference [expr {100.0 * $difference / $signoff_mw}]]
  puts "power_window: $signoff_text"
}

set title "Power of $::env(GRADE) grade, clk_1x at $period ps, $::env(CORNER)"
set lines [list $title [string repeat = [string length $title]] ""]
lappend lines "Netlist $::env(NETLIST), parasitics $::env(SPEF)."
lappend lines "Window: $::env(WINDOW_TEXT). Whole workload: from time 0 to the bench's end."
lappend lines [format "Activity on %d of %d pins in the window and %d of %d over the whole workload." \
  [expr {[dict get $window pins] - [dict get $window missing]}] [dict get $window pins] \
  [expr {[dict get $whole pins] - [dict get $whole missing]}] [dict get $whole pins]]
lappend lines "" $summary ""
lappend lines "The standard cells' rows split dynamic power by group and give their leakage apart. The total adds the" \
  "stated register-file figures to the Liberty power, as sign-off does." ""
lappend lines $register_files "" "[string toupper $signoff_text 0 0]." ""

file mkdir [file dirname $::env(REPORT)]
set out [open $::env(REPORT) w]
puts -nonewline $out [join $lines \n]
close $out
puts "power_window: window [mw $window_total] mW, whole workload [mw $whole_total] mW, in $::env(REPORT)"
