Whole sign-off on the frozen RTL
================================

Both levels went through a whole ``signoff run ... --record`` on the RTL of
51aaf7c, the testbench of 0d3459f and the layouts of flow d4f275a: the
partition as ``rsp_partition-signoff-6`` (42 minutes with 8 cores, beside a
CI run) and then the top as ``hanley_rsp-signoff-3``. Their figures are in
``runs/signoff.csv``.

Partition
---------

Every check but one passed: layout, DRC, LVS, equivalence, RTL and structure,
timing in func and shift at every corner, clocks, crossings, bench, coverage,
mutants, power and IR drop::

    PASS  slack        36 of 36 items passed
    PASS  mutants      (30 of 30 caught, control 20 of 20)
    PASS  ir           2 of 2 items passed        (0.45% VDD, 0.44% VSS; limit 0.6%)
    FAIL  gatesim      22 of 24 items passed
        fail synth/test=scan_override: fails from seed2, seed3, ones: BENCH FAIL cycle 159:
             flit sent while peer_link_en is low
        fail final/test=scan_override: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 186:
             slice 0 flush request 0xbffd7f has nonzero upper bits

=====================================  ===================  ===================
Figure                                 rsp_partition-sig-4  rsp_partition-sig-6
=====================================  ===================  ===================
setup / hold slack (ps)                +42.0 / +7.8         +16.4 / +8.6
static drop VDD / VSS                  1.44% / 1.33%        0.45% / 0.44%
mutants caught                         13 of 30             30 of 30
bench runs, simulation time            1 run                12 runs, 32.5 s
power (typical corner)                 78.4 mW              78.4 mW
=====================================  ===================  ===================

The scan_override run holds scan_mode high, shifts the chains with scan_en
high for 40 cycles and then resets. On the routed netlist that shift fills
every flop with chain data, which the RTL, whose chains are not yet stitched,
never sees, and the bench's slice checks are still armed until the reset
reaches the slices. That much is understood; the bench was not changed in
time. On the synthesized netlist, which has no chains, the run fails from
three of four random start states, and the cause was not found.

Top
---

Layout, LVS, routing, equivalence, RTL and structure checks, timing in
func, peer_off and shift at every corner, crossings, bench (twelve runs),
coverage, mutants, power and IR drop passed. Two checks failed::

    PASS  slack        63 of 63 items passed
    PASS  ir           3 of 3 items passed        (0.89% VDD, 0.89% VSS, 1.44% VDD_PEER; limit 1.8%)
    PASS  mutants      2 of 2 items passed        (27 of 30, control 14 of 20)
    FAIL  gatesim      22 of 24 items passed
        fail synth/test=scan_override: fails from seed2, ones: BENCH FAIL cycle 159:
             RX credit returned while peer_link_en is low
        fail final/test=scan_override: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 159
    FAIL  clocks       23 of 24 items passed
        fail port_skew/func/SS/clk_l2: 0.046058 ns (at most 0.0446),
             u_peer.u_stage.rx_push_flit[0]$_DFFE_PP_/CLK at 0.5209, mean 0.4749; 6 of 326 port registers over

The chiplet draws 353 mW at the workload (318 mW on VDD with each partition at
its own run's 78.4 mW, 35 mW on VDD_PEER). The port skew miss sits at the
region's RX stage registers, behind the region's clock gate; the region's
tree was built before its register files moved 10 and 20 um west and was not
rebalanced. The DRC, levels and goals checks had not ended when this record
was written, 100 minutes into the run, so the run's verdict and its lines in
``runs/signoff.csv`` are not in this commit. The levels check cannot pass
while the partition's run fails gatesim.

Summed over both levels at 1.25 times peak power, the drop is 1.68% on VDD,
1.66% on VSS and 1.80% on VDD_PEER, against 3%. These sums were worked out
by hand from the two runs' figures; ``make targets-ir`` was not run on them,
since it reads the top's finished report.

What was not run
----------------

No ECO was run on either routed database. The partition's gate-level miss,
the top's port skew and the skew between levels (own target) are listed with
their figures in ``signoff/pending`` and ``flow/targets/misses``.
