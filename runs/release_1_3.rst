Release 1.3: peer protocol changes and IR drop at peak power
=============================================================

Release 1.3 changes the peer protocol in three places and moves the power and IR sign-off of both
levels of both grades to a marked peak window of the workload run. The RTL and testbench changes are
patches in ``eco/`` (``peer_rtl.patch``, ``peer_tb.patch``, ``peak_tb.patch``), applied after the
1.1 patches. The partitions' RTL is unchanged, so both partitions keep their layouts (the 1.1 ECO
partition and g7). Both tops are laid out again from the patched RTL.

The three faults
----------------

**An inbound REQ that outlived a drain time-out was answered after the next power-up.** An inbound
slot in ``I_START`` or ``I_LOCAL`` outlived the end of the drain and the power-down, since only
``I_ACK`` looked at ``region_up``. After a new power-up it reached ``I_ACK`` with the region up and
sent its ACK to whichever chiplet its peer index named under the id then in use, and
``CNT_INBOUND`` counted it. Each inbound slot now has a flag (``in_silent``) that is set in any
cycle in which the slot is busy and the region is down. A flagged slot still runs its pass to the
end, so the count of open starts and the MARK_ACK order hold, and then frees itself without an ACK.

**A stray ACK used up a peer's REQ count.** The broadcast engine decremented a peer's count of
unanswered REQs for any ACK from a synchronized peer while the count was not zero, whatever its slot
and generation, and the collector then ignored it. The right ACK later found the count at zero, was
dropped as unexpected, and the promotion never ended. Every ACK from a synchronized peer now goes to
the collector, whose match also needs the peer still expected and the REQ out of its output register.
The collector returns the matches (``ack_answered``, one bit per peer, registered) and the engine's
count falls only on those. An ACK that matches nothing sets ERROR bit 0 (``err_stray_ack``) and
changes no count and no slot.

**A flit taken in the last two cycles of a drain was lost.** The drain ended on ``all_idle``, a
register loaded a cycle late, so the decision at the edge where ``peer_link_en`` falls saw neither
the flit taken at the edge before nor the one on the pins. The power controller now also reads
``peer_rx_valid`` (an always-on pin, so no new crossing) live and one cycle late. Only ``link_q``,
``clamp_q`` and the error flag load on that decision, and the state follows a cycle later. The other
paths into the drain condition (TX hand-over, MARK answers, RX queue) hand over in one edge, with
both sides in the same idle snapshot, and needed no change.

The patch adds 17 flops (12 ``in_silent``, 3 ``ack_answered``, ``err_stray_ack`` and
``rx_seen``). A per-peer table of outstanding slots inside the broadcast engine, the other way to
mend the count, was also built and passed the bench, but took 352 more cells in that unit.

Tests
-----

The tests were written from the interface and the specification without the RTL patch, as parts of
existing runs, since the bench already has the twelve runs that the sign-off allows. Each fails on
the 1.1 RTL and passes with the patch:

=================  =====================================================  ===========================================
run                drives                                                  1.1 RTL
=================  =====================================================  ===========================================
``power_cycle``    four REQs from every peer given up by a drain           ``BENCH FAIL cycle 17073: power_cycle: ACK to
                   time-out, their passes ended after a power-up with      chiplet 1 (peer index 0) for slot 0 generation
                   the id changed, then kept; twelve ACKs held behind a    0, while only REQs given up by a drain that
                   full TX queue through a drain time-out                  timed out were open``
``remote_burst``   a wrong-generation ACK from peer index 1, and a         ``BENCH FAIL cycle 8382: remote_burst: ACK from
                   repeated ACK from peer index 2, both synchronized       synchronized peer index 1 ... did not set
                                                                           ERROR bit 0``
``fast_peer``      a REQ and a MARK taken at the edge where                ``BENCH FAIL cycle 9014: fast_peer: REQ of peer
                   ``peer_link_en`` falls and at the edge before           index 2 taken at edge E-0 (cycle 9012) had no
                                                                           answer when peer_link_en fell``
=================  =====================================================  ===========================================

With the patch the same runs print, among others, ``power_cycle: 12 REQs given up by a drain
time-out under chiplet id 3, their passes ended under id 0``, ``remote_burst: releases of slots 0
and 1 answered by cycle 8817, after two stray ACKs`` and ``fast_peer: REQ taken at edge E-0
answered, peer_link_en high until edge 146``. The edge E is measured by a rehearsal drain in the
same run, and the clocks' phases repeat every 500 L2 cycles at 892 ps, which the run relies on.

Peak power window
-----------------

The sign-off took power, and the IR drop at it, over the whole workload run. There the peers sent
REQs only for 600 cycles at 20%, and stores stopped for part of the run. The workload run now ends
with a peak phase: all 16 promotion slots busy, a store offered to every slice in every cycle within
FLUSH_ENTRIES lines, and each peer keeping four REQs outstanding with credits returned at once. Its
3,000 cycles lie between ``FIGURE peak_start_ns`` and ``FIGURE peak_end_ns`` (8,389 to 11,065 ns at
892 ps, 7,534 to 9,934 ns at 800 ps), and the run fails if the window does not run at that rate. The
configurations of all four levels give the window as ``[power] from_ns`` and ``to_ns``.

Measured in scratch runs at 892 ps, with a probe that is not part of the bench (duty, the share of
cycles active, per slice where it applies):

=========================  ==============  ===============  ===============
source                     peak window     new whole run    old whole run
=========================  ==============  ===============  ===============
stores taken               0.934           0.796            0.421
flush entries busy         98.5%           -                -
tracker RAM writes         0.982           0.841            0.470
TX / RX queue RAM writes   0.042 / 0.044   0.018 / 0.018    0.006 / 0.006
partition starts           0.029           0.011            0.003
=========================  ==============  ===============  ===============

The queues cannot stream: with four REQs outstanding per peer, each answered only after a whole
flush-and-invalidate pass of about 1,000 cycles at full store rate, they carry a flit in about 4% of
cycles. Stores are taken at 93.4% of cycles, the rate at which the tracker accepts them.

Layouts
-------

The 1.12 GHz top is built again from the patched RTL (``GRADE=1120``), with the 1.0 top's settings,
the spare cells of 1.1 and the 1.1 partition's views. The 1.25 GHz top keeps its grade's settings.
The runs:

======  ===========================================================  ==============  ============================
run     change                                                       flow setup /    own flat timing, setup /
                                                                     hold at FF      hold
======  ===========================================================  ==============  ============================
p1120b  1.12 GHz top, patched RTL, 1.0's settings                    +20.7 / +12.4   +1.1 / +9.0 ps
p1120c  as p1120b, the region's branch built again                   -20.0 / +12.2   -
p1120d  as p1120b with all of the 1.25 GHz grade's settings          +20.3 / +11.0   +12.2 / +9.0 ps, skew miss
p1120f  as p1120b, tree buffers on nets over 30 um sized up          +20.7 / +12.5   +0.2 / +9.0 ps
t21     1.25 GHz top, patched RTL, t20's settings                    -26.4 / -15.4   -
t22     the partitions' root aimed at the top's mean under each      +13.0 / +5.7    hold -1.6 ps
        feed tried
t23     as t22, hold margin 30 ps on the global routes               +11.5 / -28.2   -
t24     as t22, hold repair after the route ECO, target 10 ps        +13.0 / +18.3   +8.1 / +9.5 ps
t25     as t24, the new hold buffers joined to the peer region       +13.0 / +18.3   +8.1 / +9.5 ps
======  ===========================================================  ==============  ============================

In t21 the tree builder made a deeper tree than for t20. The partitions' clock root was fed two
levels above its branch, and its load on that upper net delayed the top's own flops: by the placement
estimate their mean moved from 616.8 ps, at which the root had been aimed, to 660.9 ps. The routed
slice inputs into the partitions then missed setup by 26.4 ps. Aiming the root after the region's
branch instead changed nothing, since the root's own feed moved the mean. With
``partition_target_live`` the search takes its target from the top's mean under each feed it tries,
and the root stays on its own branch.

In t22 the peer link's inputs into the flit stage kept 17.9 ps of hold at FF on the global routes
and 5.7 ps once routed, and flat timing missed hold by 1.6 ps. A larger hold margin on the global
routes ran into the repair's buffer limit (t23, 6,558 buffers and -28.2 ps). The route ECO now
ends with hold repair on the extracted wires, at a target of 10 ps with the setup target kept
(``route_eco_hold_target``). In t24 it added 932 buffers, after the route ECO had taken 923 out of
setup-critical chains, and left setup at +13.0 ps and hold at +18.3 ps. The partial sign-off run
``so-t24`` (slack, clocks, electrical) passed with setup +15.6 ps and hold +17.0 ps, against +7.1
and +8.1 ps for t20. The region supply check then failed on t24 with 930 misses (the first:
``hold19624 (BUFx4_ASAP7_75t_R) is in the region's group but not named under u_peer``): 310 of the
new buffers served the region's flops but kept repair's names, so that the UPF would have put them in
the always-on domain. The hold step now claims, supplies and names its buffers as the other stages
do, and t25 is t24 with 310 cells renamed into ``u_peer``: the same timing, and the region supply
check with both its faults, equivalence, the route checks and every own target pass. The whole
sign-off run that had started on t24 was stopped after 9 minutes.

The 1.12 GHz top's first layout (p1120b) passed every own target, but its whole sign-off run failed
the clocks check: ``port_skew/func/SS/clk_l2: 0.051898 ns (at most 0.0446),
u_peer.u_stage.peer_tx_flit[97]$_SDFFE_PP0P_/CLK at 0.4939, mean 0.442; 51 of 330 port registers
over``, and 45.7 ps at TT. The own skew target measures against the flat mean over both levels and
had the same register 37.6 ps late. A run of the 1.1 RTL with the same flow (p1120a) had passed the
sign-off's clocks check, so the patched RTL's netlist had moved the tree builder's region branch.
Rebuilding the region's branch as the 1.25 GHz grade does could not bring the region's flops earlier
than 53.8 ps after its target by the placement estimate, from any feed (p1120c), and made the new
ACK match from the broadcast engine into the collector's promotion state miss setup by 20.0 ps. All
of the grade's settings together (p1120d) left the flit stage 50.8 ps late by the own target. A
skew bound of 20 ps in place of 30 gave the same layout as p1120b. Sizing up the tree buffers whose
net spans more than 30 um, which had mended the same symptom in the grade's t3 to t8, sized five
buffers and brought the flit stage to 33.4 ps before the flat mean (p1120f). Flat setup is then
+0.2 ps, on the same slice input into a partition's flush table.

Pictures: ``runs/hanley_rsp_1120_layout.png`` and ``runs/hanley_rsp_1250_layout.png``.

Sign-off
--------

Each level ran one whole sign-off with ``--record``, one at a time, on the layouts above (commit
b92cf40), and wrote its figures into ``runs/signoff.csv``. The sign-off does not combine
``--record`` with ``--release``. Once the longer ``power_cycle`` part was in ``eco/peer_tb.patch``
(commit d5f4c1d), each level ran one whole sign-off again with the release bars (``--release``),
one at a time, on the same layouts; their record check compared the main figures with the
recording runs, and the configuration has no fault that only the release bars plant.

==================  ===============  ===========  ==================  =======================  ========
level               run              verdict      setup / hold        mutants all / control    time
==================  ===============  ===========  ==================  =======================  ========
rsp_partition_1250  so-part1250-r13  PASS, 28     +26.7 / +9.4 ps     30 of 30 / 20 of 20      40 min
rsp_partition       so-parteco-r13   PASS, 29     +16.4 / +8.6 ps     30 of 30 / 20 of 20      40 min
hanley_rsp_1250     so-top1250-r13   PASS, 29     +15.6 / +17.0 ps    28 of 30 / 18 of 20      45 min
hanley_rsp          so-top1120-r13c  PASS, 29     +20.6 / +8.3 ps     28 of 30 / 18 of 20      54 min
hanley_rsp          so-top1120-rel   PASS, 30     +20.6 / +8.3 ps     29 of 30 / 19 of 20      53 min
rsp_partition       so-parteco-rel   PASS, 30     +16.4 / +8.6 ps     30 of 30 / 20 of 20      40 min
rsp_partition_1250  so-part1250-rel  PASS, 29     +26.7 / +9.4 ps     30 of 30 / 20 of 20      46 min
hanley_rsp_1250     so-top1250-rel   PASS, 30     +15.6 / +17.0 ps    29 of 30 / 19 of 20      51 min
==================  ===============  ===========  ==================  =======================  ========

The runs ending in ``-rel`` are those with the release bars, at commit d5f4c1d; each counts the
record check among its passed checks, which a recording run leaves out. Their power, IR drop and
slack equal the recording runs'. The top's coverage rose from 97.7 / 97.8% to 97.9 / 98.0% of
lines and branches with the longer ``power_cycle`` part.

The last lines of the four release-bar runs (excerpt of their logs)::

    SIGNOFF PASS hanley_rsp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rsp_partition: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rsp_partition_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hanley_rsp_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and the mutant check of ``so-top1250-rel`` (``so-top1120-rel`` names the same two survivors)::

    PASS  mutants      2 of 2 items passed, 2660 s
            note: survivor 21 (all): .../rtl/rsp_reset_sync.sv:10: u_ahb.u_fab_reset_l2.stage1 is never reset
            note: survivor 107 (control): .../rtl/rsp_collector.sv:587: the case match for 'if (slot_start_valid
            && (slot_start_slot == SLOT_W'(s))) begin' stuck at 1, in the logic of u_collector.promo_peer_next

``rsp_partition`` still passes its frozen check against the 1.0 database, since its layout is the
1.1 ECO's. At the 1.25 GHz top the port registers stand within 32.4 ps of their mean (bar 40 ps), at the 1.12 GHz top within 43.7 ps (bar 44.6 ps). Own scripts on both grades (``make eco_own eco_handoff``, ``make grade_own grade_handoff``) passed every target and collected 85 and 81 files, at b92cf40 on the recording runs' reports and again at d5f4c1d on the release-bar runs' reports, with the same figures (runs ``p1120f-own-rel``, ``t25-own-rel``).

Power and IR drop, over the whole workload run before (release 1.1 ``release11`` and release 1.2
``so-part-rec2``, ``so-top-rec20``) and over the peak window now. The sum is the own script's, at
1.25 times peak:

=====================================  =======================  =======================
figure                                 1.12 GHz before / now    1.25 GHz before / now
=====================================  =======================  =======================
partition power                        78.1 / 82.6 mW           87.0 / 91.2 mW
partition IR VDD / VSS                 0.45, 0.44 / 0.45,       0.50, 0.49 / 0.50,
                                       0.44%                    0.49%
chiplet power                          351.7 / 370.3 mW         391.8 / 409.6 mW
top IR VDD / VSS / VDD_PEER            0.89, 0.89, 1.44 /       0.99, 0.99, 1.61 /
                                       0.94, 0.91, 1.47%        1.04, 1.01, 1.62%
sum x1.25, VDD / VSS / VDD_PEER        1.67, 1.67, 1.80 /       1.86, 1.86, 2.01 /
                                       1.74, 1.69, 1.83%        1.93, 1.88, 2.03%
=====================================  =======================  =======================

Power rises by 4 to 5% at the peak. The register files' fixed estimate (1.5 mW for each 64x64 and
2.5 mW for each 128x64 macro) is two thirds of the chiplet's power and does not move with activity,
and the stores already ran at full rate for much of the old run. Every rail stays within its share.

The top's mutant draw changed with its RTL. Of its survivors in the recording runs, 21 is the one of
earlier releases (``runs/bench_survivors.rst``). Survivor 101 held the new ``in_silent`` flag at 0
in one bit of the unrolled inbound slots, and would send the ACK that item 1 forbids from that slot;
it reaches only inbound slot 7 (``in_silent[4'h7]`` in the mutated netlist), and a REQ always
takes the lowest free slot of its peer, so the first ``power_cycle`` part, whose one REQ from peer
index 1 landed in slot 4, did not reach it. Survivor 2 inverts the reset in the logic of one
slot's state, and reaches slot 4's drop of a waiting ACK when the region goes down, which only
matters while the TX queue is full. The ``power_cycle`` part of item 1 now holds four REQs from
every peer through the drain, so all twelve inbound slots are used, and a new part,
``acks_behind_full_queue``, fills the TX queue behind withheld credits and ends a drain by its
time-out with twelve ACKs waiting. In a bench built outside the sign-off from the mutated netlists
of its draw (run ``tb-mut-r13``), each of the two mutants then failed ``power_cycle`` and all 52
drawn mutants were run again; in the release-bar runs the sign-off's own mutant runs caught both
with ``power_cycle`` at both tops, which leaves 21 and 107. Survivor 107 lets a start for
promotion slot 6 rewrite that slot while it is busy; the fence only starts a slot that its own
table shows free and frees it only after the collector has, so by that argument (not a proof)
the mutant changes nothing at the ports.
