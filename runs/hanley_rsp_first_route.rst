Top level, first route on the routed partition views
=====================================================

The top was taken from synthesis to a filled, routed database and GDS on the partition's routed views
(164.592 by 145.8 um, ``FLUSH_ENTRIES`` = 20). The die is 696.6 by 348.3 um (W = 348.3 um), the notch
corner is at (348.3, 174.15) and the peer region spans 242.298 to 342.252 um in x and 180.2 to
280.15 um in y. The flow scripts are in ``flow/hanley_rsp/``, driven by ``flow/hanley_rsp/top.mk``.

.. image:: hanley_rsp_layout.png

What the runs decided
---------------------

Slice outputs and hold. The first tree left the partitions' flops about 50 ps ahead of the top's at
the fast corner, and hold repair put buffers on 770 slice outputs. The tap halo had cut every row
under the partitions, so those buffers landed in the channels, up to 74 um from their pins, and
252 outputs broke the 100 ps slew limit. We now cut rows only 0.5 um above and below a macro, and
the buffers stand under their pins.

Queue register files. The kit's LEF of ``fakeregfile_128x64`` starts its M4 supply rails 48 nm from
the pin edge, and the first detailed route left 1,378 spacing markers at the four queue macros and
at the notch pins. The top now places a copy whose rails start 96 nm in, as the 64x64 file's do, and
the notch obstruction stands 0.2 um inside the notch edges. Detailed routing then closed with none.

Estimated and extracted clock. After extraction the tree was about 60 ps shorter than its estimate,
which moved the partitions' flops later than the top's and left -6.9 ps of hold at a partition input.
Hold is now repaired with a margin of 20 ps.

Clock slew. Every clock gate is ICGx1, which gave up to 74 ps at a gate pin on a long upper branch
and 74 ps at the flops behind a gate with six loads. Gates with more than two flops now get a buffer
before the tree is built, and gates on a slow branch get a buffer beside them.

Region supply. A claim rule that took any cell whose loads all lie in the region pulled 84 top-level
gates into it. Only buffers, inverters and ties that the flow made may join now, and every cell of
the region's group is renamed under ``u_peer``, so that the region check counts its cells by name.

Results
-------

=============================  ==================  ==================
figure                         first route         last run
=============================  ==================  ==================
router violations              1,378               0
setup WNS, slow (ps)           not extracted       +25.8
hold WNS, slow / fast (ps)     not extracted       +32.7 / +8.2
clock slew at flops, slow      61.6 ps             40.6 ps
clock slew at gates, slow      74.2 ps             51.0 ps
clock slew at queue RAMs       49.8 ps             50.8 ps
antenna violations             not run             0
region supply misses           84                  0
=============================  ==================  ==================

Sign-off's timing group on the routed top before port buffers (``--only timing``): slack, clocks,
corners, constraints, exceptions, parasitics and the SDC passed in all three modes, with 38 ps of
setup and 6.8 ps of hold. Electrical failed on 472 ports that met logic without a buffer. The flow
now buffers every port that is not wired straight to a partition (544 buffers).

Port buffers and exceptions
---------------------------

Sign-off's electrical check asks for a buffer at every port that switches, and the partitions' own
port buffers sit behind their pins, so 456 slice ports failed it on the top (run
``hanley_rsp-route-3``). Every switching port now gets a buffer beside its pin. In the next run
(``hanley_rsp-route-4``) eight AHB inputs still met logic directly::

    fail port_buffers: 8 ports meet logic with no buffer or pad between: ahb_hready, ahb_hsel,
         ahb_hsize[0], ahb_hsize[2], ahb_htrans[1] and 3 more

The placement stage's repair had removed them (``Removed 286 buffers`` in its log) since those nets
are short. The port buffers are now held against repair, and the region's supply step lifts that
hold only while it moves a buffer's supply pin. The same run showed 10 of 23 exceptions without a
reason: a ``for`` loop that built the list of L2 scan inputs stood above them in the constraints. The
list is now written out on one line.

One pin, the input of a slew buffer in the peer region, read 329.9 ps at the slow corner against the
320 ps limit after extraction, though global routing had met it. Repair after global routing now
keeps a margin of 10% on slew and load.

================================  ====================  ====================
figure                            hanley_rsp-route-3    hanley_rsp-route-5
================================  ====================  ====================
setup WNS, slow (ps)              +25.8                 +21.3
hold WNS, fast (ps)               +8.2                  +6.0
ports without a buffer            456                   0
pins over the slew limit, slow    1                     0
router violations                 0                     0
================================  ====================  ====================

Sign-off's timing group on ``hanley_rsp-route-5`` (``--only timing``): electrical, slack,
parasitics and corners pass in every mode.

Not done
--------

No whole sign-off run had been made on the top when this record was written. The own equivalence
check of the top's netlist is not in the flow: a first trial paired too few registers once the
region's cells had been renamed under ``u_peer``, and it was left open.
