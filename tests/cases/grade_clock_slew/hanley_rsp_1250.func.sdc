# Clock slew fault of the grade: a clock-path slew limit in the top's file far below what the tree gives (ps)
set_max_transition 20 -clock_path [get_clocks clk_l2]
