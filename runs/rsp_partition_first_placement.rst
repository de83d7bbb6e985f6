Partition: first placement
==========================

The partition was taken from synthesis through detailed placement (RTL of
commit 309eeba, flow not yet committed) with scan flops, clock gates on
``scan_en``, 5% OCV, 10% on the register files and the clock uncertainty in,
at the slow corner with ideal clocks.

Outline
-------

The outline follows from the synthesized area. We add the growth of the scan
flops (17,701 x 0.073 um²), 10% for the clock tree, hold buffers and repair,
and 1.5% for taps, then divide cells and macros by 0.62:

* cells 13,772 um², scan growth 1,290 um², macros 1,873 um²
* core 183.168 by 164.700 um (height over width 0.9), die 185.328 by 166.860 um
* planned final utilization 61.9%, placed utilization 57.6%

The partition is wider than the 144 um of the first estimate, because the
netlist has 39% more cells than planned. The top's outline has to follow.

.. image:: rsp_partition_placement.png

Each colour is one slice. The slices stay in their own columns under their
register file pairs without any fence.

Timing
------

Before setup repair, 123 endpoints failed, with the worst at -143.3 ps:

=====================================================  =========  =====
Endpoints                                              worst ps   count
=====================================================  =========  =====
``g_slice[*].u_slice.u_walker.candidates[*]``          -143.3     61
``g_slice[*].u_slice.u_walker.row_mask[*]``            -25.6      3
``g_slice[*].u_slice.u_tracker.summary[*]``            -5.8       59
=====================================================  =========  =====

The worst path runs from a flush table entry's line to the walker's candidate
register in the same slice, through 13 cells::

    147.2  147.2 ^ g_slice[6].u_slice.u_table.g_entry[4].entry_line[9]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    109.2  256.3 v _109548_/Y (INVx1_ASAP7_75t_R)
    117.4  373.7 v _127626_/Y (AO32x1_ASAP7_75t_R)
    ...
     51.9  899.4 v _167149_/Y (OR5x1_ASAP7_75t_SL)
     67.4  966.8 v _167272_/Y (OA33x2_ASAP7_75t_R)
     16.2  983.0 ^ _167273_/Y (INVx1_ASAP7_75t_R)
           -143.3   slack (VIOLATED)

Our reading of the cells is that the store match of E1 reaches the redirty
flag that C1 reads (B1), C1's clear then joins the write buffer merge of W2
(B2), and W2 loads the candidate register, all in one cycle. Registering the
C1 clear before W2 merges it would cut this chain. The slack of the slice's
other paths is not affected.

The detailed placement stage then runs setup repair (``repair_timing``), with
ideal clocks:

=======================  ===========  ===========
Figure                   Before       After
=======================  ===========  ===========
setup WNS                -143.3 ps    +38.6 ps
setup TNS                -3,991.8 ps  0
hold WNS (ideal clock)   -9.0 ps      -9.0 ps
instances                             107,764
SLVT share               2.6%         4.8%
=======================  ===========  ===========

The flow stays at 892 ps. The repair resized 17,000 cells and rebuilt a few
hundred cones of logic, which the equivalence check will have to prove.

Checks
------

The floorplan check passed on this placement (16 chains of 1,106 or 1,107
flops, each running from its ``scan_in`` on the west edge to its ``scan_out``
on the east edge, every flop on a chain). The early sign-off run on the placed
DEF passed lock, placement (taps), exceptions, constrained and sdc in both
modes.

Not checked
-----------

The design is not routed, so there is no overflow or DRC figure. Hold is read
with ideal clocks and is not repaired. The clock tree, the shift mode's timing
and the equivalence check are still to come.
