# clk_1x at the block pin
# ideal, as from a clock tree that balances the formatter against the block's insertion delay
create_clock -name clk_1x -period 1000 [get_ports clk_1x]
set_clock_uncertainty -setup 30 [get_clocks clk_1x]
set_clock_uncertainty -hold 10 [get_clocks clk_1x]

# formatter clock
create_generated_clock -name clk_fmt -source [get_ports clk_1x] -edges {1 2 9} [get_pins u_fmt_clock/u_fmt_gate/GCLK]
set_clock_uncertainty -setup 120 [get_clocks clk_fmt]
set_clock_uncertainty -hold 10 [get_clocks clk_fmt]
# the block's port registers are on clk_q, so the crossing takes clk_q's uncertainty both ways
set_clock_uncertainty -setup 120 -from [get_clocks clk_fmt] -to [get_clocks clk_1x]
set_clock_uncertainty -hold 10 -from [get_clocks clk_fmt] -to [get_clocks clk_1x]
