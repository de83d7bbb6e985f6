# hanley_rsp, 1.25 GHz grade: settings that differ from the 1.12 GHz grade

# Spare cells to the plan of release 1.1, placed after setup repair
set spare_cells 1
