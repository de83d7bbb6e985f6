Static IR drop: partition and top grids
=======================================

The first whole sign-off runs with a passing testbench (``rsp_partition-signoff-4`` and
``hanley_rsp-signoff-2``, RTL 51aaf7c) gave the first power figures: 78.4 mW for each partition,
61 mW of it in its eight register files, and 317 mW for the chiplet. Every rail missed its drop
limit, the top by a factor of five. These runs were made with ``signoff run --only ir`` and their own
output folders, on layouts rebuilt after each change; the figures below are the sign-off's.

Partition
---------

The worst drop sat at the register files, then at register-file clock buffers in the rows beside
them. A register file draws about 11 mA through its M4 rails, and with the core's M5 straps every
5.4 um only two straps crossed it. With M5 straps every 1.08 um over each register file the drop
there fell, and the worst point moved to a clock buffer halfway between two core straps, on a
18 nm rail pair of about 35 ohm/um. Core M5 straps every 2.7 um halve that rail length::

    fail drop/VDD: 0.87986 % (at most 0.6), 6.16 mV at ram_clkbuf_4 (91.638, 142.83)
    fail drop/VSS: 0.923 % (at most 0.6), 6.46 mV at ram_clkbuf_4 (91.638, 142.56)

=================================  ==============  ==============  ==============
Partition                          first run       M5 over files   and core 2.7 um
=================================  ==============  ==============  ==============
drop on VDD (limit 0.6%)           1.44%           0.88%           0.45%
drop on VSS (limit 0.6%)           1.33%           0.92%           0.44%
setup at SS, flow (ps)             +46.1           +46.1           +12.2
M5 usage at global route           37.9%           37.9%           38.8%
=================================  ==============  ==============  ==============

The denser straps cost 34 ps of setup in the flow, where the partition still closes. The sign-off run
that followed (``rsp_partition-signoff-5``) read +16.4 ps of setup and +8.6 ps of hold.

Top
---

The top's M8 and M9 straps were 1.6 um wide every 25 um, 6.4% of each layer for each rail, at about
0.4 ohm a square. The largest strap currents were in M8 (17 mA in one segment). The grid was
rebuilt in four steps, each judged with the top's IR run:

1. M8 and M9 straps of 1.5 um in VDD and VSS pairs every 5 um, 30% of each layer for each rail.
   Pairs of 2.0 um would not fit the 4.25 um channel between the region and the notch, where
   pdngen then failed to repair the channel.
2. The rails of the first row above each partition and of the rows below it were fed only at their
   ends, because the partitions' grid halo (0.5 um) kept the core's M5 straps off them. The halo is
   now 0.1 um. That rail had read 23 mV at a clock buffer.
3. The peer region's straps are denser than the core's (M5 every 1.35 um, M6 every 1.35 um, M7
   every 2.7 um), and the queue register files stand 10 um and 20 um nearer the region's two
   VDD_PEER bumps (20 um pin channels in place of 10 um).
4. The sign-off takes a hardened block's current at the centre of each of its pin shapes. With
   whole straps as pins, each partition's 112 mA entered the grid in one column at its middle, and
   the top read 24 mV there. The partition's abstract now gives each M6 supply strap as 20 um
   pieces, 216 a net, so the current enters along the straps, where the cells draw it.

=================================  ==========  ==========  ==========  ==========
Top (limit 1.8%)                   first run   ir-t1       ir-t2       ir-t3
=================================  ==========  ==========  ==========  ==========
drop on VDD                        8.49%       3.22% *     3.46%       0.89%
drop on VSS                        8.90%       2.54% *     3.71%       0.89%
drop on VDD_PEER                   10.86%      4.35%       2.34%       1.44%
=================================  ==========  ==========  ==========  ==========

Run ir-t1 had step 1. Run ir-t2 added step 2 and region straps at twice the core's density (M5
every 1.35 um, M6 every 2.7 um, M7 every 5.4 um). Run ir-t3 had all four steps, with the region's
straps as given in step 3.

\* Run ir-t1 found no sign-off run of the partition on this machine, so it counted the
partitions at 0 mW. Its VDD and VSS figures are the top's own cells alone and are not comparable.

After step 4 the flat timing over both levels (``make targets-flat-timing``) read +0.8 ps of setup in
peer_off at SS, on a collector path behind the clamps, after a -19.1 ps miss that a 40 ps repair
margin in the region-off state at global route removed. The summed drop over both levels is in the
targets of the README.

What was not done: the register files' own current is the sign-off's macro estimate, not a
measured figure, and no dynamic (vectored) drop analysis was run.
