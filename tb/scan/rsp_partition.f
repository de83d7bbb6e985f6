tb/scan/icg_cells.v
rtl/sram/fakeregfile_64x64.sv
tb/scan/scan_chain_check.sv
tb/scan/rsp_partition_scan_tb.sv
