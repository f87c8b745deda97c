set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM

set_thread_count $::env(THREADS)

# slow corner, every threshold flavour, register files last
set libs {}
foreach vt {LVT RVT SLVT} {
  lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach ram {fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64} {
  lappend libs $lib_dir/$ram.lib
}
read_liberty $libs

read_lef -tech $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef -library [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef]

# scan flops are swapped in after the floorplan, so plain flops must have a scan twin;
# DFFHQx4 and DFFLQx4 have none, and the small xp and x1p sizes are barred as in the kit's flow.
# The one clock gate left free is the SLVT cell that the clock wrappers use.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx1_* ICGx2_ASAP7_75t_R ICGx2_ASAP7_75t_L ICGx2p* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* DFFHQx4_* DFFLQx4_* DFFASRHQN*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# registers keep their names, polarity and count, for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# enabled registers get clock gates in place of their hold multiplexers; the layout
# puts each gate's test enable on scan_en
set_clock_gating -cells ICGx2_ASAP7_75t_SL

set parameters {}
if {[info exists ::env(EQ_TAPS)] && $::env(EQ_TAPS) ne ""} {
  lappend parameters -parameter EQ_TAPS=$::env(EQ_TAPS)
}
read_rtl -top zanzibar_prml {*}$parameters $rtl_files
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $out_dir/stages
write_hints $out_dir/hints

report_results
report_cell_usage
report_checks -group_count 10 -group_path_count 20 -format end
report_checks -group_count 10 -group_path_count 1
report_wns
report_tns
write_netlist $out_dir/zanzibar_prml.v
