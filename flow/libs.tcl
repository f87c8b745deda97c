# libraries of one corner for a session in one mode
# in shift mode the SEQ libraries are the build's copies (scripts/icg_liberty.py), whose clock
# gates pass the rising clock edge with SE at 1, so that the registers behind the gates are timed
# as sign-off times them; the register files have a typical view only, which serves both corners
proc read_corner_libs {corner mode} {
  global platform_dir results
  set lib_dir $platform_dir/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    set seq asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    if {$mode eq "shift"} {
      if {![file exists $results/libs/$seq]} {
        error "libs: no shift-mode copy $results/libs/$seq"
      }
      read_liberty $results/libs/$seq
    } else {
      read_liberty $lib_dir/$seq
    }
  }
  foreach ram {fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$ram.lib
  }
}

# the mode of a session, from its constraints file
proc session_mode {sdc} {
  set mode [file rootname [file tail $sdc]]
  if {$mode ni {func shift}} {
    error "libs: no mode for constraints $sdc"
  }
  return $mode
}
