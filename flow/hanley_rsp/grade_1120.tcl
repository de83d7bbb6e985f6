# hanley_rsp, 1.12 GHz top built again from the patched RTL: settings that differ from release 1.0

# Spare cells to the plan of release 1.1, placed after setup repair
set spare_cells 1
