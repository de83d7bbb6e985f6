Top clock tree: region branch and partition pins
================================================

The whole top sign-off on the frozen RTL (``hanley_rsp-signoff-3``, flow d4f275a) failed one clock
item, and the own cross-level skew target was a listed miss::

    fail port_skew/func/SS/clk_l2: 0.046058 ns (at most 0.0446),
      u_peer.u_stage.rx_push_flit[0]$_DFFE_PP_/CLK at 0.5209, mean 0.4749; 6 of 326 port registers over
    top registers on partition pins: farthest -48.6 ps from their partition's mean
      (u_band.done_stage[8]$_SDFF_PP0_, u_part1), budget 45 ps

Region branch
-------------

The late registers sit behind two clock gates: the region's gate and one of the region's own.
Before the tree is built, the flow gives every clock gate with more than two sinks a BUFx4 at the
centre of its sinks. The region's gate has several hundred sinks, so the tree builder then built a
tree above that BUFx4 and another below it. The BUFx4 stayed in the path as one weak stage, with
79 ps of slew and 64 ps of delay at SS. A gate with more sinks than one cluster (20) now gets no
buffer, and the tree builder starts its tree straight at the gate's output.

Partition pins
--------------

The four partitions' clock pins were 28 ps apart in the tree's estimate, and u_part1's pin had a
BUFx4 leaf that gave it 40 ps of slew into its own tree. After the tree is built, each pin's leaf is
now given the cell (BUFx6f to BUFx24, LVT) and the branch, up to two levels above its own, that
bring the pin nearest one target. Flat timing of route-9 put the partitions' register means 7 to
16 ps after the top's, so the target lies 8 ps ahead of the tree's mean pin arrival. The script
writes its choice to ``reports/cts_partition_leaves.txt``::

    target 331.6 ps, 8.0 ps ahead of the mean of the tree's pin arrivals 344.3 318.9 346.7 348.4
    u_part0 leaf BUFx12f_ASAP7_75t_L, 0 levels up, 0.6 ps from the target
    u_part1 leaf BUFx8_ASAP7_75t_L, 0 levels up, 2.3 ps from the target
    u_part2 leaf BUFx8_ASAP7_75t_L, 1 levels up, 2.8 ps from the target
    u_part3 leaf BUFx16f_ASAP7_75t_L, 1 levels up, 0.6 ps from the target

A first try that also allowed RVT leaves came within 4 ps in the estimate, but the routed arrivals of
the two RVT leaves landed 4 to 5 ps later than estimated, so only LVT cells are offered.

Results
-------

The figures before come from ``hanley_rsp-signoff-3`` and the targets run on route-9, the figures
after from ``signoff run --only clocks,timing`` on route-10 (flow a12453c) and the targets run on
the same layout.

===============================================  ================  ================
clk_l2 at SS                                     route-9           route-10
===============================================  ================  ================
port skew, top (sign-off, limit 44.6 ps)         46.1 ps, failed   32.2 ps
partition register means after the top's (flat)  +6.7 to +16.4 ps  +1.1 to +6.6 ps
band registers from their partition's mean       -48.6 ps          -31.9 ps
port registers from the mean over both levels    +40.1 ps          -35.6 ps
flat setup WNS, every mode (own script)          +0.8 ps           +12.2 ps
flat hold WNS at FF (own script)                 +9.0 ps           +9.0 ps
top setup / hold slack (sign-off)                pass / pass       +35.7 / +4.0 ps
===============================================  ================  ================

The top's hold slack at FF is 4.0 ps. It was not read in ``hanley_rsp-signoff-3``, where the slack
items passed without their figures being recorded here.
