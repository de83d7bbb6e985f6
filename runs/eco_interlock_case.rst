Chiplet id interlock in the testbench
=====================================

Release 1.1 lets ``CTRL.chiplet_id`` take a write only while
``PEER_STATUS.state`` is 0. The testbench change for it is ``eco/tb.patch``,
which ``make eco_src`` applies to the copy of ``tb/`` after the RTL patch.
The patch adds a directed case to the ``power_cycle`` run, makes the bench
take CTRL from a read after every write, and retimes the directed parts
that catch the top's mutant draws 90 and 6.

The case
--------

The case runs inside ``power_cycle`` while promotions, stores and peer REQs
go on. We write CTRL with only the id changed, twice while the region is on,
then back to back from the PEER_CTRL write that starts a drain until a write
lands wholly in state 0, and again from the write that starts the next
power-up until one lands wholly in state 2. The writes alternate between two
ids, and the regulator model takes 120 cycles for each change of the rail,
so that a whole write fits into states 1 and 4. After every CTRL write the
bench reads CTRL back, and the reference model judges the id against the
power state that the ports showed over the whole access. A change in states
1 to 4 fails the run, and so does no change in state 0. A write across a
change of state may go either way, and the bench takes whichever value the
read shows. The ports give state 0 once ``pwr_peer_ack`` has been low for
five cycles with ``pwr_peer_req`` low, or once an L2 reset has ended, and
states 1 to 4 while ``pwr_peer_req`` is high or the rail is still up after a
power-down has lowered it.

The id taken in state 0 (3, over 2) must then be used from the next
power-up: the peers address the DUT by the id read back, so the MARKs and
MARK_ACKs of that power-up only pass with the new id. After the refused
writes ``ERROR`` bit 0 must be clear, no promotion may end ``peer_lost``, and
each of the states 0 to 4 must have had at least one judged write. In
``eco-bench-2`` the writes fell 2, 3, 3, 24 and 2 times wholly in states 0 to
4, and 3 times across a change. The ``resets`` run now drains the region and
powers it down before its reset sweeps, which write ids 0 and 2 over id 1.

Runs
----

=================  ==========  =====  ================================  ========  =============
Run (output)       Bench       RTL    Result                            Sim CPU   clk_l2 cycles
=================  ==========  =====  ================================  ========  =============
``base-eco``       1.0         1.1    12 of 12 pass                     30.8 s    168,027
``rtl10-bench-2``  this patch  1.0    11 of 12, ``power_cycle`` fails   31.3 s    158,668
``eco-bench-2``    this patch  1.1    12 of 12 pass                     31.8 s    175,176
=================  ==========  =====  ================================  ========  =============

The 1.0 RTL takes the first write, in state 2::

    BENCH FAIL cycle 1074: CTRL.chiplet_id changed from 2 to 3 in power state 2

Repeated from its command file with ``+max_errors=100``, the same run takes
every write of the drain, and the peers' traffic then breaks down::

    BENCH FAIL cycle 1110: CTRL.chiplet_id changed from 3 to 0 in power state 2
    BENCH FAIL cycle 1361: CTRL.chiplet_id changed from 0 to 3 in power state 3
    BENCH FAIL cycle 2238: flit from chiplet 0 to 3, own id 3
    BENCH FAIL cycle 2248: ACK to peer index 1 for slot 3 generation 1, which has no REQ waiting

Three RTL faults were also run with the patched bench on scratch copies of
the RTL, each in ``power_cycle`` in the simulator. An id that takes no write
fails at cycle 157 ("kept 0 against a write of 2 in power state 0"), one that
also takes writes in state 1 fails at cycle 6121, and one that also takes
them in state 4 fails at cycle 2294 ("in power states 3 to 4").

The simulated length of the twelve runs grew by 4.3% (7,149 cycles), most of
it in ``resets`` (the power-down before the sweeps and the read after each
CTRL write, 2,139 cycles) and ``fence_contention`` (2,148 cycles). The CPU
time was taken on a shared machine, whose load was higher for
``eco-bench-2``, so the cycle count is the firmer figure. Scaled by it, the
34.4 s of the release run would become about 35.9 s, under the 40 s limit.

Draw 90
-------

The ``given_up_behind_acks`` part of ``remote_burst`` let the L2 go 158
cycles ahead of the peer 1 expiry, and from some start states the inbound
passes then ended 13 cycles sooner, so the ACK burst missed the expiry. The
time from letting go to the burst depended on how many dirty lines earlier
traffic had left. A release now cleans the slices first, so the inbound
passes hold only their invalidate-alls and the burst starts 39 cycles after
the L2 lets go. The expiry is taken from what the bench sees: the tick phase
from the MARK that followed the earlier time-out on peer 0 (5 cycles after
it), and the tick from the first acquire's REQ to peer 1, with the acquire
issued halfway between ticks. The L2 lets go 44 cycles ahead of the expiry
and the second acquire goes 7 cycles ahead. A scratch sweep kept the case
reached from 40 to 48 and from 3 to 11 cycles. The reach check fails the run
again.

Draw 6
------

The first mutant run on this bench (``mutants-1``) caught draw 90 in
``remote_burst`` ("REQ to peer index 1 before its MARK_ACK arrived") but left
draw 6 alive, which ``fence_contention`` had caught in the release runs only
through the unknown contents of an idle fence wait entry. The mutant answers
the neighbour of the ready wait entry whenever that entry lies one particular
distance after the last one answered. The new part ``wait_table_turns`` has
eight fences wait in the eight entries for a release of their own requester
each. The releases end 60 cycles apart in an order that makes the next ready
entry lie 1 to 7 entries after the last one answered, and a ninth fence
reuses the entry answered last. Each release expects one peer only, because
no more than four REQs may be out to a peer. With the mutation applied by
hand for each of the eight distances, ``fence_contention`` fails every time.

Mutants
-------

``mutants-2`` is the coverage and mutant run on the final patch and the 1.1
RTL. The release column is ``hanley_rsp-release-2``, with the 1.0 bench and
RTL.

==========================  ========================  ===============  ===============
Figure                      ``hanley_rsp-release-2``  ``mutants-1``    ``mutants-2``
==========================  ========================  ===============  ===============
mutants, all                29 of 30                  28 of 30         29 of 30
mutants, control            18 of 20                  19 of 20         19 of 20
survivors                   21, 90, 106               6, 21, 106       21, 106
coverage, lines / branches  97.7% / 97.8%             98.0% / 98.1%    98.0% / 98.1%
==========================  ========================  ===============  ===============

Draw 90 now fails ``remote_burst`` at cycle 7517 from the all-ones start of
the mutant runs, and draw 6 fails ``fence_contention`` at cycle 9935
("promotion tag 386 got its ACK from peer index 2 after a later fence was
answered"). Draws 21 and 106 stay, for the reasons given in the record
*Testbench against the top's surviving mutants*. The new branch of the
register block is covered on both arms.

Random starts and what was not run
----------------------------------

The ``eco-bench-2`` build passed all twelve runs from three random start
states (``+verilator+rand+reset+2``, seeds 1 to 3) and from all ones, 48 of
48. The simulator passed them with the top's registers started from two
random seeds and from all ones, 36 of 36. Gate-level runs were not made,
because no ECO netlist was built here, and neither was a whole sign-off.

The release run of 1.1 (``release11``, ``runs/eco_1_1.rst``) later ran the
patched bench at both levels on the synthesized and final ECO netlists from
three random start states and from all ones: 24 of 24 at each level, with
34.4 s (top) and 32.0 s (partition) for the twelve RTL runs.
