rtl/rsp_pkg.sv
rtl/sram/fakeregfile_128x64.sv
rtl/sram/fakeregfile_64x64.sv
rtl/rsp_ahb_bridge.sv
rtl/rsp_band_pipe.sv
rtl/rsp_bcast.sv
rtl/rsp_clock_gate.sv
rtl/rsp_collector.sv
rtl/rsp_fence.sv
rtl/rsp_first_one.sv
rtl/rsp_flit_stage.sv
rtl/rsp_flush_table.sv
rtl/rsp_iso_clamp.sv
rtl/rsp_part_ctrl.sv
rtl/rsp_partition.sv
rtl/rsp_peer_pwr.sv
rtl/rsp_peer_queue.sv
rtl/rsp_peer_region.sv
rtl/rsp_queue_ram.sv
rtl/rsp_regs.sv
rtl/rsp_reset_sync.sv
rtl/rsp_slice.sv
rtl/rsp_sync2.sv
rtl/rsp_sync_if.sv
rtl/rsp_tracker.sv
rtl/rsp_tracker_ram.sv
rtl/rsp_walker.sv
rtl/hanley_rsp.sv
tb/rsp_tb_pkg.sv
tb/tb_ahb_master.sv
tb/tb_l2_slices.sv
tb/tb_peer_link.sv
tb/tb_regulator.sv
tb/tb_sync_port.sv
tb/hanley_rsp_tb.sv
