set corner $::env(CORNER)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach ram {fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$ram.lib
}

read_verilog $::env(NETLIST)
link_design zanzibar_prml
read_spef $::env(SPEF)
read_sdc $::env(VIEWS_DIR)/zanzibar_prml_func_${corner}.sdc
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# the formatter port's own slacks in the block, for the test top to be compared with
foreach port {fmt_data fmt_valid fmt_ready} {
  if {$port eq "fmt_ready"} {
    set selection [list -from [get_ports fmt_ready]]
  } else {
    set selection [list -to [get_ports $port*]]
  }
  set line "block_ports $corner: $port"
  foreach {check delay} {setup max hold min} {
    set path_end [lindex [find_timing_paths {*}$selection -path_delay $delay] 0]
    append line [format " %s %.1f ps" $check [expr {[$path_end slack] * 1e12}]]
  }
  puts $line
  report_checks {*}$selection -path_delay min_max -format full_clock_expanded -fields {slew cap}
}
