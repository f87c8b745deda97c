# standard cells of all three Vt and the register files at CORNER
# the register files have a typical view only, which serves every corner
set corner $::env(CORNER)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz

  # a script may name a folder of its own SEQ copies
  set seq $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  if {[info exists seq_dir]} {
    set seq $seq_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    if {![file exists $seq]} {
      error "corner_libs: $seq is missing"
    }
  }
  read_liberty $seq
}
set rams {fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64}
foreach ram $rams {
  read_liberty $lib_dir/$ram.lib
}
