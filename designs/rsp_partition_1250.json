{
  "top": "rsp_partition",
  "files": [
    "build/eco/src/rtl/rsp_pkg.sv",
    "build/eco/src/rtl/rsp_clock_gate.sv",
    "build/eco/src/rtl/rsp_first_one.sv",
    "build/eco/src/rtl/rsp_tracker_ram.sv",
    "build/eco/src/rtl/rsp_tracker.sv",
    "build/eco/src/rtl/rsp_flush_table.sv",
    "build/eco/src/rtl/rsp_walker.sv",
    "build/eco/src/rtl/rsp_slice.sv",
    "build/eco/src/rtl/rsp_part_ctrl.sv",
    "build/eco/src/rtl/rsp_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_l2",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_l2_n",
    "active": "low",
    "sync": true
  },
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "bench": {
    "top": "hanley_rsp_tb",
    "files": [
      "build/eco/src/rtl/rsp_ahb_bridge.sv",
      "build/eco/src/rtl/rsp_band_pipe.sv",
      "build/eco/src/rtl/rsp_bcast.sv",
      "build/eco/src/rtl/rsp_collector.sv",
      "build/eco/src/rtl/rsp_fence.sv",
      "build/eco/src/rtl/rsp_flit_stage.sv",
      "build/eco/src/rtl/rsp_iso_clamp.sv",
      "build/eco/src/rtl/rsp_peer_pwr.sv",
      "build/eco/src/rtl/rsp_peer_queue.sv",
      "build/eco/src/rtl/rsp_peer_region.sv",
      "build/eco/src/rtl/rsp_queue_ram.sv",
      "build/eco/src/rtl/rsp_regs.sv",
      "build/eco/src/rtl/rsp_reset_sync.sv",
      "build/eco/src/rtl/rsp_sync2.sv",
      "build/eco/src/rtl/rsp_sync_if.sv",
      "build/eco/src/rtl/hanley_rsp.sv",
      "build/eco/src/tb/rsp_tb_pkg.sv",
      "build/eco/src/tb/tb_ahb_master.sv",
      "build/eco/src/tb/tb_l2_slices.sv",
      "build/eco/src/tb/tb_peer_link.sv",
      "build/eco/src/tb/tb_regulator.sv",
      "build/eco/src/tb/tb_sync_port.sv",
      "build/eco/src/tb/hanley_rsp_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=store_storm",
      "+test=slow_slices",
      "+test=preclean",
      "+test=full_tables",
      "+test=resets",
      "+test=power_cycle",
      "+test=remote_burst",
      "+test=late_peer",
      "+test=fast_peer",
      "+test=fence_contention",
      "+test=scan_override"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rsp_partition_1250.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
