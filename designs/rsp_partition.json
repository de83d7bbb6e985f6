{
  "top": "rsp_partition",
  "files": [
    "rtl/rsp_pkg.sv",
    "rtl/rsp_clock_gate.sv",
    "rtl/rsp_first_one.sv",
    "rtl/rsp_tracker_ram.sv",
    "rtl/rsp_tracker.sv",
    "rtl/rsp_flush_table.sv",
    "rtl/rsp_walker.sv",
    "rtl/rsp_slice.sv",
    "rtl/rsp_part_ctrl.sv",
    "rtl/rsp_partition.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk_l2", "period_ns": 0.892, "target_ns": 0.892}],
  "reset": {"port": "rst_l2_n", "active": "low", "sync": true},
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7"
}
