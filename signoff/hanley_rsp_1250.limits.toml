# Hanley-RSP top, 1.25 GHz speed grade: the specification's limits (requirements 1 to 4, 6 and 9, and
# the drain rate) with the L2 clock at 800 ps. Everything else is as in the 1.12 GHz grade, and the outline is the same.
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 20,000 cells of the top's own logic.
cells = 40000

[limits]
# The top's share of static IR drop at peak power on every rail. 3% at 1.25 times peak is 2.4% at peak: 1.8% here, 0.6% in a partition.
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# The macro powers of the 1.12 GHz grade, scaled to 1.25 GHz and rounded up
macro_mw.fakeregfile_128x64 = 2.8

[timing]
# Crossings and asynchronous inputs settle within one L2 period.
max_delay_ns = 0.800

[[timing.clock]]
name = ["clk_l2"]
modes = ["func", "peer_off"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_fab"]
modes = ["func", "peer_off"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["slc_*"]
modes = ["func", "peer_off"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = ["sync_*"]
modes = ["func", "peer_off"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["peer_*"]
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

[[timing.port]]
name = ["ahb_*"]
modes = ["func", "peer_off"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Ports that no interface names (scan, power handshake), and every port in shift: 30% of the clock period.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Drain rate: 32 x FLUSH_ENTRIES / 320 lines a cycle is FLUSH_ENTRIES x 100 lines per 1,000 cycles.
[[goal]]
figure = "drain_per_entry_pct"
value = "bench_drain_lines_per_kcycle / bench_flush_entries"
min = 97

# Requirement 4: a local fence without contention is granted within 4 cycles.
[[goal]]
figure = "bench_fence_grant_cycles_max"
max = 4

# Requirement 5: the outline is fixed at RTL freeze. Four partitions at 62% utilization, three 10 um
# channels and the side margins set W = 348.3 um, so the 2:1 rectangle is 696.6 x 348.3 um.
[[goal]]
figure = "die_area_um2"
max = 242626
