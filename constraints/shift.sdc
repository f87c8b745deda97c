set sdc_dir [file dirname [file normalize [info script]]]

# clk_scan, through the test muxes and the clock gates' test enables to every domain
create_clock -name clk_scan -period 10000 [get_ports clk_scan]
set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold 10 [get_clocks clk_scan]

# shift mode
# the test muxes and the clock gates' test enables pass clk_scan to every domain
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
# the functional clocks are stopped while the test muxes pass clk_scan
set_case_analysis 0 [get_ports {clk_1x clk_ring}]
# the tester holds the functional inputs still while it shifts
set_case_analysis 0 [get_ports {adc_data[*] div_sync fmt_ready ring_in_data[*] ring_in_valid}]

source [file join $sdc_dir common.sdc]

# scan ports
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_scan]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]

# functional ports
# the functional outputs are not sampled while shifting; the bound keeps them timed
set_max_delay 5000 -ignore_clock_latency -to [get_ports {fmt_data[*] fmt_valid ring_out_data[*] ring_out_valid}]
# no hold check, as nothing samples them in this mode
set_false_path -hold -to [get_ports {fmt_data[*] fmt_valid ring_out_data[*] ring_out_valid}]

# reset
# rst_n is asynchronous and reaches only the reset synchronizers, which scan_mode
# bypasses; it is bounded to one tenth of the shift period and has no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
