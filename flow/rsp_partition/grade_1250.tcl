# rsp_partition, 1.25 GHz grade: settings that differ from the 1.12 GHz grade

# Spare cells to the plan of release 1.1, placed after setup repair
set spare_cells 1

# Threshold plan. Repair swaps combinational cells alone; flops keep the threshold that synthesis
# mapped them to, and every clock gate stays RVT, so that the insertion delay moves alike at the slow
# and the fast corner. With the gates moved to LVT before the tree, the tree builder took 2,460
# buffers in place of 1,878 (run g2).
set clock_gate_master ICGx1_ASAP7_75t_R
set vt_plan_dont_use {ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL SDFH*_ASAP7_75t_L SDFH*_ASAP7_75t_SL
  DFFH*_ASAP7_75t_L DFFH*_ASAP7_75t_SL}

# Hold repair may use the kit's delay cells, which give about 2.5 times the delay of the smallest
# buffer at the fast corner for 1.4 times its area
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
