# Clock slew fault: a clock-path slew limit far below what the tree gives (ps)
set_max_transition 20 -clock_path [get_clocks clk_l2]
