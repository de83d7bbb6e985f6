Partition: first synthesis at full size
=======================================

The first synthesis of ``rsp_partition`` at full size (RTL of commit 309eeba,
``FLUSH_ENTRIES`` = 40) gave 100,147 cells and 8 register files, against the
72,000 cells that the specification plans. The synthesis estimate meets the
892 ps clock with 5 ps to spare.

==================  ===========  ====================================
Figure              Planned      First synthesis
==================  ===========  ====================================
cells               72,000       100,147
flops               about 15,200 17,701 (2,213 a slice)
clock gates                      2,347
SLVT share          at most 35%  2.6%
cell area                        13,772 um² (without the macros)
==================  ===========  ====================================

The flops take most of the difference: 2,213 a slice, against about 1,900 in
the estimate.

Size against FLUSH_ENTRIES
--------------------------

To see how far the sizing parameter can close the gap, we synthesized the same
RTL twice more with a scratch copy of the package, changing only
``FLUSH_ENTRIES``. Each entry costs about 1,100 cells in a partition.

==============  ===============  =====================
FLUSH_ENTRIES   partition cells  four partitions
==============  ===============  =====================
20              78,252           313,008
30              89,333           357,332
40              100,147          400,588
==============  ===============  =====================

A trial synthesis of the top with the partitions left as black boxes gave
12,846 cells of its own. Even at 20 entries the chiplet comes to about
326,000 cells, so no value in the accepted range reaches 310,000 and the
cell estimate in the specification has to be corrected rather than met by the
parameter. The choice of ``FLUSH_ENTRIES`` is left open here.

Not checked
-----------

The cell counts are synthesis counts, before scan, the clock tree and repair.
The equivalence of the netlist with the RTL was not run.
