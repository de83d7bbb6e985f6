Shift mode: the chain 17 hand-over timed
========================================

Chain 17 starts with the fabric flops on ``clk_fab`` and ends with L2 flops on ``clk_l2``. The
hand-over passes ``scan_lockup_chain17``, a DLLx1 latch on ``clk_fab`` that is open while the clock
is low. Up to route-11 the shift constraints repeated the functional mode's crossing exceptions:
both directions between the clocks were bounded by ``set_max_delay -ignore_clock_latency 892`` and
their hold was declared false. The hand-over's hold, which is what the latch is there for, was
therefore never checked in any mode. From the sign-off's shift report at FF on route-11
(``hanley_rsp-signoff-5``, read from ``timing/shift/FF/sta.tsv``), the only check on the path was
the bound::

    slack  max  setup  0.792931  u_collector.link_resync[2]$_SDFF_PP0_/SI  scan_lockup_chain17/Q

Fix
---

The specification now states how the tester drives the two shift clocks: from one 10 ns waveform,
with rising edges within 250 ps of each other at the pins. The two clocks are then synchronous in
shift. ``constraints/hanley_rsp.shift.sdc`` drops the clock-to-clock exceptions, adds the 250 ps to
the setup and hold uncertainty between the clocks, and times every path between them.

The first try timed everything between the clocks and failed hold at every corner on 44 to 77
endpoints, all of them D pins of scan flops in the register bridge (``u_ahb.reg_wdata``,
``reg_addr``, ``reg_write``, ``ahb_hrdata`` and the two toggle synchronizers' first stages)::

    fail hold/shift/SS: -0.53464 ns (at least 0), u_ahb.hold_wdata[6]$_DFFE_PP_/QN to u_ahb.reg_wdata[6]$_DFFE_PP_/D; 44 of 8761 endpoints miss
    fail hold/shift/FF: -0.43961 ns (at least 0), u_ahb.hold_wdata[7]$_DFFE_PP_/QN to u_ahb.reg_wdata[7]$_DFFE_PP_/D; 77 of 8761 endpoints miss

With ``scan_en`` held high every scan flop takes SI, so its D pin samples nothing in shift, but the
kit's scan flop checks D whatever SE holds. The functional crossings into the D pins of scan flops
therefore keep the functional mode's treatment, an 892 ps bound without hold, named pin by pin
from each clock's own registers. Nothing else between the clocks is excepted, so the hand-over into
SI, and any other path into SI, is timed for setup and hold. The resets and ``pwr_peer_ack`` keep
their 892 ps bound.

Results
-------

From the sign-off's shift reports on the rebuilt top (route-12, flow 6a84f73, constraints as
committed), ``timing/shift/CORNER/sta.tsv`` of ``signoff run --only timing`` (run t-shift2), which
passed all 63 slack items::

    SS  slack  max  setup  4.776905  u_collector.link_resync[2]$_SDFF_PP0_/SI  scan_lockup_chain17/Q
    SS  slack  min  hold   4.547167  u_collector.link_resync[2]$_SDFF_PP0_/SI  scan_lockup_chain17/Q
    FF  slack  max  setup  4.787385  u_collector.link_resync[2]$_SDFF_PP0_/SI  scan_lockup_chain17/Q
    FF  slack  min  hold   4.596274  u_collector.link_resync[2]$_SDFF_PP0_/SI  scan_lockup_chain17/Q

===========================================  ===================  ===========================
Chain 17 hand-over, shift                    route-11 (excepted)  route-12 (timed)
===========================================  ===================  ===========================
latch to first L2 flop, setup at FF          +0.79 ns (892 ps     +4.79 ns (10 ns period,
                                             bound)               250 ps between the clocks)
latch to first L2 flop, hold at FF           not checked          +4.60 ns
latch to first L2 flop, setup / hold at SS   +0.79 ns / not       +4.78 ns / +4.55 ns
                                             checked
last fabric flop to latch, hold at FF        +0.037 ns            +0.037 ns
===========================================  ===================  ===========================

The release run (``hanley_rsp-release-2``, a fresh clone of 4282ae1 with the same layout) gives
the same four lines in its ``timing/shift/SS`` and ``FF`` reports, and passes 63 of 63 slack items.

The hold slack of about half the shift period is the latch's doing: the L2 flop receives the bit
after the falling edge of ``clk_fab``, half a period after the fabric flop launched it. The scan
shift simulation of every chain at both levels stays in CI (``make scan_sim``).
