# rsp_partition, 1.25 GHz grade: settings that differ from the 1.12 GHz grade

# The outline of the 1.12 GHz grade. Sized from its own netlist the grade's core came out 1.08 um
# taller, and the sign-off's outline goal failed (24,175 um2 against 23,998, run so-part-rec1).
set fixed_core {162.432 143.640}

# Spare cells to the plan of release 1.1, placed after setup repair
set spare_cells 1

# Threshold plan. Repair swaps combinational cells, and flops to LVT alone: g4 kept every flop as
# synthesis mapped it and took 1,433 more repair buffers than 1.0 (95 um2). Clock gates keep the
# threshold that the tree builder gave them, so that repair moves no insertion delay. Barred from
# the builder too, the gates took 3,298 tree buffers in place of 1,878 (run g3).
set tree_cells {ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL}
set vt_plan_dont_use [concat $tree_cells {SDFH*_ASAP7_75t_SL DFFH*_ASAP7_75t_SL}]

# Hold repair may use the kit's delay cells, which give about 2.5 times the delay of the smallest
# buffer at the fast corner for 1.4 times its area
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# The tree builder puts its root cell on every gated clock net, and 1,267 of the partition's 1,820
# tree buffers were BUFx16f roots, each driving one clock gate's few flops: 406 um2, 1.7 points of
# utilization. With the 1.12 GHz grade's root the partition came to 62.52% on its outline (g6), over
# the floorplan target of 62.5%. A 3 ps hold margin in place of 5 had gained nothing there.
set clock_root_buffer BUFx8_ASAP7_75t_L
