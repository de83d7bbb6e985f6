# Release 1.1's routed layouts, which the grade's flat timing must fail at 800 ps
GRADE_FAULT_TOP := build/eco/hanley_rsp
GRADE_FAULT_PARTITION := build/eco/rsp_partition
