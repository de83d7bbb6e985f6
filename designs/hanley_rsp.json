{
  "top": "hanley_rsp",
  "files": [
    "rtl/rsp_pkg.sv",
    "rtl/rsp_ahb_bridge.sv",
    "rtl/rsp_band_pipe.sv",
    "rtl/rsp_bcast.sv",
    "rtl/rsp_clock_gate.sv",
    "rtl/rsp_collector.sv",
    "rtl/rsp_fence.sv",
    "rtl/rsp_first_one.sv",
    "rtl/rsp_flit_stage.sv",
    "rtl/rsp_flush_table.sv",
    "rtl/rsp_iso_clamp.sv",
    "rtl/rsp_part_ctrl.sv",
    "rtl/rsp_partition.sv",
    "rtl/rsp_peer_pwr.sv",
    "rtl/rsp_peer_queue.sv",
    "rtl/rsp_peer_region.sv",
    "rtl/rsp_queue_ram.sv",
    "rtl/rsp_regs.sv",
    "rtl/rsp_reset_sync.sv",
    "rtl/rsp_slice.sv",
    "rtl/rsp_sync2.sv",
    "rtl/rsp_sync_if.sv",
    "rtl/rsp_tracker.sv",
    "rtl/rsp_tracker_ram.sv",
    "rtl/rsp_walker.sv",
    "rtl/hanley_rsp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_l2",
      "period_ns": 0.892,
      "target_ns": 0.892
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
      "tb/rsp_tb_pkg.sv",
      "tb/tb_ahb_master.sv",
      "tb/tb_l2_slices.sv",
      "tb/tb_peer_link.sv",
      "tb/tb_regulator.sv",
      "tb/tb_sync_port.sv",
      "tb/hanley_rsp_tb.sv"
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
      "constraints/hanley_rsp.func.sdc"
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