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
