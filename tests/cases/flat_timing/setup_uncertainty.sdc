# A bad input for the flat timing check: the top's functional constraints with 600 ps of setup uncertainty on
# clk, which no path of the die can meet.
source constraints/txc_top_func.sdc
set_clock_uncertainty -setup 600 [get_clocks clk]
