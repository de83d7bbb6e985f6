Partitions' clock root from the partition's measured insertion delay
====================================================================

The top's clock tree stage hangs the four partitions' clock pins on one root buffer and feeds it
from the branch, with the cell, that brings the pins' mean arrival to the top's register mean less
the partitions' own insertion delay. Up to route-11 that insertion delay was a setting of 250 ps,
chosen by hand so that flat timing on route-11 put the partitions a few picoseconds after the top.
A partition rebuilt with another tree would have kept the old figure without any sign.

The figure is now measured on the partition's routed layout. ``flow/clock_insertion.tcl`` opens the
partition's final database with its parasitics at the slow corner and the partition's functional
constraints, and takes the mean ``clk_l2`` arrival at the registers' clock pins, midway between
early and late, as the clock skew target does. It writes ``build/rsp_partition/clock_insertion.txt``::

    clk_l2 slow mean 247.3 min 229.7 max 262.1 registers 15093

The top's clock tree stage depends on that file by content, reads the figure, prints it and stops
with an error if the file is missing or holds no ``clk_l2`` line at the slow corner. From
``logs/8_cts.log`` and ``reports/cts_partition_pins.txt`` of the rebuilt top (flow 6a84f73)::

    partition clock insertion 247.3 ps, read from build/rsp_partition/clock_insertion.txt
    top register mean 602.5 ps, partition insertion 247.3 ps, target 355.2 ps
    root partition_clock_root4963 BUFx16f_ASAP7_75t_L, fed 0 levels above its own branch, pins' mean 1.2 ps from the target

The measured figure lies 2.7 ps under the fitted one, so the pins' target moved 2.7 ps later and
the root took a BUFx16f in place of the BUFx12f. The clock skew target over both levels stays the
check, and it passes.

Results
-------

Both columns come from the project's targets (``make targets-clock-skew targets-flat-timing``) on
the same partition layout (flow d4f275a). The first is route-11 (top flow 2e5dcf7), the second the
top rebuilt from its clock tree stage with the measured figure (flow 6a84f73, route-12).

==================================================  =====================  =====================
clk_l2 at SS, func                                  route-11 (250 ps set)  route-12 (247.3 ps read)
==================================================  =====================  =====================
partition register means after the top's (flat)     +3.0 to +8.7 ps        +5.8 to +11.0 ps
band registers from their partition's mean          -15.0 ps               -18.0 ps
port registers from the mean over both levels       +19.7 ps               -20.7 ps
flat setup WNS, every mode                          +12.2 ps               +12.2 ps
flat hold WNS at FF                                 +9.0 ps                +9.0 ps
top flow setup / hold at the final stage            +25.1 / +10.9 ps       +18.3 / +10.7 ps
==================================================  =====================  =====================

The budget for the band registers is 45 ps and for the port registers 44.6 ps, so both keep more
than half their margin. The release run rebuilt the same layout from a fresh clone (4282ae1, same
DEF checksum), and its sign-off measured the top's port registers within 24.5 ps of their mean
(``hanley_rsp-release-2``; 24.4 ps on route-11 in ``hanley_rsp-signoff-5``) and gave the same
targets as the table. Flat setup and hold are unchanged because their worst paths lie inside the
partitions' walker and between top registers.

The top's placement-based estimate still shortens on routing (the top's register mean falls from
602.5 ps in the estimate to 476.2 ps routed), and the partitions' pins shorten a little less, which
is why the partitions end 6 to 11 ps after the top rather than on it. Nothing was tuned against
that: a figure that made up for it would again be a fit to one layout.
