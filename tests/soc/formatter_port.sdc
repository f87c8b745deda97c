# formatter port of u_prml against clk_fmt
# the block launches fmt_data and fmt_valid and takes fmt_ready only on clk_q edges, which div_sync
# puts on the rising edges of clk_fmt (tests/div_sync), so each transfer has a whole clk_fmt period
set_multicycle_path -setup -start 4 -from [get_clocks clk_1x] -through [get_pins {u_prml/fmt_data[*] u_prml/fmt_valid}] -to [get_clocks clk_fmt]
# hold at the launching edge, as the next launch is four clk_1x edges later
set_multicycle_path -hold -start 3 -from [get_clocks clk_1x] -through [get_pins {u_prml/fmt_data[*] u_prml/fmt_valid}] -to [get_clocks clk_fmt]
set_multicycle_path -setup -end 4 -from [get_clocks clk_fmt] -through [get_pins u_prml/fmt_ready] -to [get_clocks clk_1x]
# hold at the launching edge, as the block takes nothing on the three clk_1x edges between
set_multicycle_path -hold -end 3 -from [get_clocks clk_fmt] -through [get_pins u_prml/fmt_ready] -to [get_clocks clk_1x]
