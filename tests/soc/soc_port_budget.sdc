source [file join [file dirname [info script]] soc_clocks.sdc]

# formatter budgets of the block's own constraints
set_input_delay -clock clk_fmt -min 0 [get_ports fmt_ready]
set_input_delay -clock clk_fmt -max 1800 [get_ports fmt_ready]
set_output_delay -clock clk_fmt -min 0 [get_ports {fmt_data[*] fmt_valid}]
set_output_delay -clock clk_fmt -max 1600 [get_ports {fmt_data[*] fmt_valid}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports fmt_ready]
set_load 5 [get_ports {fmt_data[*] fmt_valid}]
