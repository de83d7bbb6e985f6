Closure of the 1.25 GHz grade
=============================

The grade is the 1.1 RTL built again at 800 ps in the same outlines (``make GRADE=1250``). Its
first run was planned from the profile of 1.1 at 800 ps (*Timing profile of release 1.1 at 800 ps*,
run ``grade-profile``), which put the walker's candidate clear first (-79.8 ps, a ripple of 17 AND
gates), then the threshold swap, then placement and the clock. The runs below were made in the
working build on 8 threads (partition) and 6 threads (top). Figures are the flow's own stage
summaries, slow corner for setup and fast for hold, unless a line names the sign-off.

Partition
---------

Every run placed the spares after setup repair and routed with no router violation and no wiring
fault. Cells count every placed standard cell with the taps (the targets' count leaves the taps
out). 1.1's figures are those of the 1.0 flow plus its 800 spares.

====  =======================================  ========  ========  =======  ======  ======  =========
run   change                                   setup GR  setup     hold FF  cells   util.   tree
                                                         final     final                    buffers
====  =======================================  ========  ========  =======  ======  ======  =========
1.1   the 1.12 GHz flow at 892 ps              +6.9      +16.4     +8.6     84,000  61.9%   1,783
g1    800 ps, the synthesis constraint on the  +8.5      +13.4     +8.1     88,489  63.0%   1,878
      candidate clear, 1.1's flow settings
g2    threshold plan with the clock gates      +9.0      +12.8     +8.8     88,712  63.2%   2,460
      moved to LVT before the tree, delay
      cells for hold
g3    clock gates held in RVT                  +9.5      +13.9     +4.9     88,800  63.1%   3,298
g4    synthesis at high effort, clock gates    +18.3     +24.7     +9.7     86,301  62.2%   1,789
      sized by the tree builder and held
      after it
====  =======================================  ========  ========  =======  ======  ======  =========

g1 met 800 ps at once: with the candidate clear in log depth (10 cells, 432 ps in synthesis
against 19 cells and 655 ps in 1.1) the walker stopped being the worst path. It missed the area
budget, though: 4,489 cells and 1.1 points of utilization over 1.1. Synthesis held 1,450 of the
cells (the constraint 870, the shorter period 580), hold repair inserted 5,173 buffers against
3,410, and the tree builder made 95 more buffers.

In g2 the threshold plan barred repair from swapping flops and clock gates, and the clock gates
were moved to LVT before the tree so that the tree kept one threshold. Hold repair took the kit's
delay cells, and 3,852 hold cells took the area of 1.0's 3,410 buffers. The tree builder, though,
made 2,460 buffers in place of 1,878, and utilization rose. g3 held the gates in RVT and the
builder made 3,298. The cause was the dont-use list itself: barred from the LVT and SLVT clock
gates, the builder buffers each gate's output where it would otherwise pick a faster gate.

g4 let the tree builder choose each clock gate's threshold, as the 1.12 GHz flow does, and then
holds every gate for repair, so that no repair moves an insertion delay. Synthesis at high effort
gave 71,762 cells and 12,079 um2 against 72,840 and 12,187 at medium effort, with the candidate
clear still in log depth (11 cells, 471 ps). The builder made 1,789 buffers. g4 is the grade's
partition: the own targets count 83,047 standard cells (1.1: 80,766) and 62.24% utilization (1.1:
61.93%), inside the budget of about 2,000 cells and 0.5 points. The sign-off's slack check on g4
(``--only slack,electrical``, run ``g4-slack``) gave setup +23.9 ps and hold +9.0 ps, with every
electrical item passing.

Where g4's cells stand over 1.0's global-routed layout, by instance name:

============  ===============  ===============
kind          1.0, GR          g4, GR
============  ===============  ===============
logic         71,176 (11,292)  71,706 (11,392)
repair        3,597 (310)      5,030 (405)
hold          3,410 (273)      3,763 (260)
tree          1,783 (524)      1,789 (530)
spares        none             759 (77)
taps          3,226 (94)       3,246 (95)
============  ===============  ===============

Areas in um2 are in parentheses. Repair buffering is the larger share of the rise: with flops and
clock gates out of the swap, setup repair buffers and sizes more.

g4's core was sized from its own netlist, as the 1.12 GHz flow sizes it, and came out one row pair
taller than 1.1's. The whole sign-off run on g4 (``so-part-rec1``, 44 min) passed every check but
the outline goal::

    FAIL  goals        0 of 1 items passed, 0 s
            fail die_area_um2: 24175 (at most 23998)

From g5 on the grade takes 1.1's core (162.432 x 143.640 um). On that outline g4's cells would have
been 62.71%.

====  =======================================  ========  ========  =======  ======  ======
run   change                                   setup GR  setup     hold FF  cells   util.
                                                         final     final
====  =======================================  ========  ========  =======  ======  ======
g5    1.1's outline; repair may swap flops to  +13.7               +8.6     85,866  62.47%
      LVT (stopped after global route)
g6    hold margin 3 ps in place of 5           +8.7      +9.1      +8.2     85,849  62.52%
g7    the tree's root cell BUFx8 in place of   +8.7      +22.3     +9.5     85,933  61.93%
      BUFx16f, hold margin 5 ps again
====  =======================================  ========  ========  =======  ======  ======

With LVT flops allowed, g5 took 73 um2 less repair buffering than g4 and 25 um2 more hold cells. The
3 ps hold margin of g6 gained nothing. The largest single item was in the tree: the builder puts its
root cell on every gated clock net, and 1,267 of the 1,820 tree buffers were BUFx16f roots that
each drive one clock gate's few flops, 406 um2 in all. With BUFx8 roots g7's tree took 2,381
buffers in 439 um2 against 1,820 in 526 um2, and the partition came to 61.93% (the targets'
figure, as 1.1's) and 82,707 standard cells, 1,941 over 1.1. Its insertion delay rose to 258.7 ps
at SS. g7 is the grade's partition. Its whole sign-off run (``so-part-rec2``, 35 min) gave::

    figures: ... synth_cells=71762 die_area_um2=23998 core_area_um2=23332 cell_area_um2=12482
      wire_length_um=5.0693e+05 power_mw=86.988 period_ns=0.8 setup_slack_ns=0.026713
      hold_slack_ns=0.009391 timed_endpoints=67446 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS rsp_partition_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
      faults, record

and its figures are the level's record in ``runs/signoff.csv``.

Top
---

The top reads the partition's views and measures the partition's insertion delay on its routed
layout (222.8 ps at SS in g4, 247.3 ps in 1.1).

====  ===========================================  ========  ========  =======
run   change                                       setup GR  setup     hold FF
                                                             final     final
====  ===========================================  ========  ========  =======
t1    on g2's views, 1.1's top settings            -11.5     +6.0      +10.8
t2    on g4's views                                          -3.9      +16.5
t3    one tree buffer allowed ahead of the         -0.9      +7.1      +12.0
      partitions' clock root
====  ===========================================  ========  ========  =======

In t2 two slice inputs missed by 3.9 ps at the partition pins::

    Startpoint: slc_flush_ready[5] (input port clocked by clk_l2)
    Endpoint: u_part0 (rising edge-triggered flip-flop clocked by clk_l2)
                          502.4  502.4   clock network delay (propagated)
                          360.0  862.4 v input external delay
                          231.5 1031.5   clock network delay (propagated)
                         -101.4  903.1   library setup time
                                  -3.9   slack (VIOLATED)

The partitions' clock pins were at 231.5 ps and their registers 222.8 ps behind that, 48 ps
before the top's register mean, while the slice budget of 420 ps has no room for skew. The tree
stage had aimed the pins at the mean less the insertion delay, but its best root cell on the
lowest branch fell 20.7 ps short of the target (``cts_partition_pins.txt``), since the grade's
partitions have 24 ps less insertion delay than 1.1's. t3 lets one LVT tree buffer stand ahead of
the root, which came within 1.9 ps, and the slice inputs met.

The own targets on t3 passed utilization, channels, cells and the SLVT share, and missed two:

- Flat timing: -3.3 ps at the sync port in ``func`` and -15.2 ps in the collector in
  ``peer_off`` (``u_collector.req_valid`` to ``req_peer[0]``, an INVx1 driving 17.6 fF with a slew
  of 192 ps). The top's own figures had met both.
- Clock skew: the peer region's flit stage flops came 46.0 ps after the port registers' mean at SS
  (bar 40 ps). Their branch behind the region's clock gate runs through BUFx4 stages with 18 fF
  loads.

The rounds that followed, on g4's views:

====  ===========================================  ========  ========  =======
run   change                                       setup GR  setup     hold FF
                                                             final     final
====  ===========================================  ========  ========  =======
t4    no BUFx4 in the tree; setup margin 15 ps,    -89.8     -60.2     +19.2
      region-off margin 60 ps
t5    the functional state repaired again after    -7.5      +0.4      +17.3
      the region-off round
t6    t3's tree and margins, with the tree's       -2.5      +9.3      +11.3
      skew bound at 20 ps and a 10 ps margin
t7    the whole tree held for repair               -42.3     -12.3     +12.3
t8    tree buffers sized up where their slew       -1.2      +8.0      +8.9
      passed the bound
====  ===========================================  ========  ========  =======

In t4 the region-off round at a 60 ps margin left the clamp controller's functional paths into the
collector at -89.8 ps, since no functional repair followed it; t5 adds one. A tree without BUFx4
moved the top's registers 25 ps early against the partitions' (t4, t5), so t6 went back to t3's
tree. Flat timing of t6 missed by 0.4 ps at the sync port and by 22.9 ps in the collector with the
region off, and the region's flit stage flops still came 45.9 ps after the mean. In t7 the
whole tree was held for repair, to test whether repair had sized the region's branch down: the
branch was the same at the tree stage, and setup lost 20 ps, so the hold was taken out again. The
region's BUFx4 stages had a placement slew under the bound, so t8's sizing by slew changed only two
other buffers. Flat timing of t8 missed by 2.0 ps at the sync port (``sync_req_data[11]`` to
``u_sync_if.req_tag[3]``), where three delay cells of hold repair took 198 ps of the 323 ps that
the port leaves inside the period.

The rounds on g7's views. Flat timing and clock skew are the own targets (``make grade_targets``),
setup at SS in ``func`` and ``peer_off``; the skew column gives the farthest port register from the
mean (bar 40 ps).

=====  ======================================  ========  =======  ==============  =============
run    change                                  setup     hold FF  flat setup      port skew
                                               final     final    func / off
=====  ======================================  ========  =======  ==============  =============
t9     g7's views; tree buffers sized up       -9.0      +11.7    not run         not run
       where their net spans more than 30 um
t10    hold repaired on the global routes      +6.4      +7.2     -5.8 / -33.2    +59.8 / -47.2
       alone
t11    the region's clock gate fed from the    -7.2      +9.1     -20.5 / -34.3   -44.2
       level nearest the top's mean
t12    as t11 within the gates' slew bound,    -0.4      +3.1     -19.0 / -44.7   -48.0
       the region's branch in BUFx12f
t13    as t12, hold margin 10 ps               -1.5      +3.9     -18.3 / -46.5   -46.7
t14    t10's settings again                    +6.4      +7.2     -5.8 / -33.2    +59.8 / -47.2
=====  ======================================  ========  =======  ==============  =============

In t9 the peer link's inputs into the region missed by 9.0 ps with eleven hold buffers on each path
and +80 ps of hold to spare at FF: the placement estimate had clocked the region's flops later at FF
than the routes do, and hold repaired at the tree stage padded them for it. t10 repairs hold on the
global routes alone. The region's branch hangs on a leaf level below its clock gate and runs five
stages deep over long nets, so its flops lie later than the rest at SS and later still, against the
mean, at FF. Feeding the gate from higher up balanced the region's mean but not its spread (t11 to
t13), and moved other port registers out of the bar.

Open after t14, listed in ``flow/grade/misses``:

- Flat timing: -5.8 ps in ``func`` at ``peer_rx_flit`` into ``u_peer.u_stage.rx_push_flit``, and
  -33.2 ps in ``peer_off`` from ``u_collector.req_valid`` to ``req_peer`` and ``promo_sent``, whose
  launch and capture clocks lie about 60 ps apart. The top's own timing on the partition's views
  met both (+6.4 ps).
- Clock skew: ``u_peer.u_stage.peer_tx_flit[12]`` 59.8 ps after the port registers' mean at SS,
  and ``u_fence.park_valid[6]`` 47.2 ps before it with the region off.

Sign-off of the top
-------------------

t14's top ran the sign-off with every check but DRC, coverage, mutants and the gate-level runs
(``so-top-1``, 28 min), with the partition's report of ``so-part-rec2`` for the levels check::

    FAIL  clocks       21 of 24 items passed, 1302 s
            fail port_skew/func/SS/clk_l2: 0.070193 ns (at most 0.04),
              u_peer.u_stage.peer_tx_flit[12]$_SDFFE_PP0P_/CLK at 0.5658, mean 0.4957; 220 of 328
              port registers over
            fail port_skew/func/TT/clk_l2: 0.056946 ns (at most 0.04), ...; 194 of 328 over
            fail port_skew/func/FF/clk_l2: 0.048535 ns (at most 0.04), ...; 124 of 328 over
    figures: ... synth_cells=12498 cell_area_um2=3307.6 wire_length_um=1.5112e+05 power_mw=391.64
      period_ns=0.8 setup_slack_ns=0.004631 hold_slack_ns=0.000861 ...
    SIGNOFF FAIL hanley_rsp_1250 (not signed off): 24 passed; failed: clocks; not run: coverage,
      mutants, gatesim, frozen, antenna, drc, rebuilt, faults, record

Slack passes in every mode and corner (63 items), with +4.6 ps of setup and +0.9 ps of hold, the
latter from ``slc_flush_ready[0]`` into ``u_part0`` with the region off at FF. IR drop is 0.99%
(VDD), 0.99% (VSS) and 1.60% (VDD_PEER), against 1.8%. The three port skew items are listed in
``signoff/pending``.

Both grades side by side, the 1.12 GHz figures from ``release11``:

=============================  ======================  ======================
figure                         1.12 GHz                1.25 GHz
=============================  ======================  ======================
partition setup / hold         +16.4 / +8.6 ps         +26.7 / +9.4 ps
partition power, leakage       78.1 mW, 1.13 mW        87.0 mW, 1.11 mW
partition IR VDD / VSS         0.45 / 0.44%            0.50 / 0.49%
partition cells, utilization   80,766, 61.93%          82,699, 61.93%
top setup / hold               +37.7 / +10.1 ps        +4.6 / +0.9 ps
top port skew at SS            24.5 ps                 70.2 ps
top IR VDD / VSS / VDD_PEER    0.89 / 0.89 / 1.44%     0.99 / 0.99 / 1.60%
chiplet power, top leakage     351.7 mW, 0.53 mW       391.6 mW, 0.54 mW
=============================  ======================  ======================

Power rose by 11.4% in the partition and 11.4% over the chiplet, close to the clock ratio of 11.5%,
and leakage stayed, since the SLVT share barely moved. VDD_PEER's drop rose as the register files'
power did (2.5 to 2.8 mW each in the limits).

A clean CI run on 3df3b0a (``ci12-1``) rebuilt 1.0 to its checksums and the grade's netlists to
the working build's, and stopped in the grade's hand-off checks::

    Error: scan_chains.tcl, 216 chain 18 passes OAI22x1_ASAP7_75t_SL _11001_

In t14's top the region's scan clamp ``u_clamp_scan`` takes its input from ``rebuffer354``, which
repair fed from ``_03812_``, an inverter of the synthesized OAI22 ``_11001_`` (its inputs include
``u_pwr.clamp_q``). The scan shift simulation passes on this netlist and equivalence with scan off
passes, but the rewiring was not traced further. The chain description stands as a listed miss of
``make grade_handoff_checks``, which must fail there and nowhere else.

The region's branch rebuilt (t15 to t17)
----------------------------------------

The region's branch of t14 was read stage by stage on the routed database and again right after the
tree builder, before legal placement. The builder places the leaves inside the fence but keeps every
buffer above them out of it: they stood just outside the fence's top and bottom edges (y 280.3 and
178.7 um), so that the branch ran from the gate at the fence's northeast corner 100 um down to the
far edge and back, through chains of single-load BUFx4 and BUFx8 stages. The region's 467 flops came
at 535.6 to 601.9 ps (mean 581.6) against the top's register mean of 517.4 ps. The region is not
crowded: its standard cells fill 5% of its free area.

Commit 2911bb9 lets the tree stage build the branch again (``region_tree_rebuild`` in the grade's
settings; cts.tcl). The flops under the gate go in clusters of at most 20 within 45 um, each under a
BUFx8 leaf at its middle, with BUFx12f middles over up to six leaves and a BUFx16f trunk beside the
gate. The 34 clock gates inside the region (4 to 6 flops each, behind BUFx4 output buffers) go in
groups with a BUFx12f each under a trunk of their own, and delay stages ahead of the flops' trunk
balance the flops on leaves against those behind the gates (two stages, +4.9 ps by the placement
estimate). The gate moves to the fence edge nearest its flops' middle, and is fed from its own branch
or up to four levels up the top's tree through BUFx12f repeaters 40 um apart, with up to three delay
stages, whichever brings the region's flop mean nearest the top's register mean.

=====  ===========================================  ========  ========  =======  ==============
run    change                                       setup GR  setup     hold FF  region flops
                                                              final     final    from the top's
                                                                                 register mean
=====  ===========================================  ========  ========  =======  ==============
t14    the builder's branch                         -2.1      +6.4      +7.2     +64.2 ps
t15    branch rebuilt; repeaters on a straight                +2.1      +9.3     +55.5 ps
       path to the gate
t16    repeaters round the region                   -39.5     -5.3      +8.4     +39.4 ps
t17    aim 32 ps earlier, as t16's estimate erred   +0.3      -19.4     +14.5    +16.3 ps
=====  ===========================================  ========  ========  =======  ==============

The last column is the routed mean at SS from the top's own session on the partitions' views. In t15
the repeaters ran straight through the region, one of them was moved out of the fence by 60 um, and
the feed came late. t16 routes them round the fence. Its choice was made on the placement estimate,
which aimed the region 7.5 ps after the mean and put it 39.4 ps after once routed: the estimate puts
the top's long tree nets about 97 ps later than the routes and the region's short ones about 65 ps.
t17 aims 32 ps earlier (``region_target_offset``): the gate is fed four levels up through five
repeaters, and the region's flops came at 494.4 to 556.1 ps against the top's mean of 520.4 ps.

The own targets on t17 (``make grade_targets``): the flit stage's 277 flops lay -27.9 to +15.0 ps
from the flat register mean at SS and -7.3 to +8.9 ps at FF (read from the flat session's clock pin
table), inside the 40 ps bar; the farthest port register was ``u_fence.park_valid[6]``, 43.7 ps before
the flat mean at SS, as in t14 (47.2 ps). Flat timing missed by 28.7 ps in ``func`` and 28.1 ps in ``peer_off``, at the sync port
(``sync_req_data`` into ``u_sync_if``), and the slice inputs by 12.3 ps. The sign-off's slack check
(run ``so-top-t17``, stopped after 13 checks had passed and slack had failed, before its clocks
check, when t18 rewrote the layout) failed setup by 17.3 ps in ``func`` and 16.5 ps in ``peer_off``
at SS, from ``sync_req_data[26]`` to ``u_sync_if.req_remote``. The sync port's capture flops sit behind
a clock gate whose flops come 31 ps before the top's mean at SS and 21 ps after it at FF; hold repair
gave each input five BUFx4 (206 ps at SS), and setup at SS then failed. The hand-off's chain check no
longer stopped at chain 18, so that listed miss changed too.

Commit 31c5fc5 turned the rebuild off again, and t18, built from it, gave t14's stage figures and
cell count.

Hold padding read again on the routes (t19, t20)
------------------------------------------------

The sync port was read path by path on t17 and t18 at SS and FF. Its inputs arrive 450 ps after the
register mean, and the capture flops behind their clock gate lie 18 ps (t18) before the mean at SS.
Setup there loses about 50 ps more to the 5% derates on the reference's and the capture's 500 ps of
clock latency, for which no common path gives credit at a port. Hold repair on the global routes
gave each input five buffers (168 ps at SS in t18, 206 ps in t17), and the routed design kept 34 ps
(t18) and 55 ps (t17) of hold slack at FF on those paths: the estimate on the global routes had
placed the capture clocks later at FF than the routes did. The padding, not the clock, cost the
setup.

Commit 3991d16 adds a route ECO stage to the grade's top (``flow/hanley_rsp/route_eco.tcl``, stage
``10_1_route_eco`` between detailed routing and the finish). On the extracted wires of both corners
it takes each path that misses a setup target, finds the chains of hold buffers on it (each driving
the next alone), and takes buffers out, the slowest first, until the path meets the target or the
chain's hold slack at FF, less a margin, is spent; delays and slacks are read once, before any
change. A buffer goes by moving its loads onto its input net, so that a port net keeps its port; a
held load such as a port buffer is released for that move alone. What still misses is then sized on
the extracted wires, with the other cells held. The touched nets are routed again in both steps.

=====  ==========================================  ==========  ==============  ========================
run    change                                      flow setup  flow setup /    sign-off setup / hold;
                                                   before ECO  hold after ECO  own flat timing
=====  ==========================================  ==========  ==============  ========================
t19b   t17, route ECO, target 10 ps, margin 5 ps   -19.4       -10.5 / +14.4   -6.7 / +9.1 ps
       (the router's own buffer removal kept 19
       buffers next to port buffers)
t19c   as t19b, and sizing                         -19.4       +0.1 / +14.6
t19d   own buffer removal, target 20 ps, margin    -19.4       +10.5 / +14.5   +13.5 / +6.1 ps; flat
       10 ps                                                                   +2.1 ps, slice inputs
                                                                               +8.2 ps
t20    as t19d, partitions aimed 12 ps earlier     -20.5       +6.1 / +16.2    +7.1 / +8.1 ps; flat
                                                                               +2.1 ps func, +2.5 ps
                                                                               peer_off, hold +9.5 ps
=====  ==========================================  ==========  ==============  ========================

The sign-off columns are its slack and electrical checks alone (runs ``so-t19b``, ``so-t19d-slack``,
``so-t20-slack``, each on a copy of the layout). ``so-t19b`` also ran the clocks check: the port skew
passed at every corner and mode, 33.5 ps at SS (``u_fence.park_valid[6]``, 0 of 328 port registers
over), 24.3 ps at TT and 19.3 ps at FF, and the three pending rows were then reported as stale. In
t20 the ECO took out 64 hold buffers and routed 61 nets again, and sizing changed two cells.

In t19 the own clock skew target missed only at the fence's park flags, 43.7 ps before the flat
register mean at SS: the partitions' registers, nine tenths of all, came 9.4 to 14.6 ps after the
top's, as the placement estimate had aimed their pins. t20 aims them 12 ps earlier
(``partition_target_offset``): their means came -1.4 to +7.7 ps from the top's, the farthest port
register 37.0 ps from the flat mean, and the band registers at most 29.4 ps from their partition's
mean (budget 40 ps). Every own target but the IR sum, which waits for the sign-off's report of the
same layout, passed on t20 (``make grade_targets``): SLVT, cells (353,637), utilization and
channels, clock skew, and flat timing in every mode and corner. The hand-off's chain descriptions
pass on t20's netlist and their fault cases fail as expected, so the listed chain 18 miss of t14 is
taken out; what rewired t14's chain 18 was not traced.
