set out_dir [lindex $argv 0]
set_thread_count 4
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set libs {}
foreach vt {LVT RVT SLVT} {
  lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $libs
read_lef -tech $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef -library [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx1_* ICGx2_ASAP7_75t_R ICGx2_ASAP7_75t_L ICGx2p* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* DFFHQx4_* DFFLQx4_* DFFASRHQN*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx2_ASAP7_75t_SL
read_rtl -top gate_nest {*}[lrange $argv 1 end]
read_sdc tests/equiv_gate/gate_nest.sdc
synthesize -stages $out_dir/stages
write_hints $out_dir/hints
report_cell_usage
write_netlist $out_dir/gate_nest.v
