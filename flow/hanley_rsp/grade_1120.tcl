# hanley_rsp, 1.12 GHz top built again from the patched RTL: settings that differ from release 1.0

# Spare cells to the plan of release 1.1, placed after setup repair
set spare_cells 1

# On the patched RTL the flit stage's flops came late on 1.0's settings, and the sign-off found the
# port registers 51.9 ps from their mean at SS against 44.6 ps (p1120b; so-top1120-r13 stopped after
# its clocks check), as the 1.25 GHz grade's had in its first runs. A bound of 20 ps on the tree's
# skew gave the same layout. As in the grade, tree buffers whose net spans more than 30 um are sized
# up after the tree is built.
set tree_buffer_upsize {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set tree_buffer_span 30.0
