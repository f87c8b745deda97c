set corner $::env(CORNER)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
# the register files have a typical view only, which serves every corner
foreach ram {fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$ram.lib
}

read_verilog $::env(NETLIST)
link_design zanzibar_prml
read_spef $::env(SPEF)

# port drive and load of the functional constraints
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

write_sdf -digits 4 -no_timestamp -no_version $::env(SDF)
puts "write_sdf: $corner delays of [llength [get_cells *]] instances in $::env(SDF)"
