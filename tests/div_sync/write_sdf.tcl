source [file join [file dirname [file normalize [info script]]] .. corner_libs.tcl]

read_verilog $::env(NETLIST)
link_design zanzibar_prml
read_spef $::env(SPEF)

# port drive and load of the functional constraints
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

write_sdf -digits 4 -no_timestamp -no_version $::env(SDF)
puts "write_sdf: $corner delays of [llength [get_cells *]] instances in $::env(SDF)"
