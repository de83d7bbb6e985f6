Release 1.2
===========

Release 1.2 is the 1.25 GHz grade of the 1.1 function (``clk_l2`` at 800 ps), in the outlines of 1.1,
cut from commit 2d79a6c. The runs below judged the layouts of commit e7f5f64, partition g7 and top
t20 of *Closure of the 1.25 GHz grade*, which 2d79a6c builds unchanged: first as copies of the
working build's layouts, then in ``fresh12``, the release command on a fresh clone of 2d79a6c.
Figures come from the runs named in each section.

Fresh-clone release run
-----------------------

``fresh12``: ``make signoff_1250 SIGNOFF_FLAGS=--release`` on a fresh clone of 2d79a6c, with an
empty build folder and an empty HOME, 138 min in all on 15 cores (the CI run ``ci15`` ran beside
it). It built both levels from the RTL through GDS and views with their own checks (9 min), signed
off the partition (49 min) and the top (70 min) with the release bars, ran every own script and
collected the hand-off (10 min). The make ended without an error::

    SIGNOFF PASS rsp_partition_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed
    figures: ... power_mw=86.988 period_ns=0.8 setup_slack_ns=0.026713 hold_slack_ns=0.009391
      timed_endpoints=67446 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS hanley_rsp_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       19 of 19 items passed
    figures: ... power_mw=391.77 period_ns=0.8 setup_slack_ns=0.007104 hold_slack_ns=0.008071
      timed_endpoints=28233 exceptions=24 excepted_endpoints=526
    port_skew/func/SS/clk_l2 pass 0.033886 ns (at most 0.04), u_fence.park_valid[6]$_SDFF_PP0_/CLK
    PASS SLVT share at most 35% at each level and in total
    PASS 353637 cells lie within 263500 to 356500 (15% of 310000)
    PASS utilization within 61.5% to 62.5%, every channel at most 12 um
    PASS clock arrivals within the port bar and the skew budget between levels
    PASS every rail within 3% at 1.25 times peak power
    PASS no negative slack in any mode or corner
    PASS every port within 0.01 ps at every level, mode and corner
    PASS 35 chains: lengths and parity as the scan shift simulation expects

Its final files were equal to those of the working build that the runs below judged (sha256,
first 16 digits)::

    build/hanley_rsp_1250/final.v        c7be45f9dbbf63dd  equal
    build/hanley_rsp_1250/final.def      8d4bcbcc4427bcd0  equal
    build/hanley_rsp_1250/final.spef     8471c6ad7736f80b  equal
    build/hanley_rsp_1250/final.gds      2360fb709be852da  equal
    build/rsp_partition_1250/final.v     9d8a257e7feb3552  equal
    build/rsp_partition_1250/final.def   610af09131ae9de0  equal
    build/rsp_partition_1250/final.spef  54275a1a7334b46c  equal
    build/rsp_partition_1250/final.gds   13090e3e9d72c0f4  equal

Compared with the README's figures, which come from ``so-part-rel12``, ``so-top-rel12``,
``so-top-rec20`` and ``t20 targets``: the two levels' sign-off reports hold the same 89 and 110
figures, all equal but ``rtl_simulation_s`` (the simulator's run time: 37.2 against 35.7 s in the
partition, 40.2 against 29.7 s at the top, with CI running beside it), and every check item the
same text but for the folder it names. The own scripts' reports (cells, clock skew, flat timing,
floorplan, IR sum, SLVT share) are equal byte for byte, and the hand-off's manifest differs only in
the two copied sign-off reports. So every figure in the README's grade table stands for ``fresh12``
as well.

Layouts
-------

Before ``fresh12``, the sign-off runs read copies of the working build's layouts, made after the
last layout stage and before any sign-off run, in folders of their own. The clean CI run ``ci14`` (``make ci`` on a clone of
763fdf6, whose flow files are those of e7f5f64, with an empty HOME, 85 min) rebuilt both levels from
the RTL, and its final files were equal to those signed off (sha256, first 16 digits)::

    build/hanley_rsp_1250/final.v      c7be45f9dbbf63dd  equal
    build/hanley_rsp_1250/final.def    8d4bcbcc4427bcd0  equal
    build/hanley_rsp_1250/final.gds    2360fb709be852da  equal
    build/rsp_partition_1250/final.v   9d8a257e7feb3552  equal
    build/rsp_partition_1250/final.def 610af09131ae9de0  equal

``fresh12`` above then did all of this in one command on a fresh clone.

Sign-off
--------

``so-top-rec20``, the top's whole run with ``--record`` (89 min on 10 cores, most of it the DRC deck on
its windows), wrote the level's 17 figures to ``runs/signoff.csv``::

    PASS  slack        63 of 63 items passed
    PASS  clocks       24 of 24 items passed
    PASS  ir           3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    figures: ... cell_area_um2=3232.2 wire_length_um=1.4779e+05 power_mw=391.77 period_ns=0.8
      setup_slack_ns=0.007104 hold_slack_ns=0.008071 timed_endpoints=28233 exceptions=24
    SIGNOFF PASS hanley_rsp_1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its port skew items, at every corner (``func``)::

    port_skew/func/SS/clk_l2 pass 0.033886 ns (at most 0.04), u_fence.park_valid[6]$_SDFF_PP0_/CLK at
      0.4613, mean 0.4952; 0 of 328 port registers over
    port_skew/func/TT/clk_l2 pass 0.024529 ns (at most 0.04), ...
    port_skew/func/FF/clk_l2 pass 0.019385 ns (at most 0.04), ...

and its worst paths: setup +7.1 ps at SS from ``sync_rsp_ready`` to the enable of ``clockgate$_287``,
hold +8.1 ps at FF from ``slc_flush_ready[0]`` into ``u_part0``. The mutants: 29 of 30 (control 19 of
20); the survivors are draws 21 and 106, as in 1.1. Coverage: lines 97.9%, branches 97.9%.

The release runs, one after the other, each a whole run with ``--release``. The partition's
(``so-part-rel12``, 51 min on 8 cores) passed with its record::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS rsp_partition_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's (``so-top-rel12``, 56 min on 14 cores) passed with its record, read against the rows of
``so-top-rec20``::

    SIGNOFF PASS hanley_rsp_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own scripts
-----------

On the same layouts, ``make grade_targets`` (run ``t20 targets``, with the report of
``so-top-rec20`` for the IR sum) passed every target::

    PASS SLVT share at most 35% at each level and in total      (4.35%, 5.08%, chiplet 4.39%)
    PASS 353637 cells lie within 263500 to 356500 (15% of 310000)
    PASS utilization within 61.5% to 62.5%, every channel at most 12 um   (61.93%, 10.03 um)
    PASS clock arrivals within the port bar and the skew budget between levels
    PASS every rail within 3% at 1.25 times peak power           (VDD 1.86%, VDD_PEER 2.01%)
    PASS no negative slack in any mode or corner                 (setup +2.1 ps, hold +9.5 ps)

The scan shift runs passed on both final netlists (16 partition chains and 19 top chains, 0
mismatches), and the four-state reset and region runs at 800 ps passed (``XSIM RESET PASS``, ``XSIM
REGION PASS``; run ``t20 sims``). ``make grade_handoff_checks`` passed the constraint and chain
checks and saw each of their fault cases fail as expected. Both levels' final netlists were proved
equal to the patched RTL by the flow's equivalence step.

Before and after
----------------

The classes of *Timing profile of release 1.1 at 800 ps*, timed again flat on the released layouts
(run ``grade-profile-t20``, ``make grade_profile`` with ``GRADE_PROFILE_BUILD=build/grade_profile_t20``;
WNS in ps over the endpoints that failed in the profile). None fails.

=============================================  =====  ======  ======  =======  ======  =====
class (flat, ``func``, SS)                     count  WNS     WNS     failing  depth   depth
                                                      before  after   after    before  after
=============================================  =====  ======  ======  =======  ======  =====
partition: tracker to tracker                  1916   -45.5   +41.8   0        18      16
partition: walker to walker                    840    -79.8   +26.9   0        19      17
partition: walker to clock gate                474    -63.6   +26.4   0        13      7
top to partition: slice port to flush table    598    -61.4   +12.1   0        9       9
top to partition: slice port to clock gate     197    -58.5   +19.9   0        9       7
partition: walker to slice                     137    -59.6   +13.6   0        12      9
partition: walker to flush table               110    -51.2   +21.7   0        15      8
partition: tracker to clock gate               144    -32.0   +36.2   0        15      14
partition: flush table to tracker              120    -25.3   +65.0   0        14      13
partition: flush table to flush table          62     -67.6   +17.9   0        13      9
partition: slice to tracker                    96     -23.8   +64.5   0        15      13
top: power control to collector                47     -42.4   +54.4   0        17      13
top to partition: slice port to slice          37     -61.1   +21.8   0        10      8
top: power control to peer port                91     -17.8   +88.1   0        9       4
partition: slice to flush table                124    -12.3   +45.2   0        13      15
partition: walker to tracker                   24     -37.9   +110.1  0        15      12
top to partition: slice port to walker         12     -38.6   +78.5   0        8       7
top: sync port to clock gate                   10     -42.4   +2.5    0        5       5
top: collector to collector                    7      -73.7   +55.0   0        16      16
top: collector to bcast                        5      -42.0   +123.4  0        15      14
top: fence to sync port                        14     -39.8   +43.4   0        18      16
top: sync port to sync port                    2      -28.6   +27.2   0        7       5
top: power control to peer region              2      -21.8   +95.2   0        19      13
top: regs to regs                              1      -14.8   +84.7   0        21      13
partition: slice to clock gate                 4      -3.3    +154.2  0        11      8
=============================================  =====  ======  ======  =======  ======  =====

Both grades side by side (1.12 GHz from ``release11``; 1.25 GHz from ``so-part-rec2`` for the
partition's power and from the runs above):

=============================================  ======================  ======================
figure                                         1.12 GHz                1.25 GHz
=============================================  ======================  ======================
partition setup / hold                         +16.4 / +8.6 ps         +26.7 / +9.4 ps
top setup / hold                               +37.7 / +10.1 ps        +7.1 / +8.1 ps
top port skew at SS                            24.5 ps                 33.9 ps
partition power, leakage                       78.1 mW, 1.13 mW        87.0 mW, 1.11 mW
chiplet power, top leakage                     351.7 mW, 0.53 mW       391.8 mW, 0.54 mW
partition IR VDD / VSS                         0.45 / 0.44%            0.50 / 0.49%
top IR VDD / VSS / VDD_PEER                    0.89 / 0.89 / 1.44%     0.99 / 0.99 / 1.61%
IR sum at 1.25 x peak, VDD / VDD_PEER          1.67 / 1.80%            1.86 / 2.01%
SLVT share, partition / top / chiplet          4.5 / 3.0 / 4.4%        4.35 / 5.08 / 4.39%
placed cells, partition / top / chiplet        80,766 / 23,457 /       82,699 / 22,841 /
                                               346,521                 353,637
partition utilization                          61.93%                  61.93%
=============================================  ======================  ======================

VDD_PEER keeps the least margin, as the review expected: 1.61% against 1.8% at the top, and 2.01%
against 3% in the sum.
