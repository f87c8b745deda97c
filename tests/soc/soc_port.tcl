set corner $::env(CORNER)
set top $::env(TOP)
set here [file dirname [file normalize [info script]]]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_SIMPLE_RVT_${corner}_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
read_liberty $::env(VIEWS_DIR)/$::env(VIEWS_NAME)_$corner.lib

read_verilog $here/soc_port_top.v
link_design $top
read_sdc $here/$top.sdc
set period [expr {round([get_property [get_clocks clk_1x] period])}]
set label "$corner $top, clk_1x $period ps"

# worst setup and hold path of each formatter port, with the clock edges it is timed between
set ports {fmt_data fmt_valid fmt_ready}
set failed 0

proc paths_of {port} {
  if {$port eq "fmt_ready"} {
    return [list -to [get_pins u_prml/fmt_ready]]
  }
  return [list -through [get_pins u_prml/$port*]]
}

proc port_slacks {stage} {
  global label ports
  set result [dict create]
  foreach port $ports {
    set selection [paths_of $port]
    set line "soc_port $label, $stage: $port"
    foreach {check delay} {setup max hold min} {
      set path_ends [find_timing_paths {*}$selection -path_delay $delay]
      if {[llength $path_ends] == 0 || [[lindex $path_ends 0] is_unconstrained]} {
        append line " $check unconstrained"
        dict set result $port $check {}
        continue
      }
      set path_end [lindex $path_ends 0]
      set slack [expr {[$path_end slack] * 1e12}]
      sta::redirect_string_begin
      report_checks {*}$selection -path_delay $delay -format full
      set report [sta::redirect_string_end]
      set edges [regexp -all -inline {([-0-9.]+)\s+clock \S+ \((?:rise|fall) edge\)} $report]
      set window [expr {round([lindex $edges 3] - [lindex $edges 1])}]
      regexp {Startpoint: (\S+)} $report -> startpoint
      regexp {Endpoint: (\S+)} $report -> endpoint
      append line [format " %s %.1f ps (%d ps window, %s to %s)" $check $slack $window $startpoint $endpoint]
      dict set result $port $check [list $slack $window]
    }
    puts $line
  }
  return $result
}

set lines_file [expr {[info exists ::env(LINES)] ? $::env(LINES) : "$here/formatter_port.sdc"}]

proc apply_lines {kind} {
  set file [open $::lines_file]
  foreach line [split [read $file] \n] {
    if {[string match "set_multicycle_path -$kind *" $line]} {
      eval $line
    }
  }
  close $file
}

port_slacks "no exceptions"
apply_lines setup
port_slacks "setup lines alone"
apply_lines hold
set final [port_slacks "all four lines"]

# the final stage must time every port over one clk_fmt period with no negative slack
foreach port $ports {
  foreach {check window} [list setup [expr {4 * $period}] hold 0] {
    set found [dict get $final $port $check]
    if {$found eq ""} {
      puts "soc_port: $port $check has no path"
      set failed 1
    } elseif {[lindex $found 0] < 0 || [lindex $found 1] != $window} {
      puts "soc_port: $port $check slack [format %.1f [lindex $found 0]] ps over [lindex $found 1] ps"
      set failed 1
    }
  }
}

foreach port $ports {
  report_checks {*}[paths_of $port] -path_delay min_max -format full_clock_expanded -fields {slew cap}
}

if {$failed} {
  puts "soc_port $label: FAIL"
  exit 1
}
puts "soc_port $label: pass"
