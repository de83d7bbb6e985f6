Whole sign-off after the scan-mode clamp fix
============================================

Both levels went through a whole ``signoff run ... --record`` with the RTL of
0056557 and the testbench of 8f25dd1: the partition as
``rsp_partition-signoff-7`` (45 minutes with 8 cores, beside a partial top
run) on its layout of flow d4f275a, and then the top as
``hanley_rsp-signoff-4`` on route-11 (flow 2e5dcf7). Their figures are in
``runs/signoff.csv``.

What changed since the runs on the frozen RTL
---------------------------------------------

The earlier runs (``rsp_partition-signoff-6``, ``hanley_rsp-signoff-3``)
failed gate-level simulation of the scan_override run on both netlists of
both levels, and the top missed port skew by 1.5 ps:

- The bench judged every output through the 40 cycles of scan shift, in which
  the stitched chains hold pattern data. It now leaves all outputs but the
  power request unjudged from the first shift cycle until both domains have
  been reset after it, as the specification states, and its models restart
  with the DUT.
- The failures at cycle 159 came from the design. In scan mode the clamps
  opened with ``scan_mode`` itself, before the rail was acknowledged, and the
  never-clocked region's start state reached the always-on side. The clamps
  now follow ``pwr_peer_ack`` in scan mode (``runs/rtl_freeze.rst``), and the
  shift constraints hold the acknowledge high.
- The top's clock tree was rebalanced (``runs/top_clock_balance.rst``).

Partition
---------

Every check passed::

    PASS  slack        36 of 36 items passed      (setup +16.4 ps, hold +8.6 ps)
    PASS  clocks       10 of 10 items passed      (port skew 8.7 ps at SS, limit 44.6 ps)
    PASS  gatesim      24 of 24 items passed      (12 runs, synthesized and routed, four start states)
    PASS  ir           2 of 2 items passed        (0.45% VDD, 0.44% VSS; limit 0.6%)
    PASS  mutants      2 of 2 items passed        (30 of 30, control 20 of 20)
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS rsp_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The DRC deck ran on 51 of the die's 255 windows, and 33,240 markers in 11
rules that stock blocks break too were not judged, as the check's notes say.

Top
---

Every check passed::

    PASS  slack        63 of 63 items passed      (setup +31.4 ps func SS, hold +9.2 ps peer_off FF)
    PASS  clocks       24 of 24 items passed      (port skew 24.4 ps at SS, limit 44.6 ps)
    PASS  gatesim      24 of 24 items passed
    PASS  ir           3 of 3 items passed        (0.89% VDD, 0.89% VSS, 1.44% VDD_PEER; limit 1.8%)
    PASS  power        4 of 4 items passed        (352.8 mW at the workload, typical corner)
    PASS  mutants      2 of 2 items passed        (27 of 30, control 14 of 20)
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed        (build/signoff/rsp_partition/report.json says PASS)
    PASS  goals        2 of 2 items passed        (drain per entry 98.65, at least 97; fence grant 3 cycles, at most 4)
    SIGNOFF PASS hanley_rsp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run took 118 minutes with 8 cores, DRC 7,089 s of it. The deck ran on
490 of the die's 2,450 windows, and 519,723 markers in 16 rules that stock
blocks break too were not judged, as the check's notes say. The top's bench
took 37.2 s of simulation and covered 97.5% of lines and branches.

=====================================  ===================  ===================
Figure                                 hanley_rsp-signoff-3 hanley_rsp-signoff-4
=====================================  ===================  ===================
port skew at SS (limit 44.6 ps)        46.1 ps, failed      24.4 ps
setup / hold slack (ps)                pass / pass          +31.4 / +9.2
gatesim items                          22 of 24             24 of 24
static drop VDD / VSS / VDD_PEER       0.89 / 0.89 / 1.44%  0.89 / 0.89 / 1.44%
power (mW)                             353                  352.8
mutants, all / control                 27 / 14              27 / 14
DRC, levels, goals                     not ended            pass
=====================================  ===================  ===================

The three survivors over all modules and the six control survivors are the
same in both runs: a tracker write-clear bit stuck at 1, the fabric half's
reset synchronizer left without reset, one flush-table entry's epoch
inverted, and in control logic the collector's dropped-request and
lost-promotion cases, the flush table's count, the walker's invalidate-all
epoch and the partition controller's pair choice. They stand above the bar
and are kept here as known gaps of the bench.
