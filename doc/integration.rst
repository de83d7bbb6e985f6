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

``make signoff`` builds both levels from a clean checkout, signs each off and
then runs ``make handoff``, which collects the files below into
``build/handoff``. It rebuilds nothing and stops on a missing file. The
folder also holds ``COMMIT`` (the commit and any changed tracked file) and
``MANIFEST.sha256``.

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
constraints/LEVEL.MODE.sdc              constraints of each mode (func, shift; the top adds peer_off)
timing/MODE.CORNER.{setup,hold}.rpt     the sign-off's path reports for each mode at SS, TT and FF
ir/RAIL.log, ir/RAIL.voltage.csv        the sign-off's static IR drop per rail, with the node voltages
signoff_report.json                     the sign-off's report and verdict
hanley_rsp.upf                          power intent: both domains, the clamps and the region reset
bumps.csv                               every supply bump, by net and centre
ir_over_levels.txt, flat_timing.txt,    the project's own figures over both levels: IR drop summed
clock_skew.txt                          per rail, flat timing, clock skew between levels
======================================  ===========================================================

The timing views are written from the func constraints without a driving
cell on the clock port. The model leaves out exceptions given with
``-through`` or ``-to``, so it is slightly pessimistic for the cross-clock
hold paths that the constraints declare false. Anything that rests on the
register files' timing or power is an estimate, because their models have only
a typical view.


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
over both levels at 1.25 times peak power is 1.67% on VDD and VSS and 1.80%
on VDD_PEER, against the chip's 3%, with the bumps as the only sources
(route-11, ``doc/targets.rst``). Drop in the package and bumps is not
included.


Clocks, constraints and timing
------------------------------

``clk_l2`` (892 ps) and ``clk_fab`` (2.0 ns) are asynchronous, and every
crossing inside is synchronized. The port budgets are those of the
requirements: slice ports 360 ps, sync port 450 ps, peer flits 320 ps and
AHB 1.0 ns of external delay. They count from the mean clock arrival at the
block's port registers, so the chip's clock tree only has to deliver
``clk_l2`` with the insertion delay that it balances elsewhere. The port
registers of the top stand within 24.4 ps of their mean (sign-off
``hanley_rsp-signoff-5``). The constraint files source the sign-off
installation's ``sdc.tcl`` for ``at_mean_arrival``, which a chip-level run
must provide or replace with the insertion delay of the block's own tree.

The modes are func (peers on), peer_off (clamps on and the region's clock
gate closed) and shift (both clocks at 10 ns, ``scan_en``, ``scan_mode`` and
``pwr_peer_ack`` held at 1). The setup and hold slacks of each mode and
corner are in the README.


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


Known limits
------------

* The register files have only a typical timing view and a power estimate,
  so slack through them and the IR figures are estimates.
* Hold slack at FF is +9.2 ps at the top and +9.0 ps in flat timing over
  both levels, with 8 ps of hold uncertainty in the constraints.
* The sign-off's DRC runs on a sample of windows. The figures in the README
  say which were drawn.
* The top's clock tree stage reads the partitions' insertion delay from the
  partition's routed layout (``build/rsp_partition/clock_insertion.txt``,
  247.3 ps at SS). A rebuilt partition therefore moves the top's clock root
  with it, and the top must be rebuilt from its clock tree stage on.
