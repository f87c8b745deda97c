# ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the register files have a typical view only, so they take a wider derate
set ram_cells [get_lib_cells */fakeregfile_*]
set_timing_derate -early 0.90 -cell_delay $ram_cells
set_timing_derate -late 1.10 -cell_delay $ram_cells
set_timing_derate -late 1.10 -cell_check $ram_cells
