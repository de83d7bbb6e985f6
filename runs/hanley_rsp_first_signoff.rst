Top level, first whole sign-off run
===================================

The routed top of run ``hanley_rsp-route-5`` (RTL 117ee25, flow d9f4327) went through a whole
``signoff run signoff/hanley_rsp.toml`` for the first time. It took 42 minutes, most of it in DRC on
the merged GDS of the top and the four partitions (2,510 s).

Layout and timing passed: placement, macros, grid, routing, DRC, LVS, parasitics, slack, clocks,
electrical, constraints, exceptions, crossings and size. Setup slack is +32.8 ps at SS and hold
+7.2 ps at FF, in every mode. The checks that failed::

    FAIL  structure    constant_output: 35 constant outputs not listed ... sync_rsp_data[27] ...
                       unread_input: 47 unread inputs not listed ... ahb_haddr[0] ...
    FAIL  equiv        macros: 48 of 1844 macro inputs differ from the synthesised netlist:
                       u_part3/scan_in[0] ...
    FAIL  rtl          macros: 48 of 1844 macro inputs differ from the RTL: u_part3/scan_in[0] ...
    FAIL  gatesim      rsp_tracker.sv:318: Assertion failed in ...u_part0.g_slice[2].u_slice.u_tracker
    FAIL  levels       build/signoff/rsp_partition/report.json says FAIL, but changed since: ...
    ERROR coverage, mutants, power, ir, goals: the workload did not pass

Causes and fixes:

- The reserved bits of the sync request and response, and the AHB address, burst, protection and
  HTRANS[0] inputs that the register slave does not decode, were not listed for the structure
  check. They are now listed with their reason in ``signoff/hanley_rsp.toml``.
- The chains run through the four partitions, so the partitions' scan inputs are rewired by layout
  and differ from the RTL, which ties them low. They are now listed with the inserted scan ports.
- Gate-level simulation starts every flop at a random value, and the checks inside the slice
  modules were armed before the partition's reset had reached them. The checks are now armed only
  after the unit has seen its reset.
- The partition's own sign-off report is older than its RTL, and the testbench still failed the
  workload run at the time. Both levels are run again once the testbench passes.

Flat timing (the project's own, ``make targets-flat-timing``) then found -32.6 ps of setup in
peer_off at SS on a collector path behind the clamps, which the sign-off, with the partitions as
timing views, did not report. With the clamps held at 0 the gates on that path take slower arcs.
Global routing now repairs setup a second time in that state:

=====================================  ============  ============
flat timing, worst setup at SS (ps)    before        after
=====================================  ============  ============
func                                   +21.3         +33.6
peer_off                               -32.6         +12.2
shift                                  +278.5        +616.0
=====================================  ============  ============

The sign-off run was not repeated on that layout when this record was written.
