Hanley-RSP integration notes
============================

Hanley-RSP is delivered as one hardened block, ``hanley_rsp``, which sits
beside the L2 of one chiplet. It contains four placed copies of the hardened
partition ``rsp_partition`` and the switched peer region on VDD_PEER. These
notes are for the team that places it in the chiplet, ties it to the L2, the
SM fabric, the die-to-die adapter and the package regulator, and runs the
chip's own timing, power and test. The behaviour at the ports is in
``doc/interface.rst`` and the design in ``doc/specification.rst``.


Hand-off
--------

The hand-off is release 1.3 of the 1.12 GHz grade: the partition of release
1.1 (the 1.0 layout with spare cells added by an ECO) and a top built from the
patched RTL with the peer protocol changes and spare cells (specification,
Engineering changes). ``make signoff`` rebuilds release 1.0 from a clean
checkout, checks it against the 1.0 checksums, applies the partition's ECO,
builds the top on it, signs each level off and then runs ``make
eco_handoff``, which collects the files below from ``build/eco`` and
``build/hanley_rsp_1120`` into ``build/handoff``. It rebuilds nothing and
stops on a missing file. The folder also holds ``COMMIT`` (the commit and any
changed tracked file), ``MANIFEST.sha256`` and an ``eco/`` folder with the
1.0 checksum check, the partition's list of added cells, its ECO targets and
the compare of its views with those of 1.0.

======================================  ===========================================================
File (per level, under LEVEL/)          Contents
======================================  ===========================================================
LEVEL.gds                               final layout; the top's holds the partitions' layout, and
                                        the register files stay empty boxes
LEVEL.v                                 final netlist with scan chains and clock tree, without taps
                                        and fillers
LEVEL.def, LEVEL.spef                   final placement and routing, and its parasitics
LEVEL.lef                               abstract: outline, pins, blocked layers
LEVEL_slow.lib, LEVEL_fast.lib          timing views at SS and FF, func mode, one corner a session
constraints/LEVEL.MODE.CORNER.sdc       plain SDC of each mode (func, shift; the top adds peer_off)
                                        at the slow, typical and fast corner, see below
LEVEL.scan_chains.txt                   scan chains traced on the final database, see Test
timing/MODE.CORNER.{setup,hold}.rpt     the sign-off's path reports for each mode at SS, TT and FF
ir/RAIL.log, ir/RAIL.voltage.csv        the sign-off's static IR drop per rail, with the node voltages
signoff_report.json                     the sign-off's report and verdict
hanley_rsp.upf                          power intent: both domains, the clamps and the region reset
bumps.csv                               every supply bump, by net and centre
ir_over_levels.txt, flat_timing.txt,    the project's own figures over both levels: IR drop summed
clock_skew.txt                          per rail, flat timing, clock skew between levels
constraints_check.txt, scan_check.txt   the checks of the plain constraints and the chain
                                        descriptions (top folder)
======================================  ===========================================================

The timing views are written from the func constraints without a driving
cell on the clock port. The model leaves out exceptions given with
``-through`` or ``-to``, so it is slightly pessimistic for the cross-clock
hold paths that the constraints declare false. Anything that rests on the
register files' timing or power is an estimate, because their models have only
a typical view.


The 1.25 GHz grade has a hand-off of its own, ``make grade_handoff``, with the same
files from ``build/rsp_partition_1250`` and ``build/hanley_rsp_1250`` and the grade's constraints,
collected into ``build/grade/handoff``; the levels keep their names there, and the constraint
files name the grade's sources in their first lines. Release 1.3 keeps the grade's partition
(g7) and builds its top again from the patched RTL (t25). The grade's constraint and chain
checks, with their fault cases, run in CI.

Placement and supplies
----------------------

The block is 696.6 by 348.3 um, a 2:1 rectangle less its northeast quarter,
which the die-to-die PHY fills. The notch is blocked on every layer. Slice
ports leave on the south edge over the partitions in slice order, the clock
and L2 reset in the channel between partitions 1 and 2, sync, AHB, power and
test pins on the west edge, and the peer flits on the notch's two inner
edges, so the adapter should sit across that corner. Signals use M1 to M7.
M8 and M9 carry power only.

Supplies come in through bumps on a 50 um grid, VDD and VSS alternating:
29 VDD, 32 VSS and 2 VDD_PEER, the last two only over the peer region.
VSS is one net across the region's edge. The package must route VDD_PEER
from a regulator output that can be switched off. The static IR drop summed
over both levels at 1.25 times peak power is 1.74% on VDD, 1.69% on VSS and 1.83% on VDD_PEER, against the chip's 3%,
with the bumps as the only sources (release 1.3, power over the workload's
peak window; ``doc/targets.rst``). At 1.25 GHz it is 1.93% on VDD, 1.88% on
VSS and 2.03% on VDD_PEER. Drop in the package and bumps is not included.

Both levels carry spare cells for later metal-only fixes, in clusters so
that every standard cell lies within 40 um of one (specification, Spare
cells): 800 in the partition and 389 at the top, 40 of them inside the peer
region on VDD_PEER. A cluster holds inverters, NAND2, NOR2, AOI21, OAI21,
AO22 and OA22 gates, a plain flop and tie cells. Every input is tied low
through the cluster's TIELO, outputs are open, and the spare flops' clocks are
tied low, so they take no clock from the tree and stand on no scan chain.
Their names are ``spare_<cluster>_<n>`` (``u_peer.spare_<cluster>_<n>`` in the
region), and the gates are marked do-not-touch.


Clocks, constraints and timing
------------------------------

``clk_l2`` (892 ps) and ``clk_fab`` (2.0 ns) are asynchronous, and every
crossing inside is synchronized. The port budgets are those of the
requirements: slice ports 360 ps, sync port 450 ps, peer flits 320 ps and
AHB 1.0 ns of external delay. They count from the mean clock arrival at the
block's port registers, so the chip's clock tree only has to deliver
``clk_l2`` with the insertion delay that it balances elsewhere. The port
registers of the top stand within 43.7 ps of their mean (sign-off
``so-top1120-r13c``), and within 32.4 ps at 1.25 GHz (``so-top1250-r13``). The constraint files in ``constraints/`` find
that register through a procedure of the sign-off installation, so the chip
team reads the plain copies of the hand-off instead (next section).

The modes are func (peers on), peer_off (clamps on and the region's clock
gate closed) and shift (both clocks at 10 ns, ``scan_en``, ``scan_mode`` and
``pwr_peer_ack`` held at 1). The setup and hold slacks of each mode and
corner are in the README.


Constraints for chip-level timing
---------------------------------

The hand-off carries one plain SDC file for every mode and corner of both
levels, 15 in all. Each is written by the timer after it has read the mode's
source constraints on the final database and parasitics of the level, with
one corner loaded, which is how the sign-off reads them. The files hold only
standard SDC commands (``set_units`` first) and need nothing outside
themselves. Load each corner's file in that corner's timing run, for example
``hanley_rsp.func.fast.sdc`` in the FF run of func mode.

Every port delay keeps a standard ``-reference_pin [get_pins {...}]`` on the
register clock pin nearest the mean clock arrival at that corner, so the
budget counts from that pin's clock arrival. The first line of each file
gives the latency of each reference pin at all three corners, early and late,
with the 5% derates of the constraints. For func mode these are:

=============  =======  ====================================================  ============================================
Level          Corner   clk_l2 reference pin                                  Latency, early / late (ps): SS, TT, FF
=============  =======  ====================================================  ============================================
rsp_partition  slow     ``g_slice[6].u_slice.u_tracker.wb_clear[1][25]...``   225.8/268.7, 167.0/197.3, 134.4/158.1
rsp_partition  typical  ``g_slice[1].u_slice.u_tracker.wb_clear[0][39]...``   226.0/269.9, 166.7/197.4, 133.9/157.9
rsp_partition  fast     ``g_slice[7].u_slice.u_tracker.wb_set[1][50]...``     225.5/269.4, 166.5/197.7, 134.0/158.3
hanley_rsp     slow     ``u_fence.wait_parked[7][9]...``                      441.0/511.3, 333.1/384.0, 271.4/311.6
hanley_rsp     typical  ``u_fence.check_tag[7]...``                           442.0/511.0, 333.5/384.0, 271.4/311.2
hanley_rsp     fast     ``u_fence.park_requester[4][1]...``                   439.8/509.2, 332.7/383.7, 271.4/311.8
=============  =======  ====================================================  ============================================

At the top, ``clk_fab`` has a reference pin of its own in the AHB bridge,
at about 146/172, 109/128 and 89/104 ps. The figures are those of the
release 1.0 layouts, and the files always state their own.

We keep the reference pin rather than resolving each delay to a plain number
because the timer gives a path credit for the clock path that the reference
register shares with the port's own register. A plain number counted from the
clock port would lose that credit, and it would also have to pick one of the
early and late latencies for both checks. We write one file per corner
because the register nearest the mean differs between corners, and that
credit changes with the register. A single pin chosen over all three corners
moved the worst port slack by up to 16.7 ps in the partition (``scan_out``
ports at the typical corner) and 8.4 ps at the top against the per-corner
reading of the source constraints.

``make handoff_constraints_check`` reads every file back in a session that
never loads the sign-off installation (a ``source`` command fails there), one
command at a time, and compares the worst setup and hold slack at every data
port with those under the source constraints, at all three corners. It fails
on any difference over 0.01 ps, on a port missing from either side, on a line
the timer can't run, on a warning while the constraints are read, and on a
session that ends without its figures. On the layouts of this commit every
port matched:

=============  ========  =====  ================  ===================================
Level          Mode      Ports  Timed ports       Largest difference, setup and hold
=============  ========  =====  ================  ===================================
rsp_partition  func      552    446               0.000 ps at SS, TT and FF
rsp_partition  shift     552    446               0.000 ps at SS, TT and FF
hanley_rsp     func      2514   2014              0.000 ps at SS, TT and FF
hanley_rsp     peer_off  2514   1753              0.000 ps at SS, TT and FF
hanley_rsp     shift     2514   2012              0.000 ps at SS, TT and FF
=============  ========  =====  ================  ===================================

Ports without a timed path (unused data bits, ``scan_en`` and ``scan_mode``
held by case analysis, and the peer ports while the region is off) must be
untimed on both sides. The sign-off extracts its own parasitics and may choose another
register near the mean, so its reported port slack can differ from a
chip-level run on these files by the shared-path credit of the two registers.
That difference was not measured.


Power control
-------------

``pwr_peer_req`` and ``pwr_peer_ack`` form a four-phase handshake with the
package regulator. The regulator keeps ``pwr_peer_ack`` high only while
VDD_PEER is within its limits, and lowers it when it removes the rail, so the
block never opens its clamps on a rail that is still coming up or already
going down. After a power-down the block waits for ``pwr_peer_ack`` to fall
before it asks again. ``pwr_peer_ack`` may change at any time, since it is
synchronized inside.

Software powers the region down with ``PEER_CTRL.power`` before the links
sleep. The block then stops sending REQs, drains with ``peer_link_en`` high
and credits running, and lowers ``peer_link_en`` only at the end of the
drain. The adapter must keep delivering flits and credits while
``peer_link_en`` is high, and must hold its credit counts at zero while it is
low. Software on the other chiplets should clear this chiplet from their
``CTRL.peer_mask`` first. A chiplet that ships standalone leaves the region
off: ``pwr_peer_req`` then stays low and the block works chiplet-local.


Resets
------

``rst_l2_n`` must be held at least 16 ``clk_l2`` cycles (14.3 ns) and
``rst_fab_n`` at least 8 ``clk_fab`` cycles (16 ns). Both may be asserted
without a clock and are released inside through synchronizers. The L2 and
the SM fabric are expected to be reset together with ``rst_l2_n``. An L2
reset switches the region off without a drain, so peers that wait on this
chiplet end their waits by time-out. What a reset of one domain alone does
is in the specification.


Test
----

There are 19 scan chains, shifted at 100 MHz. The tester drives ``clk_l2``
and ``clk_fab`` from one waveform, rising edges within 250 ps of each other at
the pins, because chain 17 crosses from the fabric flops to L2 flops and its
hand-over is timed with the two clocks in phase. Chains 0 to 15
run through the four partitions with a lockup latch between partitions,
chains 16 and 17 hold the always-on top flops, and chain 18 holds the peer
region's flops. Each scan flop feeds the next from its inverted output, so
a chain of odd length inverts the pattern. The test procedure is:

1. Raise ``scan_mode``. The block then holds ``pwr_peer_req`` high and the
   region's clock gate open from the pin.
2. Wait for ``pwr_peer_ack``, which must stay high until ``scan_mode`` falls.
   The clamps open only then.
3. Shift and capture with ``scan_en``.
4. End with ``rst_l2_n`` and ``rst_fab_n``, each at its minimum length. Every
   functional output carries no meaning from the first cycle of
   ``scan_en`` until both resets are over.

Each level's ``LEVEL.scan_chains.txt`` is traced on its final database from
every scan output back to its scan input. It lists the chains in order, each
with one line for the chain and one line for each segment, lockup latch and
gate on it, from the scan input on. A segment is a run of flops on one clock
port, or at the top one partition chain, whose length and inversion count are
taken from the partition's own description. This is chain 17 of the top:

.. code-block:: text

   chain 17 in scan_in[17] out scan_out[17] flops 1564 inversions 1564 parity even segments 2 lockup_latches 1 buffers 378 inverters 0
   segment 17 1 clock clk_fab partition - flops 84 inversions 84
   lockup 17 2 scan_lockup_chain17 DLLx1_ASAP7_75t_R clock clk_fab x 2.943 y 307.125
   segment 17 3 clock clk_l2 partition - flops 1480 inversions 1480

It starts with the 84 flops of the register bridge on ``clk_fab``, hands
over through a latch that is transparent while ``clk_fab`` is low, and ends
with 1,480 flops on ``clk_l2``. The fields are:

=================  ================================================================
Field              Meaning
=================  ================================================================
in, out            scan input and output port
flops              scan flops between them
inversions         inverting hand-overs: one for each flop, since each feeds the
                   next from QN, and one for each inverter on the path
parity             even or odd inversions, so odd means that the chain shifts out
                   the complement of what was shifted in
clock              the clock port behind the clock pins of the segment or latch
partition          the partition instance of a segment at the top (``-`` for the
                   top's own flops), with its chain number as ``partition_chain``
x, y               centre of the latch or gate, in um from the block's origin
=================  ================================================================

Chains 0 to 15 of the top cross the partitions in order, with a latch on
``clk_l2`` in each channel (at x of about 176, 351 and 525 um). Chain 18
holds the peer region's flops and leaves it through the AND gate
``u_clamp_scan``, which passes only while the region's clamps are open. Repair
put inverter pairs on some of the partition's chains, so a chain can show more
inversions than flops and still have the parity of its length.

The last line of each description counts the flops that stand on no chain:
the spare flops, by their name pattern, and any other flop, which must be
none (``off_chains spare_flops 12 names spare_<cluster>_<n>
spares_on_chains 0 other_flops 0`` at the top, 62 spare flops in the
partition).

``make handoff_scan_check`` compares the descriptions with the chains that
the scan shift simulation runs. The simulation takes each length from the
stitching report (``reports/scan_chains.txt``), four times the partition's
length for chains 0 to 15 of the top, and expects a chain to invert exactly
when its length is odd. The check fails where a chain is missing or extra, its
length or parity differs from those, its lines don't add up, a partition
segment at the top differs from the partition's description, the count of
lockup latches differs from the stitching report, a spare flop stands on a
chain or another flop on none. All 35 chains pass.


Known limits
------------

* The register files have only a typical timing view and a power estimate,
  so slack through them and the IR figures are estimates.
* Flat setup slack over both levels is thin at 1.12 GHz, +0.2 ps at SS on a
  slice input into a partition's flush table, and hold slack at FF is
  +8.3 ps at the top and +9.0 ps in flat timing, with 8 ps of hold
  uncertainty in the constraints (release 1.3).
* The sign-off's DRC runs on a sample of windows. The figures in the README
  say which were drawn.
* The top's clock tree stage reads the partitions' insertion delay from the
  partition's routed layout (``build/eco/rsp_partition/clock_insertion.txt``,
  247.3 ps at SS, and 258.7 ps for the 1.25 GHz grade). A rebuilt partition
  therefore moves the top's clock root with it, and the top must be rebuilt
  from its clock tree stage on. Release 1.3 keeps both partitions' layouts.
