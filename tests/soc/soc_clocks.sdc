# speed grade of the block
source [file join [file dirname [file normalize [info script]]] .. .. constraints grade.tcl]

# clk_1x at the block pin
# ideal, as from a clock tree that balances the formatter against the block's insertion delay
create_clock -name clk_1x -period $clk_1x_period [get_ports clk_1x]
set_clock_uncertainty -setup $clk_1x_setup_uncertainty [get_clocks clk_1x]
set_clock_uncertainty -hold 10 [get_clocks clk_1x]

# formatter clock
create_generated_clock -name clk_fmt -source [get_ports clk_1x] -edges {1 2 9} [get_pins u_fmt_clock/u_fmt_gate/GCLK]
set_clock_uncertainty -setup [expr {4 * $clk_1x_setup_uncertainty}] [get_clocks clk_fmt]
set_clock_uncertainty -hold 10 [get_clocks clk_fmt]
# the block's port registers are on clk_q, so the crossing takes clk_q's uncertainty both ways
set_clock_uncertainty -setup [expr {4 * $clk_1x_setup_uncertainty}] -from [get_clocks clk_fmt] -to [get_clocks clk_1x]
set_clock_uncertainty -hold 10 -from [get_clocks clk_fmt] -to [get_clocks clk_1x]
