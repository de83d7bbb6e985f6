Release 1.1 ECO
===============

Release 1.1 adds the chiplet id interlock and spare cells to the routed 1.0 databases of both
levels. The runs below are those of the release, ``make signoff SIGNOFF_FLAGS=--release`` on a
fresh clone of commit dca9f4e with an empty build folder (``release11``), unless a line names
another. It started at 23:48 UTC and ended at 02:08 UTC (2 h 20 min on 15 cores, with a clean CI
run beside it for an hour), and its hand-off holds 87 files with a manifest and no changed file.

Start
-----

The clone first rebuilt release 1.0 from the RTL. ``make eco_release_check`` then compared the final
DEF, netlist and GDS of both levels with the checksums of the 1.0 release build
(``runs/release_1_0_checksums.txt``)::

    build/rsp_partition/final.def: OK
    build/rsp_partition/final.v: OK
    build/rsp_partition/final.gds: OK
    build/hanley_rsp/final.def: OK
    build/hanley_rsp/final.v: OK
    build/hanley_rsp/final.gds: OK

so the ECO started from the layouts that release 1.0 signed off.

Rounds
------

Each level had one round (``flow/eco/change.tcl``): fill removed, the change and the spares
legalized with every start cell locked, the touched nets' wires removed, an incremental global
route, a detailed route and fill again. The router found no violation and no wiring fault after
either round, and the detailed route of the partition's tie nets took 2.4 s.

=====================  ======================  ======================
Figure                 rsp_partition           hanley_rsp
=====================  ======================  ======================
cells at the start     83,200 with taps        37,641 with taps
cells added            800 spares              6 (interlock) + 389 spares
cells moved, removed   0, 0                    0, 0
clock gates            2,211 before and after  478 before and after
nets touched by edits  0 (new tie nets only)   15
nets rerouted          93 (sign-off figure)    95 (sign-off figure)
=====================  ======================  ======================

The interlock's six cells (``u_regs.chiplet_id_off_and``, ``_off_inv``, ``_q_inv_0/1``,
``_hold_0/1``) stand within 1.5 um of the id flops at x 34 um, y 281 um. The sign-off counts 749
cells added in the partition, where our own count has 800. The difference is the 51 spare TIEHI
cells, which connect to nothing.

The router also moved wires beside the tie nets in the partition (93 nets rerouted for 71 tie
nets). The partition's views were therefore written again and compared with those of 1.0
(``make eco_partition_compare``)::

    abstract: 555 pins, size 164.592 BY 145.8, 0 pin or size differences, 0 obstruction lines differ
    slow view: 553 pins, 1792 tables, largest change 0.37 ps (cfg_preclean_limit[4] clk_l2 setup_rising fall_constraint), largest capacitance change 0.0052 fF (clk_l2)
    fast view: 553 pins, 1792 tables, largest change 0.18 ps (clk_l2 clk_l2 minimum_period fall_constraint), largest capacitance change 0.0052 fF (clk_l2)
    VIEWS MATCH

The top read the new views and the partition's new GDS.

The ECO targets (``flow/eco/eco_check.py``) passed at both levels, and each failed on its damaged
input (``make eco_targets_faults``: a clock gate in the top's DEF, a changed arc in a view). The
region supply check passed with the spares (349 always-on spares outside the box, 40 region spares
on VDD_PEER, 0 misses) and failed on both damaged copies. Our own equivalence proved the ECO
netlists equal to the patched RTL at the top and to the unchanged RTL in the partition.

An earlier round of the interlock alone (``eco-top-0``, commit acddc35) had 6 cells added and 17
nets rerouted, and its partial sign-off passed frozen, equiv and rtl against the patched RTL.

Sign-off
--------

Each ECO level was signed off with the release bars, the partition first, since the top's
``levels`` check reads the partition's report::

    SIGNOFF PASS rsp_partition: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hanley_rsp: 31 passed; not applicable: antenna, rebuilt, faults

Lines of the two reports::

    rsp_partition  frozen  logic, placement, pins, pin_order, outline, clock_tree: 0 changes
                           (frozen.except allows 62 changes: the spare flops)
    rsp_partition  goals   cells_moved 0 (at most 0), cells_removed 0 (at most 0), cells_added 749, nets_rerouted 93
    hanley_rsp     frozen  placement, pins, pin_order, outline, clock_tree: 0 changes
    hanley_rsp     goals   cells_moved 0 (at most 0), cells_removed 0 (at most 0), cells_added 387, nets_rerouted 95
    hanley_rsp     levels  rsp_partition: build/eco/signoff/rsp_partition/report.json says PASS
    hanley_rsp     equiv   3603 of 3603 registers' next states proved equal to the synthesised netlist
    hanley_rsp     mutants 29 of 30 caught, control 19 of 20; survivors 21 and 106; draw 90 caught by remote_burst

The ECO configurations keep the level names, so the record check held each run to the level's 1.0
figures in ``runs/signoff.csv``, and both passed it (19 figures at the top). Before and after:

=============================================  ====================  ====================
Figure                                         1.0 (release-2)       1.1 (release11)
=============================================  ====================  ====================
partition setup at SS / hold at FF             +16.4 / +8.6 ps       +16.4 / +8.6 ps
top setup at SS / hold at FF                   +37.7 / +9.8 ps       +37.7 / +10.1 ps
flat timing setup / hold (own script)          +12.2 / +9.0 ps       +12.2 / +9.0 ps
IR drop partition VDD, VSS                     0.45%, 0.44%          0.45%, 0.44%
IR drop top VDD, VSS, VDD_PEER                 0.89%, 0.89%, 1.44%   0.89%, 0.89%, 1.44%
IR sum at 1.25 x peak, VDD / VDD_PEER (own)    1.67% / 1.80%         1.67% / 1.80%
port skew partition / top                      8.7 / 24.5 ps         8.7 / 24.5 ps
power partition / chiplet                      78.1 / 351.8 mW       78.1 / 351.7 mW
placed cells partition / top                   79,966 / 23,062       80,766 / 23,457
partition utilization (own)                    61.6%                 61.9%
wire length partition / top                    488,910 / 147,291 um  489,665 / 147,481 um
=============================================  ====================  ====================

The own scripts on the ECO layouts passed: SLVT share (4.5%, 3.0%, 4.4% over the chiplet), placed
cells (346,521), utilization and channels, clock skew across levels (band registers within 18.0 ps
of their partition's mean, partitions 5.8 to 11.1 ps after the top), the IR sum, flat timing, the
scan shift through all 35 chains with the spare flops off them, the four-state reset and region
runs on the patched RTL, and the hand-off's constraint and chain checks.

A preview of the partition's sign-off in the working build (``eco-part-signoff-2``) passed its
first 19 checks and was then stopped, so that only one whole sign-off ran at a time beside the
release.

Pictures of both levels with the spares marked are ``hanley_rsp_eco_spares.png`` and
``rsp_partition_eco_spares.png`` (``make eco_pictures``: always-on spares green, region spares
yellow, the interlock's cells magenta).
