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
BUFx4 leaf that gave it 40 ps of slew into its own tree and 10 ps more latency in flat timing.

The first fix (route-10, flow a12453c) gave each pin's leaf the cell (BUFx6f to BUFx24) and the
branch, up to two levels above its own, that brought the pin nearest one target, 8 ps ahead of the
tree's mean pin arrival. It met every figure on that layout. After the power controller's RTL
change the tree came out differently, the leaves' choices interacted through their shared
branches, and two pins ended 20 ps from the target. Flat timing then missed setup by 20.9 ps on a
slice input into u_part0, whose pin had come 30 ps earlier than the others.

The second fix (route-11, flow 2e5dcf7) hangs the four pins on one root buffer in the band above
the channel between partitions 1 and 2 before the tree is built. The tree builder gives the four
pins a balanced tree of their own, and counts the root's input as one more sink of the top's tree.
The script then feeds the root from the branch, and gives it the cell, that bring the pins' mean
arrival to the top's register mean less the partitions' insertion delay, all in the tree's own
estimate. The estimate shortens on routing, the top's deeper branches more than the partitions'.
With 216 ps (the insertion that flat timing reads) the partitions came 19 to 25 ps after the top.
With 250 ps they come 3 to 9 ps after it. From ``reports/cts_partition_pins.txt``::

    top register mean 602.5 ps, partition insertion 250.0 ps, target 352.5 ps
    root partition_clock_root4963 BUFx12f_ASAP7_75t_L, fed 0 levels above its own branch, pins' mean 0.5 ps from the target
    u_part0/clk_l2 arrival 355.4 ps, slew 33.8 ps
    u_part1/clk_l2 arrival 351.7 ps, slew 38.5 ps
    u_part2/clk_l2 arrival 350.7 ps, slew 38.8 ps
    u_part3/clk_l2 arrival 354.3 ps, slew 33.2 ps

Shift mode
----------

With the clamps following ``pwr_peer_ack`` in scan mode, the acknowledge reached the outputs and
the collector's flops through them in shift, under its 892 ps bound: flat timing read -2681.8 ps
at ``peer_tx_flit[7]``, whose 3000 ps output delay that bound subtracts, and -47.0 ps at a
collector flop. The test procedure holds the acknowledge high throughout scan mode, so the shift
constraints now hold it by case analysis, beside ``scan_en`` and ``scan_mode``.

Results
-------

Figures before come from ``hanley_rsp-signoff-3`` and the targets run on route-9. Route-10 and
route-11 figures come from the targets run on each layout and from ``signoff run --only
clocks,timing`` (route-10: flow a12453c; route-11: flow 2e5dcf7, RTL 0056557).

===============================================  ================  ================  ================
clk_l2 at SS                                     route-9           route-10          route-11
===============================================  ================  ================  ================
port skew, top (sign-off, limit 44.6 ps)         46.1 ps, failed   32.2 ps           see below
partition register means after the top's (flat)  +6.7 to +16.4 ps  +1.1 to +6.6 ps   +3.0 to +8.7 ps
band registers from their partition's mean       -48.6 ps          -31.9 ps          -15.0 ps
port registers from the mean over both levels    +40.1 ps          -35.6 ps          +19.7 ps
flat setup WNS, every mode (own script)          +0.8 ps           +12.2 ps          +12.2 ps
flat hold WNS at FF (own script)                 +9.0 ps           +9.0 ps           +9.0 ps
top setup / hold slack (sign-off)                pass / pass       +35.7 / +4.0 ps   see below
===============================================  ================  ================  ================
