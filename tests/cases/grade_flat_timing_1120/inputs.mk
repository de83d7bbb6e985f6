# The 1.12 GHz grade's routed layouts, which the grade's flat timing must fail at 800 ps
GRADE_FAULT_TOP := build/hanley_rsp_1120
GRADE_FAULT_PARTITION := build/eco/rsp_partition
