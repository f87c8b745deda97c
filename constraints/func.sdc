set sdc_dir [file dirname [file normalize [info script]]]

# the speed grade: clk_1x's period and setup uncertainty in ps, from the mode variables
# CLK_1X_PERIOD and CLK_1X_SETUP_UNCERTAINTY (1000 and 30 for the block, 900 and 27 for
# the 0.9 ns grade); clk_h and clk_q follow at two and four times both
source [file join $sdc_dir grade.tcl]

# clk_1x
create_clock -name clk_1x -period $clk_1x_period [get_ports clk_1x]
set_clock_uncertainty -setup $clk_1x_setup_uncertainty [get_clocks clk_1x]
set_clock_uncertainty -hold 10 [get_clocks clk_1x]

# clk_h and clk_q, from the clock gates at the root
create_generated_clock -name clk_h -source [get_ports clk_1x] -edges {1 2 5} \
  [get_pins u_clkgen.u_gate_h.u_icg/GCLK]
set_clock_uncertainty -setup [expr {2 * $clk_1x_setup_uncertainty}] [get_clocks clk_h]
set_clock_uncertainty -hold 10 [get_clocks clk_h]

create_generated_clock -name clk_q -source [get_ports clk_1x] -edges {1 2 9} \
  [get_pins u_clkgen.u_gate_q.u_icg/GCLK]
set_clock_uncertainty -setup [expr {4 * $clk_1x_setup_uncertainty}] [get_clocks clk_q]
set_clock_uncertainty -hold 10 [get_clocks clk_q]

# clk_ring
create_clock -name clk_ring -period 20000 [get_ports clk_ring]
set_clock_uncertainty -setup 600 [get_clocks clk_ring]
set_clock_uncertainty -hold 10 [get_clocks clk_ring]

# functional mode
# the test muxes pass clk_1x and clk_ring, and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# clk_scan is stopped in functional mode
set_case_analysis 0 [get_ports clk_scan]

source [file join $sdc_dir common.sdc]

# west interface
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_1x]
set_input_delay {*}$outside -min 0 [get_ports {adc_data[*] div_sync}]
set_input_delay {*}$outside -max 450 [get_ports {adc_data[*] div_sync}]

# east interface
set outside [at_mean_arrival clk_q]
set_input_delay {*}$outside -min 0 [get_ports fmt_ready]
set_input_delay {*}$outside -max 1800 [get_ports fmt_ready]
set_output_delay {*}$outside -min 0 [get_ports {fmt_data[*] fmt_valid}]
set_output_delay {*}$outside -max 1600 [get_ports {fmt_data[*] fmt_valid}]

# register ring
set outside [at_mean_arrival clk_ring]
set_input_delay {*}$outside -min 0 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$outside -max 10000 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$outside -min 0 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$outside -max 10000 [get_ports {ring_out_data[*] ring_out_valid}]

# reset
# rst_n is asynchronous and reaches only the reset synchronizers, which take it on
# their clear and preset pins; it is bounded so that every domain sees it within
# one clk_1x period, and has no hold check because the synchronizers resolve it
set_max_delay $clk_1x_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# scan ports
# scan_in is held low outside shift mode, and it reaches only the scan inputs of
# the chain heads, which scan_en keeps out of the flops' function
set_case_analysis 0 [get_ports {scan_in[*]}]
# scan_out is read in shift mode alone; the bound keeps the port timed here
set_max_delay 2000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# no hold check, as the port is never sampled in this mode
set_false_path -hold -to [get_ports {scan_out[*]}]

# register ring crossings
# configuration words are held in clk_ring registers and loaded by each domain only
# after their toggle has passed a two-flop synchronizer, and soft resets and snapshot
# toggles enter through synchronizers too; each path into clk_1x is kept within one
# clk_1x period, so held data settles before the synchronized toggle that qualifies it
set_max_delay $clk_1x_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_1x]
# the synchronizers resolve the crossing, so it has no hold check
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_1x]
# as into clk_1x, within one clk_h period (soft reset of clk_h)
set_max_delay [expr {2 * $clk_1x_period}] -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_h]
# the synchronizers resolve the crossing, so it has no hold check
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_h]
# as into clk_1x, within one clk_q period
set_max_delay [expr {4 * $clk_1x_period}] -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_q]
# the synchronizers resolve the crossing, so it has no hold check
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_q]
# status snapshots are held in the domain and read by clk_ring only after the returned
# toggle has passed a synchronizer, and busy flags and returned toggles enter through
# synchronizers; each path is kept within one period of its source clock, the shorter one
set_max_delay $clk_1x_period -ignore_clock_latency -from [get_clocks clk_1x] -to [get_clocks clk_ring]
# the synchronizers resolve the crossing, so it has no hold check
set_false_path -hold -from [get_clocks clk_1x] -to [get_clocks clk_ring]
# as from clk_1x, within one clk_h period (reset state of clk_h)
set_max_delay [expr {2 * $clk_1x_period}] -ignore_clock_latency -from [get_clocks clk_h] -to [get_clocks clk_ring]
# the synchronizers resolve the crossing, so it has no hold check
set_false_path -hold -from [get_clocks clk_h] -to [get_clocks clk_ring]
# as from clk_1x, within one clk_q period
set_max_delay [expr {4 * $clk_1x_period}] -ignore_clock_latency -from [get_clocks clk_q] -to [get_clocks clk_ring]
# the synchronizers resolve the crossing, so it has no hold check
set_false_path -hold -from [get_clocks clk_q] -to [get_clocks clk_ring]
