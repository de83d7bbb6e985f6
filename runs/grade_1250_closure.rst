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
g7    the tree's root cell BUFx8 in place of
      BUFx16f
====  =======================================  ========  ========  =======  ======  ======

With LVT flops allowed, g5 took 73 um2 less repair buffering than g4 and 25 um2 more hold cells. The
3 ps hold margin of g6 gained nothing. The largest single item was in the tree: the builder puts its
root cell on every gated clock net, and 1,267 of the 1,820 tree buffers were BUFx16f roots that
each drive one clock gate's few flops, 406 um2 in all.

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
