# rsp_partition beside the 1.12 GHz top built from the patched RTL: the 1.1 layout, with the settings of 1.0
