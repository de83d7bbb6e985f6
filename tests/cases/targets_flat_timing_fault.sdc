# Flat timing fault: a setup uncertainty of a third of the L2 period, which no path across the partitions can meet
set_clock_uncertainty -setup 300 [get_clocks clk_l2]
