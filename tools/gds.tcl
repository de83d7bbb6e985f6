# GDS of the final layout by the router's own writer: the kit's cells, and the register files as empty
# boxes, since they have no layout
source flow/common.tcl
read_db $build/final.odb
write_gds -tech $::env(PLATFORM_DIR)/KLayout/asap7.lyt -cells $::env(CELL_GDS) -allow_empty {fakeregfile_.*} \
  $build/final.gds
