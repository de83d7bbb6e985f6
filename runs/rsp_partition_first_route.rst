Partition: first route and sign-off
===================================

The partition was taken from synthesis to a routed database, GDS and the
views for the top, with the RTL of commit a959a82 (``FLUSH_ENTRIES`` = 20).
A clean ``make all equivalence`` takes about 100 seconds on 8 threads, and
two clean runs gave the same final DEF.

.. image:: rsp_partition_layout.png

Each colour is one slice. The register files stand in back-to-back pairs at
the north edge.

Clock tree
----------

The tree has 15,085 sinks (flops and clock gates) and about 1,800 buffers of
the LVT BUFx4, BUFx8 and BUFx12f cells, built for 45 ps at the flops at the
slow corner with wires estimated on M5. The register files are kept off the
tree while it is built. Left to the tree builder, they would get a macro tree
of their own and be clocked apart from the flops that feed them. Each then
gets a BUFx12f next to its clock pins, fed from the branch above the leaf
buffer nearest to it. The stage tries the branch one, two and three levels
above the leaves and keeps the one whose arrival is nearest the mean of the
flops. The first try, on the leaf's own input net with a BUFx8, clocked the
register files 70 to 80 ps after the flops with 68 ps of slew, because the
two clock pins load about 50 fF.

=======================================  ==================  =================
Figure (slow corner, placement wires)    leaf net, BUFx8     chosen level
=======================================  ==================  =================
register file arrival after the mean     60 to 80 ps         3 to 15 ps
register file clock pin slew             69 ps               51 ps
=======================================  ==================  =================

After the tree the constraints are read again with ``clock_tree_built`` set,
so that the port delays count from the mean arrival. Setup is repaired at the
slow corner and hold at both corners with a 5 ps margin for the top's flat
timing. Of the 3,453 hold buffers (2,400 after the tree, the rest at global
route), 2,159 sit on the scan paths from one flop's QN to the next one's SI.

Routing
-------

Signals use M2 to M6, and clock trunks M4 to M6. With 25% of every layer held
back, the global route left no overflow after five extra rounds, at 30% use
overall and 42% on M3, the busiest layer. The tightest spot, beside the
register file of slice 1, reaches 102% of what detailed routing can fill on
0.1% of the die. Detailed routing ended with no violations after six rounds
in under 10 seconds, so no other layer adjustment was tried. Fillers without
decap fill the rows after routing, and the router's check found no violation
after fill either. ASAP7 has no antenna rules, and ``check_antennas`` found
nothing.

=====================  ========  ========  ========  =========  =========
Stage                  WNS ps    TNS ps    hold ps   overflow   cells
=====================  ========  ========  ========  =========  =========
placement (ideal)      +36.2     0         +4.4      not run    78,243
clock tree             +34.3     0         +7.3      not run    82,401
global route           +19.8     0         +8.0      0          83,419
detailed route         +33.6     0         +8.0      0          83,419
=====================  ========  ========  ========  =========  =========

WNS is at the slow corner and hold at the fast one, both from the flow's own
timer. The routed figures use the platform's extraction rules. Cells include
1,783 clock buffers and the taps, and exclude fillers. Utilization is 61.7%
and 5.2% of the cells are SLVT.

Sign-off
--------

The first timing run and the first whole run each found one fault, and
neither was in the layout's timing.

* ``electrical:port_buffers`` failed on 39 ports that met logic directly
  (``prm_start_*``, ``cfg_preclean_en``, some slice valids and readies, and
  every ``scan_out``). The placement stage now buffers every port, and puts a
  buffer by hand on ``scan_en``, which the port buffering passes over because
  it is held by case analysis.
* ``structure:unread_input`` listed 105 inputs. They are the reserved bits of
  the dirty event (15:13) and the writeback completion (15:6), which the
  interface specification defines as zero and ignored, and ``scan_mode``,
  which the partition does not use. They are now allowed, with that reason.

The third run had the top's testbench, which the design description now
names through ``u_part0``. It passed every check of the layout, timing and
logic groups, and took 33 minutes with 4 cores.

===============================  ===============  ===============  ===============
Figure                           timing run       whole run 1      whole run 2
===============================  ===============  ===============  ===============
setup slack                      +17.8 ps         +42.0 ps         +42.0 ps
hold slack                       +8.9 ps          +7.8 ps          +7.8 ps
port buffers                     39 missing       pass             pass
unread inputs                    not run          105 unlisted     pass
clock skew (slow)                29.2 ps          29.2 ps          29.2 ps
port register skew (slow)        11.6 of 44.6 ps
clock slew at flops (typical)    32.2 of 60 ps
mean clock latency (slow)        257 ps
DRC, LVS, routing, equivalence   not run          pass             pass
bench, power, IR drop            not run          no bench         workload fails
===============================  ===============  ===============  ===============

The figures of whole run 2 are recorded in ``runs/signoff.csv``.

Open
----

The top's workload fails on the RTL itself (cycle 555, a line of slice 18
flushed twice after one store), and in the same way on both netlists from
every start. So bench, coverage, mutants and gate simulation fail, and power
and IR drop have no activity to work from. These stand in
``signoff/pending`` until the RTL or the bench is mended. The partition's
own IR share (0.6%) is therefore not measured. The register files have only a
typical timing view, so every path through them is an estimate. The DRC deck
ran on 51 of the die's 255 windows of 10 um, as the sign-off samples them.
