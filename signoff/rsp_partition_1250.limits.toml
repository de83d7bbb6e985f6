# Hanley-RSP partition, 1.25 GHz speed grade: the specification's limits (requirements 1, 2, 6 and 9)
# with the L2 clock at 800 ps. Everything else is as in the 1.12 GHz grade, and the outline is the same.
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 72,000 cells of one partition.
cells = 144000

[limits]
# The partition's share of static IR drop at peak power. 3% at 1.25 times peak is 2.4% at peak: 0.6% here, 1.8% at the top.
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# The macro powers of the 1.12 GHz grade, scaled to 1.25 GHz and rounded up
macro_mw.fakeregfile_64x64 = 1.7

[[timing.clock]]
name = ["clk_l2"]
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Requirement 5: the outline fixed at RTL freeze, 164.592 x 145.8 um, as in the 1.12 GHz grade.
[[goal]]
figure = "die_area_um2"
max = 23998
