tb/scan/icg_cells.v
rtl/sram/fakeregfile_64x64.sv
rtl/sram/fakeregfile_128x64.sv
tb/scan/scan_chain_check.sv
tb/scan/hanley_rsp_scan_tb.sv
