{
  "top": "hanley_rsp",
  "files": [
    "build/eco/src/rtl/rsp_pkg.sv",
    "build/eco/src/rtl/rsp_ahb_bridge.sv",
    "build/eco/src/rtl/rsp_band_pipe.sv",
    "build/eco/src/rtl/rsp_bcast.sv",
    "build/eco/src/rtl/rsp_clock_gate.sv",
    "build/eco/src/rtl/rsp_collector.sv",
    "build/eco/src/rtl/rsp_fence.sv",
    "build/eco/src/rtl/rsp_first_one.sv",
    "build/eco/src/rtl/rsp_flit_stage.sv",
    "build/eco/src/rtl/rsp_flush_table.sv",
    "build/eco/src/rtl/rsp_iso_clamp.sv",
    "build/eco/src/rtl/rsp_part_ctrl.sv",
    "build/eco/src/rtl/rsp_partition.sv",
    "build/eco/src/rtl/rsp_peer_pwr.sv",
    "build/eco/src/rtl/rsp_peer_queue.sv",
    "build/eco/src/rtl/rsp_peer_region.sv",
    "build/eco/src/rtl/rsp_queue_ram.sv",
    "build/eco/src/rtl/rsp_regs.sv",
    "build/eco/src/rtl/rsp_reset_sync.sv",
    "build/eco/src/rtl/rsp_slice.sv",
    "build/eco/src/rtl/rsp_sync2.sv",
    "build/eco/src/rtl/rsp_sync_if.sv",
    "build/eco/src/rtl/rsp_tracker.sv",
    "build/eco/src/rtl/rsp_tracker_ram.sv",
    "build/eco/src/rtl/rsp_walker.sv",
    "build/eco/src/rtl/hanley_rsp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_l2",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "clk_fab",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_l2_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hanley_rsp_tb",
    "files": [
      "build/eco/src/tb/rsp_tb_pkg.sv",
      "build/eco/src/tb/tb_ahb_master.sv",
      "build/eco/src/tb/tb_l2_slices.sv",
      "build/eco/src/tb/tb_peer_link.sv",
      "build/eco/src/tb/tb_regulator.sv",
      "build/eco/src/tb/tb_sync_port.sv",
      "build/eco/src/tb/hanley_rsp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=power_cycle",
      "+test=full_tables",
      "+test=store_storm",
      "+test=preclean",
      "+test=remote_burst",
      "+test=late_peer",
      "+test=fast_peer",
      "+test=fence_contention",
      "+test=scan_override",
      "+test=slow_slices"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "rsp_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hanley_rsp_1250.func.sdc"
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
