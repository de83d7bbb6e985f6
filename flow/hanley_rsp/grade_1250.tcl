# hanley_rsp, 1.25 GHz grade: settings that differ from the 1.12 GHz grade

# Spare cells to the plan of release 1.1, placed after setup repair
set spare_cells 1

# Threshold plan. Repair swaps combinational cells alone: flops keep the threshold that synthesis
# mapped them to, and the clock gates the one that the tree builder gave them, so that repair moves
# no insertion delay. Barred from the builder too, the gates took 3,298 tree buffers in place of
# 1,878 (run g3).
set tree_cells {ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL}
set vt_plan_dont_use [concat $tree_cells {SDFH*_ASAP7_75t_L SDFH*_ASAP7_75t_SL DFFH*_ASAP7_75t_L DFFH*_ASAP7_75t_SL}]

# Hold repair may use the kit's delay cells, which give about 2.5 times the delay of the smallest
# buffer at the fast corner for 1.4 times its area
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# The grade's partitions have 24 ps less insertion delay than 1.1's, and no root cell fed from the
# lowest branch reached the later target: the root fell 20.7 ps short of it and the slice ports into
# the partitions missed setup by 3.9 ps (run t2). The root may take one LVT tree buffer ahead of it.
set partition_clock_delay_cell BUFx8_ASAP7_75t_L

# The peer region's subtree took BUFx4 stages with 18 fF loads, and its flit stage flops came 46 ps
# after the port registers' mean at SS (own clock skew target, bar 40 ps, run t3). The grade's tree
# takes no BUFx4.
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Flat timing of t3 missed by 3.3 ps at the sync port (450 ps of the 800 ps outside) and by 15.2 ps
# in the collector with the region off, which the top's repair had met on its own estimates. Repair
# keeps a margin for the extracted wires.
set setup_margin 15
set region_off_setup_margin 60
