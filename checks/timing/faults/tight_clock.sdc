# clk keeps 30 % of its period for setup in either mode
set_clock_uncertainty -setup [expr {0.7 * [get_property [get_clocks clk] period]}] [get_clocks clk]
