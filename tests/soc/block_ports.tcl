source [file join [file dirname [file normalize [info script]]] .. corner_libs.tcl]

read_verilog $::env(NETLIST)
link_design zanzibar_prml
read_spef $::env(SPEF)
set grade $::env(GRADE)
read_sdc $::env(VIEWS_DIR)/$::env(VIEWS_NAME)$::env(GRADE_TAG)_func_$corner.sdc
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# the formatter port's own slacks in the block, for the test top to be compared with
foreach port {fmt_data fmt_valid fmt_ready} {
  if {$port eq "fmt_ready"} {
    set selection [list -from [get_ports fmt_ready]]
  } else {
    set selection [list -to [get_ports $port*]]
  }
  set line "block_ports $grade $corner: $port"
  foreach {check delay} {setup max hold min} {
    set path_end [lindex [find_timing_paths {*}$selection -path_delay $delay] 0]
    append line [format " %s %.1f ps" $check [expr {[$path_end slack] * 1e12}]]
  }
  puts $line
  report_checks {*}$selection -path_delay min_max -format full_clock_expanded -fields {slew cap}
}
