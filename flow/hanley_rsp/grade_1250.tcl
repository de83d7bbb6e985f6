# hanley_rsp, 1.25 GHz grade: settings that differ from the 1.12 GHz grade

# Spare cells to the plan of release 1.1, placed after setup repair
set spare_cells 1

# Threshold plan. Repair swaps combinational cells alone: flops keep the threshold that synthesis
# mapped them to, and the clock gates the one that the tree builder gave them, so that repair moves
# no insertion delay. Barred from the builder too, the gates took 3,298 tree buffers in place of
# 1,878 (run g3).
set tree_cells {ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL}
set vt_plan_dont_use [concat $tree_cells {SDFH*_ASAP7_75t_L SDFH*_ASAP7_75t_SL DFFH*_ASAP7_75t_L DFFH*_ASAP7_75t_SL}]

# The grade's partitions have 24 ps less insertion delay than 1.1's, and no root cell fed from the
# lowest branch reached the later target: the root fell 20.7 ps short of it and the slice ports into
# the partitions missed setup by 3.9 ps (run t2). The root may take one LVT tree buffer ahead of it.
set partition_clock_delay_cell BUFx8_ASAP7_75t_L

# The own clock skew target allows 40 ps at 800 ps against 44.6 ps at 892 ps, and the tree builder
# spends skew on timing up to its bound. In t3 the peer region's flit stage flops came 46.0 ps after
# the port registers' mean at SS, and a tree without BUFx4 (t4, t5) moved the top's registers 25 ps
# against the partitions', so the bound is tightened instead.
set clock_max_skew 20

# Flat timing of t3 missed by 3.3 ps at the sync port (450 ps of the 800 ps outside), where the
# top's own repair had met it: flat timing counts the port delays from the mean over the partitions'
# registers too. The functional repair keeps a margin for that, and runs again after the region-off
# round, which in t4 (at a 60 ps margin) had left the clamp controller's paths at -89.8 ps.
set setup_margin 10
set repair_func_after_region_off 1

# The tree builder gave the peer region's branch two BUFx4 stages with 18 fF loads and slews of 47 to
# 68 ps once extracted, and the region's flit stage flops came 46 ps after the port registers' mean
# (t3, t6). Holding the whole tree for repair changed nothing there and cost 20 ps of setup (t7), and
# the placement estimate of slew did not find those stages (t8). Tree buffers whose net spans more
# than 30 um are sized up after the tree is built.
set tree_buffer_upsize {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set tree_buffer_span 30.0

# Hold repair at the top keeps to buffers, as in 1.1. The delay cells give three times their fast
# corner delay at the slow corner, and on the sync port, whose inputs arrive 450 ps into the 800 ps
# period, three of them took 198 ps and flat timing missed by 2.0 ps (t8).

# Hold is repaired on the global routes alone. Repaired at the tree stage too, the peer link's inputs
# into the region took eleven hold buffers and missed setup by 9.0 ps at SS with +80 ps of hold to
# spare at FF (t9): the placement estimate had the region's flops later at FF than the routes do.
set hold_after_tree 0

# The region's branch under its clock gate is built again by the tree stage (see cts.tcl). The tree
# builder had set its inner buffers on the fence's edges and hung the region's flops five stages deep,
# 64 ps after the top's register mean and 66 ps apart (t14). Leaves take the tree's cluster size within
# 45 um, a middle buffer drives up to six leaves, the clock gates inside the region go in groups of up to
# 12 with a buffer each, and each kind has a trunk beside the gate. The gate may be fed from up to four
# levels above its own branch through repeaters 40 um apart that keep out of the region,
# and delay stages may follow them.
set region_tree_rebuild 1
set region_leaf_buffer BUFx8_ASAP7_75t_L
set region_leaf_diameter 45.0
set region_middle_buffer BUFx12f_ASAP7_75t_L
set region_middle_fanout 6
set region_middle_diameter 60.0
set region_trunk_buffer BUFx16f_ASAP7_75t_L
set region_gate_group 12
set region_gate_group_buffer BUFx12f_ASAP7_75t_L
set region_gate_levels_max 4
set region_feed_buffer BUFx12f_ASAP7_75t_L
set region_feed_spacing 40.0
# The repeaters' inputs are neither register nor gate clock pins. The tree's upper nets reach 45 ps of
# slew at SS in places (placement estimate), and the sign-off holds clock pins to 60 ps at TT.
set region_feed_slew 50.0
set region_delay_buffer BUFx8_ASAP7_75t_L
set region_delay_stages_max 3
# The feed is chosen on the placement estimate, which puts the top's long tree nets later against the
# routes than the region's short ones: in t16 the region's flops were aimed at +7.5 ps from the top's
# register mean and came +39.4 ps from it once routed. The aim is that much earlier.
set region_target_offset -32.0

# The partitions' pins are aimed at the top's register mean less their insertion delay, by the placement
# estimate. In t19 the partitions' registers came 9.4 to 14.6 ps after the top's in flat timing at SS,
# and the fence's park flags, the earliest port registers, 43.7 ps before the flat mean (bar 40 ps). The
# pins are aimed 12 ps earlier.
set partition_target_offset -12.0

# The root's target follows the top's register mean under each feed that is tried. With the peer
# protocol changes the root was fed two levels above its branch, whose extra load moved the top's
# register mean from 616.8 to 660.9 ps by the placement estimate after the root had been aimed: the
# routed slice inputs into the partitions missed setup by 26.4 ps (t21).
set partition_target_live 1

# Hold that the extracted wires leave under 10 ps at FF is repaired once more after the route ECO. With
# the root's target following the top's mean, the peer link's inputs into the flit stage kept 17.9 ps
# of hold on the global routes and 5.7 ps once routed, and flat timing missed by 1.6 ps (t22). A
# margin of 30 ps on the global routes instead ran into the repair's buffer limit (t23).
set route_eco_hold_target 10.0

# Route ECO (route_eco.tcl): hold buffers on paths that miss setup by the extracted wires come out as
# far as the fast corner's hold slack allows, less a margin. In t17 the sync port's inputs kept five
# hold buffers each, 55 ps of hold slack at FF, and missed setup at SS by 17 ps.
set route_eco_setup_target 20.0
set route_eco_hold_margin 10.0
# and what then still misses the target is sized on the extracted wires
set route_eco_sizing 1
