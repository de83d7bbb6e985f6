Hanley-RSP specification
========================

Hanley-RSP is the remote-scope promotion controller that sits beside the L2
of one chiplet in a four-chiplet GPU. Local-scope synchronization only has to
be ordered within this L2. A remote-scope acquire or release, however, must
see every dirty line written back and every stale copy dropped in all four
chiplets. Hanley-RSP keeps one dirty bit for each of the chiplet's L2 lines,
so that it can flush exactly the dirty lines of its own L2. For a promotion
it runs such a pass over its own L2, asks each of the three peer chiplets to
flush and invalidate theirs, and answers the SM when all of this is done. A
local-scope fence only has to wait for promotions of its own requester that
are still running, and is answered within four cycles.

Here is a remote release on chiplet 1, as an example. The SM sends a
release with remote scope on the sync port. The fence-ordering unit gives it
a promotion slot, and the completion collector sends a flush pass start to
the four partitions. Each of the 32 slices copies its summary of dirty rows,
walks the marked rows of its tracker, and sends a ``flush`` for each dirty
line. Once the L2 has answered every one of them, all partitions report the
start as done. The collector then sends a REQ flit to chiplets 0, 2 and 3.
Each runs a flush-and-invalidate pass over its own L2 and answers with an
ACK. After the third ACK the SM gets its response with status ``done``.

The block is built in ASAP7 and signed off at SS (0.63 V, 100 C) for setup
and at FF for hold, with ``clk_l2`` at 1.12 GHz. The ports, the word layouts
and the registers are given in the interface document. The tools that run
each step are listed in ``tools/README.rst``.


Levels and units
----------------

The design has two levels. The partition ``rsp_partition`` is hardened once
and placed four times (``u_part0`` to ``u_part3``). Partition p serves L2
slices 8p to 8p+7. The top ``hanley_rsp`` holds the four partitions and
everything that the chiplet shares.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Domain
     - Place
   * - slice (eight per partition)
     - ``rsp_slice``
     - clk_l2
     - partition column
   * - partition pass control
     - ``rsp_part_ctrl``
     - clk_l2
     - partition, north centre
   * - sync interface
     - ``rsp_sync_if``
     - clk_l2, always on
     - west edge
   * - fence-ordering unit and promotion slots
     - ``rsp_fence``
     - clk_l2, always on
     - west, beside the sync port
   * - completion collector
     - ``rsp_collector``
     - clk_l2, always on
     - quadrant, south middle
   * - register file and AHB bridge
     - ``rsp_regs``, ``rsp_ahb_bridge``
     - clk_fab and clk_l2
     - west edge
   * - peer power controller
     - ``rsp_peer_pwr``
     - clk_l2, always on
     - beside the peer region
   * - clamps
     - ``rsp_iso_clamp``
     - always on
     - around the peer region
   * - broadcast engine
     - ``rsp_bcast``
     - clk_l2, VDD_PEER
     - peer region
   * - peer queues (TX and RX)
     - ``rsp_peer_queue``, each on two ``fakeregfile_128x64`` behind
       ``rsp_queue_ram``
     - clk_l2, VDD_PEER
     - peer region
   * - flit staging and credits
     - ``rsp_flit_stage``
     - clk_l2, VDD_PEER
     - peer region, notch side
   * - partition link pipeline
     - ``rsp_band_pipe``
     - clk_l2, always on
     - band

The peer region is the instance ``u_peer`` of ``rsp_peer_region``, which
holds the last three units in the table. SRAMs, clock gates, synchronizers
and clamps are used only through their wrappers.

The sizing parameter is ``FLUSH_ENTRIES`` in ``rsp_pkg``, the number of
in-flight flushes per slice. The accepted range is 20 to 48. It is set to 20,
the value that brings the placed chiplet nearest 310,000 cells (see Sizes and
margins).


Slice
-----

Each slice has three units.

**Tracker** (``rsp_tracker``). A 64x64 two-clock 1R1W SRAM
(``fakeregfile_64x64`` behind ``rsp_tracker_ram``) holds one bit for each
128-byte line of the slice. Line L is row L[11:6], column L[5:0]. Both clock
pins are driven from ``clk_l2``. Every write is masked, so one write sets or
clears any set of bits of one row. The summary row is 64 flops. Summary bit r
is set whenever a bit of row r is set, and is cleared only when the walker
reads row r and finds it all zero. A store event sets a line's bit. A clean
event clears it, and so does a flush completion.

**Flush table** (``rsp_flush_table``). FLUSH_ENTRIES entries, each with
valid, line, pass epoch, a redirty flag and a stale flag. The op is not kept,
since nothing after the request needs it. A flush request carries its entry
index and the completion returns it, so a completion needs no search. Every
new store is compared with every valid entry, and a match sets that entry's
redirty flag, because the writeback in flight may not contain the new data.

**Walker** (``rsp_walker``). A pass starts when a start is waiting and no
other pass is walking. It copies the summary row into its pass mask in one
cycle, reads each marked row once, sends a flush for every dirty line that is
not already in flight, and clears the row's mask bit. It sends at most one
flush a cycle.


Slice pipeline
~~~~~~~~~~~~~~

The table lists every stage. The stalls and bypasses after it are the only
ones.

.. list-table::
   :header-rows: 1

   * - Stage
     - Stores (dirty events)
     - Completions
     - Walker
   * - 0
     - E0: port register
     - C0: port register, read the entry by index
     - W0: pick the lowest marked row, start the SRAM read
   * - 1
     - E1: compare with all entries, set redirty, set the summary bit,
       queue a set write
     - C1: free the entry, queue a clear write unless redirty is set
     - W1: register the SRAM data, apply the writes made since the read
       began (B2)
   * - 2
     -
     -
     - W2: apply the writes still in the write buffer (B2), load the
       candidate register
   * - 3
     -
     -
     - W3: move the lowest candidate into the pick register, compare its row
       with every entry (B3)
   * - 4
     -
     -
     - W4: compare the picked column with the entries whose row matched
       (B3), then drop the line or give it a free entry and load the flush
       output register

Bypasses:

B1
   A store and a completion to one line leave the line dirty, however close
   together they come. A store in E1 while the completion is in C0 is compared
   with the line that C0 reads, and counts as redirty. A store in E1 while the
   completion is in C1 needs no compare, because the write buffer takes the
   completion's clear ahead of the store's set, so the set wins.
B2
   W1 and W2 apply, in order, every write to their row that is still in the
   write buffer or has reached the SRAM since the read began. While the
   candidate register is busy, W2 holds the row and keeps applying new
   writes. The walker never sees an old row.
B3
   A picked line that has a valid entry that is not stale is dropped without
   using an entry. W3 compares the row half of the line with every entry and
   registers the result, and W4 compares the column with the entries whose
   row matched. Only W4 fills entries, so a matched entry keeps its line
   while the pick waits. If it completes in that time the line is still
   dropped, which is safe because a non-stale entry's writeback holds every
   store of the pass.
B4
   When W2 finds the merged row all zero, it clears the summary bit, unless a
   set of the same row is in E1 in that cycle.
B5
   In the cycle in which a pass copies the summary row, the copy also takes
   the row of a store in E1, and the stale marking also takes that store's
   matches.

B3 checks one line a cycle rather than a whole row, which keeps it small. It
has one side effect. A line whose entry completes after the row was read but
before W3 picks it is no longer in flight, so it is flushed once more. That
flush is redundant and never misses a store. The testbench's ``store_storm``
run saw 6 such flushes in 47,059.

The store match is resolved in E1, the cycle after the store is registered.
This compare of 12 line bits against every entry, with its fan-out to all
entries, sets the partition's critical paths.

**Write buffer.** Writes to the tracker SRAM go through a buffer of six rows,
each with a set mask and a clear mask. A write to a row already held merges
into it, and for each bit the later operation wins. The oldest row is written
to the SRAM in every cycle. ``slc_dirty_ready`` and ``slc_wbc_ready`` are low
while three or more rows are held. Up to four writes (E0, E1, C0 and C1) are
already past the ports and cannot stall, so the buffer never needs more than
six rows.

**Clearing after reset.** The SRAM powers up with unknown contents. After
reset the tracker writes zeros to all 64 rows, one per cycle, before its
ports become ready. The slice's ready outputs rise about 67 cycles after the
partition's reset input rises (see Resets).

**Stalls.** W4 waits for a free entry and for the flush output register, and
W3 waits for W4. W0 reads a new row at most every other cycle, and only when
W2 is empty or can pass its row to the candidate register. A new pass waits
while another pass is walking. Nothing else stalls.

**Pass start.** A store whose E1 is in or before the cycle in which the pass
copies the summary row belongs to that pass. A start that reaches the slice
in that same cycle belongs to the next pass.

**Stale entries.** When a pass starts, every valid entry with redirty set is
marked stale, since its flush does not cover a store that came before the
pass. B3 does not hide a stale entry's line, so the walker flushes that line
again in the pass. Stores after the pass start set redirty but not stale. A
line that is stored to without pause is therefore flushed once more by each
pass, not forever.

**Passes and epochs.** Each entry carries a one-bit pass epoch. A pass is
done when its mask is empty, the walker holds nothing of it, no valid entry
of its epoch remains and the pass before it is done. At most two passes
overlap, one walking and one waiting for its flushes. Background flushes
(pre-cleaning, below) are sent only while no pass is outstanding and no start
is waiting, and take the epoch of the next pass. They therefore never hold up
a pass that is already running.

**Pass kinds.** A pass is a flush pass or a flush-and-invalidate pass. A
flush-and-invalidate pass sends ``flush and invalidate`` for each line and
ends with one ``invalidate all`` request, whose completion it waits for. A
pass that covers starts of both kinds is a flush-and-invalidate pass.

The closing ``invalidate all`` relies on the L2 contract in the interface
document. The L2 writes back every line that is still dirty before it drops
the lines, so a store made while the pass runs, and not covered by it, is
written back rather than lost. A clean event, in turn, is only sent once the
L2's own writeback has reached memory and no store has hit the line since it
began. Without that rule a clean event could clear the bit of a newer store,
or mark a line clean before its data was in memory, and the tracker has no
entry that could catch either case.


Pre-cleaning and the summary check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tracker follows the divergence mask described in the reference on the
register sets of the auto-memoization processor. There, each core keeps a
second register set for speculative threads, and a mask (RegMask) has one bit
for each register whose copy differs from the main thread's value. Section
4.3.1 (main thread) clears a bit whenever an ordinary write of the main
thread makes the copies equal again, and checks every bit of the mask at each
synchronization point (the detection of an instruction region whose inputs
are to be searched), where each bit still set costs a copy before execution
can go on. Section 4.3.2 (speculative and normal-execution threads) also
clears bits during idle cycles of the register write port, such as a cache
miss or a multi-cycle operation, so that fewer copies are left for the
synchronization point.

We use the same model for dirty lines. A dirty bit is a mask bit, set by a
store. Clean events and completions are the ordinary writes that clear bits
on the way. The summary copy at a pass start is the full check at the
synchronization point, done in one cycle on 64 summary flops instead of
4,096 bits. Every line still dirty then costs a flush and a 320-cycle round
trip before the promotion can be answered. Pre-cleaning is the use of idle
cycles: when ``PRECLEAN.enable`` is set, no pass is outstanding and no start
is waiting, the walker walks the rows in order in the background and flushes
dirty lines with at most ``PRECLEAN.limit`` entries. The limit keeps entries
free for the next pass, and the epoch rule above keeps background flushes
from delaying one. Pre-cleaning is off after reset.


Partition
---------

``rsp_partition`` holds eight slices and ``rsp_part_ctrl``. The collector
numbers every start it sends to the partitions (6 bits, wrapping), starting
at 1 after reset. Each slice keeps the newest start number it has received
and whether any start since its last pass began asked for invalidation. A
pass takes both when it begins, and when it is done the slice reports that
number. ``rsp_part_ctrl`` registers the starts once before they reach the
slices, and reports on ``prm_done_num`` the oldest of its eight slices'
numbers, judged by the distance behind the newest start received. It finds
that number over four register stages, so ``prm_done_num`` trails the slices
by four cycles.

These numbers only move forward, because a pass covers every start received
before it began, so the pipelining only delays a completion. At most 28
starts are in the partitions at once (16 promotion slots and 12 inbound
slots, each with one start at a time), so a 6-bit compare modulo 64 can tell
finished from unfinished starts. The collector counts a start as reached
when (oldest done number - start number) mod 64 is less than 32, where the
oldest done number is the oldest of the four partitions'. It latches a
slot's partition share as done in the first cycle in which the compare
holds, so later starts cannot wrap past it.

Slice ports are packed by slice and lie on the south edge in slice order,
west to east. Each slice has a column one eighth of the partition's width,
with its ports at the foot and its SRAM at the head. The eight SRAMs sit
against the north edge in four back-to-back pairs. The SRAM of slice 2k is
placed R0 with its pins facing west, and that of slice 2k+1 is mirrored (MY)
with its pins facing east, so each faces its own column. The control pins
(``prm_``, ``cfg_``, clock, reset and scan enables) sit at the north edge
centre, between the second and third pairs. The 16 scan chains run west to
east in horizontal bands, entering on the west edge and leaving on the east
edge. The partition routes on M1 to M6 and brings VDD and VSS out as pins on
M6 over its whole area.


Top
---

Sync interface and fence unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A sync request is a fence, acquire, release or acquire-release, with a scope,
a requester id and a tag. A local-scope request of any kind is a local fence.
A remote-scope request of any kind takes one of 16 promotion slots and is
started in the collector. Remote requests that find every slot taken wait in
order in a parking queue of 16, and parked requests take free slots before
new ones.

``sync_req_ready`` is registered and does not depend on the kind of request,
since any request may still need a place in the parking queue or in the
fence wait table. It falls when either of them could fill up with the
requests already taken, as the interface document states exactly. A full
wait table therefore lowers ready, but a full slot table never does, so it
cannot hold up local fences.

A local fence is compared in one cycle with the requester id of every busy
slot and every parked request. Counting the first cycle of ``sync_req_valid``
as cycle 0, the sync port registers the request at the end of cycle 0, the
fence unit compares it in cycle 1 and grants it in cycle 2, and
``sync_rsp_valid`` rises in cycle 3, one cycle inside the limit. A fence that
matches, that loses its turn on the response port, or that meets a stalled
port moves to the fence wait table of 8 entries, each with the mask of slots
it waits for, and the requests behind it go on.

A fence waits only for the promotions of its own requester that were
accepted before it, and only until their slots are done. Their answers and
the fence's may leave in either order. A slot is freed one cycle after its
done handshake with the collector, and ``slot_done_ready`` is low in reset.

One answer a cycle goes to the response port. Fence answers go ahead of
promotion answers, and fresh fences ahead of those in the wait table, but a
promotion answer or a ready wait-table entry that has waited 16 cycles goes
first once, so a steady stream of fresh fences cannot hold the others off.
The interface document gives the full order.


Completion collector
~~~~~~~~~~~~~~~~~~~~

Each slot runs its phases in order, so that no chiplet can refill a line
from memory before the data it depends on has been written back.

.. list-table::
   :header-rows: 1

   * - Remote-scope request
     - Phase 1
     - Phase 2
     - Phase 3
   * - release
     - local flush pass
     - peers flush and invalidate
     -
   * - acquire
     - peers flush and invalidate
     - local flush-and-invalidate pass
     -
   * - acquire-release, or fence
     - local flush pass
     - peers flush and invalidate
     - local flush-and-invalidate pass

A local phase sends one start to the partitions and is done when all four
``prm_done_num`` values have reached its start number. A peer phase is done
when every expected peer has answered. The collector also keeps four inbound
slots for each peer. Each inbound REQ is started in the partitions as a
flush-and-invalidate pass and answered with an ACK when the four partitions
are done. Starts are granted one a cycle through a register, inbound slots
first.

A peer phase that starts while the region is not fully on (``PEER_STATUS``
state other than 2) expects no peers and marks the promotion ``local_only``,
even when ``CTRL.peer_mask`` is 0. When a drain begins, the REQs that a
promotion has not yet sent are dropped, which also makes it ``local_only``.
A promotion that gave up a peer ends ``peer_lost``, and that status wins over
``local_only``, which wins over ``done``. An acquire whose peer phase ends
``peer_lost`` still runs its local flush-and-invalidate pass.

An inbound slot that is busy in any cycle in which the region is neither on
nor draining frees itself without an ACK once its pass finishes, and is not
counted in ``CNT_INBOUND``. This holds also when the region has been powered
up again by then, since the REQ came on a link that has since gone down, and
its peer index may name another chiplet under a new ``CTRL.chiplet_id``. The
slot stays busy until its pass finishes, so that the count of open starts and
the order of ACKs ahead of a MARK_ACK still hold. Its peer ends its wait with
its own time-out.

Each promotion slot carries a generation bit, which flips each time the slot
is used. A peer wait is bounded by ``PEER_TIMEOUT``, counted from the start
of the peer phase. When it expires for a slot, every slot still waiting for
a peer that this slot waits for gives that peer up, goes on waiting for its
other expected peers until they answer or its own time-out expires, and then
ends with ``peer_lost``. The link to each peer given up is synchronized again
(below). Giving up only the one slot would not be enough.
Its REQ is still at the peer, and the late ACK could meet the same slot two
uses later, with the same generation, and count as the answer to a newer
REQ.


Broadcast engine, queues and the peer protocol
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A peer phase sends one REQ flit to each expected peer, and an inbound REQ is
answered with one ACK flit. Each queue holds 128 flits of 128 bits, in two
128x64 macros side by side. The broadcast engine counts unanswered REQs per
peer and holds a REQ while four are out to that peer, so the peer's four
inbound slots for us always take what arrives. The count falls only for an
ACK that the collector matches to a REQ still outstanding to that peer, with
the same slot and generation. Any other ACK from a synchronized peer is
dropped, changes no count and no slot, and sets ``ERROR`` bit 0. The path from the RX queue to
the collector still has a ready, so a REQ that finds its peer's slots busy
waits at the head of the queue instead of being lost.

The RX queue returns one credit on ``peer_rx_credit`` for every flit it
frees, and the TX side sends only while it holds credits from
``peer_tx_credit``. ``peer_link_en``, driven from the always-on side, tells
the adapter whether the link is usable. While it is low the adapter keeps its
credit counts at zero. When it rises, the RX side returns its 128 credits one
per cycle, the TX count starts at zero, and the adapter returns its own
buffer depth.

**Link synchronization.** Each time the link comes up after a power-up of the
region, and so after every L2 reset, the region sends a MARK with a new link
epoch to all three peers, whatever ``CTRL.peer_mask`` holds. It does the same
for one peer after every peer wait time-out on that peer, also while that
peer's link still waits for its MARK_ACK. The MARK or its answer can be lost
when the peer's drain ends by its time-out, and without a new MARK that link
would stay down until our own region is power cycled. Any REQ to the peer
that had not reached the TX queue is dropped. The epoch counter sits in the
power controller on the always-on side. It advances at every power-up and at
every resynchronization after a time-out. A peer answers with a MARK_ACK of
the same epoch, and only the MARK_ACK of the newest MARK to a peer counts,
also while that MARK still waits to be sent. Until it has arrived from a peer, ACKs from that peer are dropped and REQs to
it are held, and when it arrives the count of unanswered REQs to that peer
restarts at zero. Flits from one peer arrive in the order it sent them, so
every ACK that belongs to a REQ given up before the synchronization arrives
before the MARK_ACK and is dropped. This is what makes the one-bit generation
safe.

A new MARK to a peer waits while an earlier MARK to that peer is still in the
TX queue or the TX port register, and then takes the newest epoch. However
many time-outs occur, the TX queue holds at most one MARK for each peer, so
MARKs cannot crowd out the other peers' traffic. MARKs that have left can
still collect in the adapter for a peer that sleeps, and the 8-bit epoch may
then wrap among them. A wrap can only let an older MARK_ACK of the same
unsynchronized period count, which is harmless, because no REQ goes to the
peer while its link is not synchronized. Every MARK of that period therefore
follows every REQ that was given up. Each time-out on a link that is not
synchronized replaces the MARK that the peer may still answer. We rely on
``PEER_TIMEOUT`` being longer than the time a peer takes to answer a MARK.
That time is bounded like the answer to a REQ, since the peer answers once
its inbound passes for us have finished, and no REQ goes to it meanwhile. If
the time-out is shorter, the link still comes up once no promotion waits for
that peer.

A peer answers a MARK only after it has sent the ACK of every REQ that it
received from us before the MARK. It is not enough to queue the MARK_ACK
behind the ACKs already queued. A REQ from before our power-down that is
still being flushed at the peer would otherwise be answered after the
MARK_ACK, and its ACK could match a new REQ with the same slot and
generation. Our own RX side follows the same rule. A MARK_ACK to peer k
waits until all of our inbound slots for k are idle and their ACKs are
queued ahead of it.

During a power-down drain, inbound REQs are still accepted and answered. A
REQ left in the RX queue would keep the queue from emptying, so every such
drain would end by its time-out, and a REQ dropped without an ACK would leave
that peer's count of our unanswered REQs one too high. Software on the other
chiplets should still clear this chiplet from their ``CTRL.peer_mask``
before it powers down, so that the drain is not kept going by new REQs.


Peer power controller
~~~~~~~~~~~~~~~~~~~~~

The region is off after reset: clamps enabled, region reset held, clock gate
closed, ``peer_link_en`` low and ``pwr_peer_req`` low. This is also the
state of a chiplet that ships standalone. Software asks for power through
``PEER_CTRL.power``. A sequence that has begun runs to its end before the
bit is looked at again. The only exception is a power-up that still waits for
the acknowledge in step 2 below: clearing the bit then withdraws the request
and goes to step 5 of the power-down.

Power-up:

1. Raise ``pwr_peer_req``, which is allowed only while the synchronized
   ``pwr_peer_ack`` is low.
2. Wait until the synchronized ``pwr_peer_ack`` is high.
3. Open the region's clock gate, with the region reset held and the clamps
   still enabled.
4. Hold the reset for 16 cycles.
5. Release the clamps. The reset still holds the region's outputs at their
   reset values, so no unknown value passes.
6. Release the region reset and raise ``peer_link_en``.
7. Send a MARK to each peer. The region is now on.

Power-down:

1. Stop sending new REQs. Peer phases that start from now on, and REQs not
   yet sent (picked by the collector for the broadcast engine), leave their
   peers out and complete ``local_only``. Inbound REQs are still taken and
   answered (above).
2. Drain with ``peer_link_en`` still high and credits still flowing, until
   the RX queue is empty, every inbound slot has finished and its ACK has
   been sent, every expected ACK has arrived or its slot has timed out, the
   TX queue is empty, and ``peer_rx_valid`` has been low for two cycles.
   Every flit taken while ``peer_link_en`` is high is therefore handled
   before it falls. If the drain time-out (``PEER_CTRL``)
   expires first, set ``ERROR`` bit 1 and go on.
3. Lower ``peer_link_en`` and enable the clamps, at the same edge. A slot
   still waiting for a peer completes with ``peer_lost``. ``PEER_STATUS``
   still reads state 3 in the cycle after that edge.
4. Assert the region reset and clock it for 3 cycles, then close the clock
   gate and lower ``pwr_peer_req``.
5. Wait until the synchronized ``pwr_peer_ack`` is low. Only then is the
   region off, and only then may a new power-up start.

Step 5 is the second half of a four-phase handshake. Without it, a power-up
soon after a power-down could take the old acknowledge as new and open the
clamps while the regulator is still removing the rail. An L2 reset closes the
clock gate at once, with the clamps on and the region reset held, and lowers
``pwr_peer_req`` without a drain. The region then counts as off at once,
but a new power-up still waits until the synchronized acknowledge is low, as
in step 5.

While ``scan_mode`` is high, ``pwr_peer_req`` is forced high and the region's
clock gate is open, directly from the pin. The clamps stay on until
``pwr_peer_ack`` is high and then open, decided from the two pins alone. The
controller's own flops are on the always-on chains and carry pattern data in
shift, so they must not drive the rail or the clamps then. Until the rail is
acknowledged the region is unpowered and its outputs are unknown, so the
clamps must not open earlier. The clock already runs, and the region reset,
which the controller holds in its off state, clears the region's flops once
the rail is up. The test procedure starts shifting only once ``pwr_peer_ack``
is high, and keeps the rail up until ``scan_mode`` falls.

Every other output carries no meaning from the first cycle with ``scan_en``
high until both domains have been reset after the last pattern. In shift the
flops hold pattern data, and the clock gates' test enables open every gated
register, so the slice, sync, peer-link and AHB ports can show any value. The
test procedure therefore ends with ``rst_l2_n`` and ``rst_fab_n``, each at its
minimum length, before the chiplet is used again.


Registers and the AHB bridge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register file is in the ``clk_l2`` domain. The AHB slave on ``clk_fab``
sends each access across as one request, with its address and data held
steady, marked by a toggle through a two-flop synchronizer. The answer
returns the same way. Each half of the bridge also synchronizes the other
half's reset and holds its toggles at their reset value while either domain
is in reset, so a half-done access is never replayed. The fabric half takes
the L2 reset pin through its own reset synchronizer and one more flop, and
counts the L2 domain as in reset until about three ``clk_fab`` edges after
that pin rises. While the L2 domain counts as in reset an access ends with
an AHB ERROR response instead of waiting.

The AHB slave follows the rule that no port accepts a transfer while the
logic behind it is in reset. Its own reset synchronizer holds it for two
``clk_fab`` edges after ``rst_fab_n`` rises, and a master released directly
by that pin may start a transfer in that time. The slave's response flops
therefore keep working in reset. A transfer that arrives while the slave is
in reset gets the same two-cycle ERROR response, and is never completed with
OKAY unless it was performed. With the master itself in reset no transfer
arrives and ``ahb_hreadyout`` stays high, as AHB requires during reset. The
register map is in the interface document.


Engineering changes
-------------------

Release 1.0 is frozen. The RTL and the 1.0 scripts stay as released, so
make can still rebuild 1.0, and every later change to the RTL or the
testbench is a patch. Release 1.1 is the first such change, the chiplet id
interlock of the register block (the interface document gives the rule),
made as an engineering change order (ECO) on the routed databases of 1.0.
Release 1.3 changes the peer protocol (below) and is too large for the spare
cells, so both tops are built again from the patched RTL.

**Start.** An ECO starts from each level's release 1.0 final database as
make rebuilds it from the committed RTL and scripts. Before the change is
applied, make checks that the rebuilt final DEF, netlist and GDS of both
levels have the checksums of release 1.0, which are committed in a run
record, so the change always lands on the layout that was signed off.

**Sources.** ``rtl/`` is locked. The change to the RTL is ``eco/rtl.patch``
and the change to the testbench is ``eco/tb.patch``. ``make eco_src`` copies
``rtl/`` and ``tb/`` to ``build/eco/src`` and applies the patches in the
order ``flow/eco.mk`` lists them, 1.1's first. Equivalence references,
testbench runs and the builds from the patched RTL all read that copy.

**Top.** The patched RTL is synthesized, but only as the equivalence
reference. Once the two id flops load on a different condition from the
other CTRL flops, synthesis takes them off the shared clock gate. The design
review (case E1) expected a gate of their own; our synthesis puts them on the
free-running clock with a feedback multiplexer instead
(``build/eco/hanley_rsp/1_synth.v``, 478 clock gates as in 1.0). Either way,
copying that cone would move two sinks of the released clock tree. The
netlist change is therefore written by a script
(``flow/eco/interlock.tcl``), as a hold multiplexer on the D pin of each
``u_regs.cfg_chiplet_id`` flop. The two flops keep the clock gate that they share with the other four
CTRL flops. The multiplexer selects the flop's old D (the written bit,
cleared in reset) while the region is off or the reset is asserted, and the
flop's own output otherwise, so a CTRL write in any other state clocks the
flop with its own value.

The "off" term is an AND of the inverted outputs of the four ``u_pwr.state``
flops, since state 0 is ``S_OFF``. These nets already feed the PEER_STATUS
read decode of the register block. In the 1.0 layout the four flops stand
within about 10 um of the id flops, so no long wire is added (case E5). The
change adds six cells (an AND4, three inverters and two AO32 gates). They are placed in free sites next to their
loads with every start cell locked, so no start cell moves or is removed.
Fill is removed before the placement and put back after it, and only the
touched nets are routed again, by an incremental global route and a detailed
route.

**Partition.** Both levels get the spare cells (see Spare cells) in the same
round, and the partition's ECO adds nothing else. Its function, pins and
abstract stay as released. The router still moves wires beside the nets it
routes, so the partition's timing views are written again from its ECO
database and compared with those of 1.0. The top reads the new views and the
partition's new GDS (case E4).

**Sign-off.** Each level has an ECO configuration
(``signoff/rsp_partition_eco.toml`` and ``signoff/hanley_rsp_eco.toml``) with
the same locked limits as 1.0 and the level's own name, so its figures are
held to the level's record. Its [frozen] table names the start DEF and keeps
its placement, pins, pin order, outline and clock tree, with the spare cells
excepted (a spare flop is a new register, though it takes no clock). The
partition also keeps its logic. Goals cover the change itself: no cell
moved or removed, with the cells added and the nets rerouted recorded.
``flow/eco/eco_check.py`` checks the same on the DEFs and also that no clock
gate was added. Equivalence is proved against the patched RTL at the top and
the unchanged RTL in the partition. The partition is tested where it stands,
by the top's patched testbench on the patched top RTL. ``make signoff``
rebuilds release 1.0, applies both ECOs and signs off the result, which is
release 1.1.

**Release 1.3.** The peer protocol changes (``eco/peer_rtl.patch``) add 17
flops and their logic in the collector, the broadcast engine and the power
controller, more than the top's spare cells can build. The 1.12 GHz top is
therefore laid out again from the patched RTL (``GRADE=1120``, in
``build/hanley_rsp_1120``) with the settings of 1.0 and the spare cells of
1.1, on the 1.1 partition, whose RTL is unchanged and whose ECO layout stays.
It is signed off with ``signoff/hanley_rsp_1120.toml``, which has no
[frozen] table. The 1.1 top ECO (``flow/eco/interlock.tcl``,
``signoff/hanley_rsp_eco.toml``) is no longer built; it last ran in
``make signoff`` at commit 879d843. The 1.25 GHz grade is built from the same
patched RTL and keeps its partition layout.


Clocks and modes
----------------

============  ===========  =======  ================================================
Clock         Port         Period   Clocks
============  ===========  =======  ================================================
clk_l2        clk_l2       892 ps   partitions, sync port, fence unit, collector,
                                    register file, power controller, peer region
clk_fab       clk_fab      2.0 ns   AHB slave and the fabric half of the bridge
============  ===========  =======  ================================================

892 ps is 1.12 GHz rounded to a whole picosecond in the safe direction. The
two clocks are asynchronous. Setup uncertainty is 27 ps and hold uncertainty
8 ps in every mode, with 5% OCV on cells and nets. In func and peer_off the
crossings (bridge toggles and held words, ``pwr_peer_ack`` and the resets)
are each bounded to one L2 period, 892 ps.

In scan shift the tester drives ``clk_l2`` and ``clk_fab`` from one 10 ns
waveform, with their rising edges within 250 ps of each other at the pins.
The two clocks are then synchronous, and every path between them is timed
for setup and hold with that 250 ps added to the uncertainty. With the scan
enables held, the only such path is the hand-over of chain 17 from the
fabric flops to the L2 flops. It passes a lockup latch on ``clk_fab`` that is
open while the clock is low, so the L2 flop receives the bit half a shift
period after the fabric flop launched it. The resets and ``pwr_peer_ack``
stay bounded to 892 ps in shift too.

=========  ====================================================================
Mode       Case analysis
=========  ====================================================================
func       peers on, ``scan_en`` = 0, ``scan_mode`` = 0
peer_off   as func, with the clamps enabled and the region's clock gate closed
shift      ``scan_en`` = 1, ``scan_mode`` = 1, ``pwr_peer_ack`` = 1, both clocks
           at 10 ns from one tester waveform
=========  ====================================================================

The partition has only ``func`` and ``shift``.

Clock gates (``rsp_clock_gate``) are used throughout, with their test enable
driven from ``scan_en``. ``clk_l2`` enters the top on the south edge, in the
channel between partitions 1 and 2. Its tree runs up the channel into the
band, along the band to the four partitions' clock pins at their north edge
centres and to the band flops, and up into the quadrant to the top's
registers, the region's clock gate and the queue macros. The four
partitions' clock pins hang on one buffer in the band above the channel
between partitions 1 and 2, with a balanced tree of their own below it. That
buffer joins the top's tree where the pins arrive one partition insertion
delay ahead of the top's register mean, so that the partitions' registers and
the top's are clocked together. ``clk_fab`` enters on the west edge and only reaches the AHB
slave and the fabric half of the bridge beside it.

Port budgets count from the mean clock arrival at the port registers, so the
insertion delay cancels. What remains is the spread of the port registers
around the mean, which the sign-off clock check holds to 5% of the period,
and the skew between levels, which the flat timing script measures.


Resets
------

There is one reset per clock, ``rst_l2_n`` and ``rst_fab_n``, both active
low. Each is asserted asynchronously and released through a two-flop reset
synchronizer (``rsp_reset_sync``) in its own domain. ASAP7 has no scan flop
with an asynchronous reset, so every other flop takes the synchronized reset
as a synchronous reset. The L2 reset reaches the partitions through two band
flops and enters each partition as a synchronous input. Inside, it passes
one flop in the partition and one more in each slice and in
``rsp_part_ctrl``. The peer region has a third reset, which the power
controller holds whenever the region's rail is off.

A flop behind a closed clock gate never sees a synchronous reset. So a
gated flop either holds only data that a reset flop marks as valid (the
flush table's line and epoch fields, for example), or its gate is open while
its reset is asserted.

=================  ============================  ==========================================
Reset              Minimum length                Clears
=================  ============================  ==========================================
``rst_l2_n``       16 cycles of ``clk_l2``       all L2 logic, registers, the L2 half of the
                   (14.3 ns)                     bridge, and the peer region (powered off)
``rst_fab_n``      8 cycles of ``clk_fab``       the AHB slave and the fabric half of the
                   (16 ns)                       bridge
region reset       16 cycles of ``clk_l2``,      the peer region's logic
                   held by the power controller
=================  ============================  ==========================================

A synchronous reset needs only one clock edge at each flop. The L2 reset
passes its synchronizer, the two band flops and the two stages inside the
partition, which delay its start and its end alike, so every flop of the
domain sees it for the full 16 cycles. The length is set by what else must
see it. The valid and ready outputs of the slices fall within 8 cycles of
the assertion, so the ports are quiet for at least the second half of the
reset. After the partition's reset input rises, the two stages and the 64
clearing writes bring the slices' ready outputs up about 67 cycles later.
The fabric half of the bridge sees the L2 reset pin through a reset
synchronizer of its own, which asserts at once, so it sees any L2 reset. The
power controller lowers ``pwr_peer_req`` on the first edge, and the
four-phase rule then keeps the region off after the reset until the
acknowledge has fallen, however short the reset was.

The fabric reset clears a few hundred flops, one edge each, and its
synchronizer takes two cycles. 16 ns covers at least 17 edges of ``clk_l2``,
so the L2 half of the bridge sees it for at least 15 cycles and can hold its
toggles for the whole of it.

The region reset comes from a flop of the power controller and reaches the
region's flops, queue pointers and credit counters as a synchronous input.
The controller holds it 16 cycles with the region's clock running, so every
flop has been reset, through any pipeline stage in its fan-out, well before
the clamps open. The queue SRAMs need no clearing, since nothing is read
before it is written.

**A reset of one domain alone.**

* ``rst_l2_n`` alone: every L2-domain flop clears, the registers return to
  their reset values, and the region is switched off without a drain.
  Requests accepted before the reset get no response, and dirty lines
  recorded before it are forgotten. The L2 and the SM fabric are expected to
  be reset with it, and the L2 sends no completion for a flush accepted
  before the reset. AHB accesses end with ERROR until the fabric side sees
  the reset end. Peers that wait on our ACKs end their waits by time-out.
* ``rst_fab_n`` alone: the AHB slave and the fabric half of the bridge
  clear, and so does the toggle state of the L2 half. An access in flight is
  dropped, and one that starts before the slave is out of reset ends with
  ERROR. If its toggle had already reached the L2 side it may be
  performed, but only once, and it is never performed again after the reset.
  Promotions, fences and peer traffic go on.
* Region reset alone (a power-down): the region's queues and staging are
  lost. The drain makes sure that nothing in them is still needed, unless it
  ends by time-out, in which case waiting slots complete ``peer_lost`` and
  ACKs not yet sent are lost, so the peers end their waits by time-out.

No port accepts a transfer while the logic behind it is in reset. Ready
outputs are low in reset and until the unit can take a word (the slices
until their 64 clearing writes are done). The AHB port answers ERROR while
the L2 domain is in reset, and also while its own reset synchronizer still
holds the slave after ``rst_fab_n`` rises. The peer RX side returns no credit while the
region is off, so the adapter cannot send to it.


Power domains
-------------

VDD and VSS are always on. VDD_PEER feeds only the peer region, and is
switched off by the package regulator, not on the chip, when the chiplet
ships standalone or its links sleep. The UPF describes both domains, the
clamps and the region's reset. VSS is one net, joined in metal across the
region's edge.

Every signal that leaves the region passes ``rsp_iso_clamp``, an AND gate from
the kit that forces it to 0 while the clamp enable from the always-on side is
asserted. The clamps stand in always-on rows in the two 6 um strips on the
east and south sides of the region, between it and the notch edges, where the
peer pins and the collector links leave it. Signals into the region, including
its reset, need no clamp. The region's flops form scan chain 18 alone.

The partitions have followpins and straps up to M6, with their supply pins on
M6. The top adds M7 straps and carries power on M8 and M9 under the bumps.
The always-on straps stop at the region's edge, which is where the collector
and broadcast traffic cross, so the collector links run below the region in
the band.


Floorplan
---------

The outline is a 2:1 rectangle, 2W by W, less its northeast quarter (x at
least W, y at least W/2), which belongs to the die-to-die PHY. The die is the
bounding rectangle. The notch is covered by a blockage on every layer with no
rows, so no cell, wire or pin of ours lies in it except the peer pins on its
two inner edges.

The four partitions stand in a row 4 um from the south edge, in slice order
from west to east, placed R0, with 10 um channels. A band of top rows runs
the full width between the partition row and y = W/2. It holds the clock
trunk, the reset pipeline and the flops of the partition links, which need
two stages to cross the die in one period. The starts, the reset and both
pre-cleaning settings pass two band flops on the way to the partitions, and
the done numbers pass two on the way back. The top-left quadrant holds the
sync interface, the fence unit and the register bridge at the west edge, and
the collector at its south middle, where the four partition links meet. The
peer region, 100 by 100 um, sits in the quadrant's southeast corner, 6 um
inside the two notch edges, so that the clamps and port buffers stand in
always-on rows between the region and the peer pins. The four queue macros
stand in two pairs near the region's east side, TX above RX, with their pins
facing east toward the notch, each across a 20 um channel of its own. The
channels are wider than the pins need, which brings the macros nearer the
region's two VDD_PEER bumps.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
   * - ``slc_*``
     - south, over the partitions, in slice order
   * - ``clk_l2``, ``rst_l2_n``
     - south, in the channel between partitions 1 and 2
   * - ``sync_*``, ``ahb_*``, ``clk_fab``, ``rst_fab_n``, ``pwr_*``,
       ``scan_en``, ``scan_mode``
     - west
   * - ``scan_in`` and ``scan_out`` [15:0]
     - west beside partition 0, and east beside partition 3
   * - ``scan_in`` and ``scan_out`` [18:16]
     - west
   * - ``peer_tx_*``, ``peer_link_en``
     - notch west edge
   * - ``peer_rx_*``
     - notch south edge, near the corner

Chains 0 to 15 run through the four partitions in order, with a lockup latch
between partitions. Chains 16 and 17 hold the always-on top flops and chain
18 holds the region's flops.

Spare cells
~~~~~~~~~~~

From release 1.1 on, both levels carry spare cells, so that a later fix can
be made in the metal layers alone. The ECO script ``flow/eco/spares.tcl``
places them in free sites of the start database while every start cell is
locked, so no start cell moves. The spares stand in clusters, and every
standard cell must lie within 40 um of a cluster on its own supply. We
measure that distance from the cell's centre to the cluster's bounding box
along x plus along y, because a fix is wired along the routing tracks. A cell
of the peer region can only be mended with a cell on VDD_PEER, and an
always-on cell with one on VDD, so each supply has clusters of its own.

A cluster repeats a unit of 13 RVT cells: a TIELO, an INVx1, two NAND2x1, two
NOR2x1, an AOI21x1, an OAI21x1, a DFFHQNx1, an AO22x1, an OA22x2, an INVx2
and a TIEHI. None of them is on the flow's dont-use list. The TIELO holds
every input of its unit, including the flop's clock and data, and every
output is left open. The TIEHI is a spare tie. A cluster smaller than a unit
takes the unit's first four cells (TIELO, INVx1, NAND2x1 and NOR2x1), so it
can still invert, NAND and NOR. The gates and ties are dont_touch. The flops
are not, because the clock tree builder stops at a dont_touch flop.

A spare flop is a plain flop, not a scan flop. Its clock pin is tied low, so
it takes no clock from the tree, and it stands outside the scan chains. The
checks find spares by name. A spare is named ``spare_<cluster>_<n>`` (for
example ``spare_12_3``), and a spare of the peer region is named under the
region's instance like its other cells (``u_peer.spare_2_0``). The floorplan
check and the scan chain descriptions leave spare flops out of the chain
counts, report how many they found, and fail if a spare stands on a chain or
a flop that is no spare stands off the chains.

The reach sets the pitch. A cluster in the middle of a square tile of side p
reaches the tile's corners at p/2 + p/2 = p. Legal placement spreads a
cluster over a few microns around its planned point, so we plan with 36 um
and keep 4 um of the 40 um for that spread. In the partition, whose cells
fill the core evenly, this comes to about 5 by 4 clusters over the 162.4 by
143.6 um core. The top's cells lie thinly in a few places (the strip of port
buffers under the partitions, the channels, the band and the quadrant), and
a fixed grid would put most of its clusters where there is nothing to mend.
The script therefore proposes a point in every 9 um tile that has at least
10 um² of free rows, namely the point of those rows nearest the tile's
centre. It then takes the point that reaches the most cells not yet reached
within 36 um, and repeats until every cell is reached. A cell that no
proposed point reaches becomes a point itself. At the top this happens only
in the column of rows, about 1 um wide, between an outer partition and the
core's edge, which holds scan port buffers and has room for a few small cells.

Each cluster holds 1% of the cells it reaches, and at least four cells. A
cell reached by several clusters counts as a share in each. The partition
therefore carries 1% of its cells as spares. At the top the reach sets the
count rather than the share, because 55 of its 67 clusters serve so few
cells that they take the minimum of four.

Always-on spares stay outside the peer region's box, and the region's spares
inside it. The region is 100 um square, so its middle lies 50 um from any
always-on row, and its cells need clusters of their own. These spares are
members of the region's group, which keeps legal placement inside the box,
are named under ``u_peer`` and are on VDD_PEER, and the region supply check
counts them on their own (``named_spare_VDD_PEER``). An always-on cluster
that is planned inside a fence (the band or the clamp strip) joins the
fence's group for the same reason. The script stops if a start cell has
moved, if a spare stands on the wrong side of the region's edge, or if a
cell lies more than 40 um from its nearest cluster.

The run ``eco-spares-1`` placed the spares on copies of the release 1.0 final
databases (4282ae1), with the fill removed and nothing routed:

=================================  ==========  ===============  ===========
Figure                             Partition   Top, always on   Top, region
=================================  ==========  ===============  ===========
standard cells before the spares   79,966      19,523           3,539
spare cells                        800         349              40
share of the cells                 1.00%       1.79%            1.13%
clusters                           21          61               6
cells in a cluster                 17 to 101   4 to 46          4 to 14
farthest cell from a cluster       32.5 um     35.5 um          34.5 um
=================================  ==========  ===============  ===========

==========  =========  =====
Spare cell  Partition  Top
==========  =========  =====
TIELOx1     71         75
INVx1       71         74
NAND2x1     122        82
NOR2x1      120        82
AOI21x1     64         17
OAI21x1     64         13
DFFHQNx1    62         12
AO22x1      61         9
OA22x2      59         9
INVx2       55         8
TIEHIx1     51         8
total       800        389
==========  =========  =====

Legal placement moved no spare more than 7.0 um from its planned point, and
the largest cluster box is 7.8 by 6.8 um, in the partition. The spares take
82.4 um² of the partition's core, which raises its utilization from 61.57% to
61.93%. That is inside the floorplan target's band of 61.5% to 62.5% and
under the floorplan check's ceiling of 62%. The chiplet then holds
4 x 80,766 + 23,451 = 346,515 placed cells, inside the cell target's upper
bound of 356,500. The region supply check passed on the top's result, with
349 always-on spares on VDD and 40 spares of the region on VDD_PEER.


Sizes and margins
-----------------

Figures that rest on the SRAM models, which have only a typical-corner view,
are marked *(estimate)*. These are the macro outlines and every area, power
and timing figure derived from them.

Drain rate
~~~~~~~~~~

Each slice keeps FLUSH_ENTRIES flushes in flight, and each takes a 320-cycle
round trip, so a slice issues one flush every 320 / FLUSH_ENTRIES cycles.
The chiplet drains 32 x FLUSH_ENTRIES / 320 lines per cycle. At 20 entries
that is 32 x 20 / 320 = 2 lines a cycle, or 2,000 lines per 1,000 cycles,
and a slice issues one flush every 16 cycles.

Per 1,000 cycles the chiplet drains 100 lines for each entry, so the limit
of 97 per entry leaves 3%, about 10 cycles per round trip. The cycles an
entry spends outside the round trip must fit in that: the flush output
register, C0, C1 and the W4 cycle that fills the entry again (4 cycles), and
any cycles a completion waits for ``slc_wbc_ready`` while the write buffer is
busy with stores. The walker is not the limit. One row read gives up to 64
candidates and W4 hands out one a cycle, which is far more than one flush
every 16 cycles.

Cell counts
~~~~~~~~~~~

Trial synthesis of the partition at SS, keeping every register and before
scan insertion, came out well above the plan's first estimate, which is the
first row of the last table below:

=============  ======================  ======================
FLUSH_ENTRIES  B3 in W2                B3 in W4 (as built)
=============  ======================  ======================
40             108,400                 91,600
32                                     87,400
28                                     84,700
24                                     81,700
=============  ======================  ======================

Each entry adds or saves about 620 cells a partition. The flow's own
synthesis, run before B3 moved, gave 100,147 cells at 40 entries and 78,252
at 20. The top alone is about 12,800 cells.

Flops are the main reason a slice is larger than planned. The estimate
counted about 1,900 flops a slice at 40 entries: the flush table (about
760), the write buffer (about 810), the summary row, pass mask and candidate
register (about 190), and the port and control registers. Synthesis keeps
about 2,200 a slice at 40 entries and about 1,900 at 20, and every flop
brings the logic that loads and selects it.

No value in the accepted range reaches 310,000 cells. Even at 20 entries,
the low end of the range, trial synthesis put the chiplet at roughly 330,000
placed cells, so ``FLUSH_ENTRIES`` is 20 and the estimate is corrected here
rather than met. The routed layouts of release 1.0 measure 342,926 placed
standard cells (taps, fillers, decaps and macros not counted), 10.6% over the
first estimate and 3.9% over the trial figure, and that measured count now
stands as the design's size. Most of the growth is at the top, where port
buffers, the clock tree and timing and hold repair took its 12,770
synthesized cells to 23,062. In the table below the trial partition
at 20 entries is taken from the 24-entry run at 620 cells an entry, and the
placed row comes from the targets run on the release layouts (``make
targets-cells``).

=================  =============  ============  ============  ===========================
Source             FLUSH_ENTRIES  Partition     Top           Chiplet
=================  =============  ============  ============  ===========================
first estimate     40             72,000        20,000        308,000 and 36 SRAM macros
trial synthesis    20             about 79,200  about 12,800  about 330,000
placed             20             79,966        23,062        342,926 and 36 SRAM macros
=================  =============  ============  ============  ===========================

The 36 macros are 32 tracker SRAMs and four queue macros. At most 35% of
the cells may be SLVT, at each level and in total.

Partition outline
~~~~~~~~~~~~~~~~~

The plan sized the partition from its first estimate. We take about 22% of
the cells as scan flops (SDFHx1, 0.365 um²) and the rest at an average of
0.07 um², which gives 0.135 um² per cell. The partition then needs:

* cells: 72,000 x 0.135 = 9,720 um²
* macros: 8 x 8.36 x 28.0 = 1,873 um² *(estimate)*
* total: 11,593 um², and at 62% utilization 18,698 um² *(estimate)*

The columns are 18 um wide, which leaves room beside each 8.36 um macro for
its row logic, so the partition is 8 x 18 = 144 um wide. The height follows
from the area: 18,698 / 144 = 129.8 um, rounded to 130 um in whole rows.

The floorplan script replaced that estimate with the synthesized netlist at
``FLUSH_ENTRIES`` = 20, and the outline was frozen with the RTL. It takes the
netlist's cells (10,176.2 um²) and the growth of its 15,085 flops into scan
flops (1,099.7 um²), adds 10% for the clock tree, hold buffers and repair and
1.5% for taps, and adds the eight macros (1,872.6 um²):

    (10,176.2 + 1,099.7) x 1.115 + 1,872.6 = 14,445.2 um²

At 62% utilization the core needs 14,445.2 / 0.62 = 23,298.8 um². With a
height of 0.9 times the width, the width is rounded up to whole steps of
four sites per slice column (8 x 4 x 0.054 = 1.728 um) and the height to
whole row pairs (0.54 um):

    width  = 94 x 1.728 = 162.432 um
    height = 266 x 0.54 = 143.64 um

A margin of 20 sites (1.08 um) on the sides and four rows (1.08 um) at top
and bottom gives the partition's outline of 164.592 x 145.8 um, 23,997.5 um².
The routed partition fills its core to 61.6%.

The south edge carries 62 pins per slice (dirty 18, flush 26, completion
18), 496 in all, which is one pin every 0.29 um, several routing tracks
apart.

Die outline
~~~~~~~~~~~

The die width is set by the partition row: four partitions, three channels
and a 4 um margin at each end. With the first estimate of 144 um a partition
that gave

    2W = 4 x 144 + 3 x 10 + 2 x 4 = 614 um, so W = 307 um

With the frozen partition outline of 164.592 um, and W rounded up to whole
steps of two rows (0.54 um) so that the notch corner (W, W/2) falls on a row
boundary and on the site grid:

    2W = 4 x 164.592 + 3 x 10 + 2 x 4 = 696.368 um, W = 348.184 um,
    rounded up to W = 645 x 0.54 = 348.3 um

The die is 696.6 by 348.3 um (242,625.8 um² as the bounding rectangle) with
the notch from (348.3, 174.15) to (696.6, 348.3). The partition row runs
from y = 4.0 to 149.8 um, the band of top rows lies above it, and the
quadrant above y = W/2. The top's own logic and its four queue macros
(4 x 8.36 x 33.6 = 1,124 um² *(estimate)*) take a small part of the band and
quadrant, so the top's size is set by the partitions and the pins, not by
its logic. The 1,984 slice pins of the top cross its south edge over
658.4 um of partitions, one every 0.33 um.

Bump grid and VDD_PEER sites
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The supply bumps lie on a 50 um grid anchored at the notch corner
(348.3, 174.15), with VDD and VSS alternating in both directions. Anchoring at
the corner, rather than at the die origin, ties the sites to the region,
whose position is fixed against the same corner. Over the region the VDD
sites are VDD_PEER.

The region spans x from 242.3 to 342.3 um and y from 180.2 to 280.2 um. The
grid lines inside it are x = 248.3 and 298.3 and y = 224.15 and 274.15, each
at least 6 um from the region's edge. Of these four sites, two are VDD sites and
become VDD_PEER, whichever site type the anchor takes. The flow counts them
by query, and the floorplan check holds the count to at least two.

Outside the notch the die holds 63 sites of the grid (13 columns by 7 rows,
less the 28 in or on the notch), about half of them VDD and half VSS.

IR drop
~~~~~~~

Static IR drop is linear in the load current. The requirement of 3% at 1.25
times peak power is therefore 3 / 1.25 = 2.4% at peak power, 15.1 mV on a
0.63 V rail. The drops of the two levels add, so we share the 2.4% out:

=============  =========  ========
Level          Share      At 0.63 V
=============  =========  ========
partition      0.6%       3.8 mV
top            1.8%       11.3 mV
total          2.4%       15.1 mV
=============  =========  ========

The partition's share is small because its current runs only from its M6
pins through short straps to the cells. The top carries the current of the
whole chiplet from the bumps down through M9, M8 and M7 to the partitions'
pins. Sign-off measures at the peak workload's power, with 1.5 mW added to
each 64x64 macro and 2.5 mW to each 128x64 macro *(estimate)*. The peak
workload runs back-to-back promotions with every slice storing at the rate
the tracker accepts and flushing with all entries busy, and with both peer
queues written and read: the peers keep four requests each outstanding and
the adapter returns credits at once. Power is taken over this peak phase of
the testbench's ``workload`` run alone (3,000 cycles, marked by the figures
``peak_start_ns`` and ``peak_end_ns``), not over the whole run. Each inbound
REQ is answered only after a whole flush-and-invalidate pass, so with four
REQs outstanding per peer each queue carries a flit in about 4% of cycles.

Every metal layer of ASAP7 from M5 up is about 0.4 ohm a square, so the
grid gets its conductance from width and density, not from thick top metal.
The straps that meet the shares are:

==========  =============================  ===================================
Layer       Partition                      Top
==========  =============================  ===================================
M1, M2      rails on every row             rails on every row
M5          0.12 um every 2.7 um, and      0.12 um every 5.4 um
            every 1.08 um over the         (every 1.35 um in the peer region)
            register files
M6          0.288 um every 5.4 um (pins)   0.288 um every 5.4 um
                                           (every 1.35 um in the peer region)
M7          none                           0.544 um every 10.8 um
                                           (every 2.7 um in the peer region)
M8, M9      none                           1.5 um VDD and VSS pairs every 5 um
==========  =============================  ===================================

Each figure is the pitch of a VDD and VSS pair. The partition's M1 and M2
rails are 18 nm wide, so its drop is set by the rail length between M5
straps. The peer region has only two VDD_PEER bumps for about 35 mW, most
of it in the four queue register files, so its straps below M8 are denser
than the core's. The partition's abstract gives its M6 supply pins as 20 um
pieces, because the top's analysis takes a block's current at the centre
of each pin shape. Static drop measured at sign-off is 0.45% in the
partition and 0.89% (VDD and VSS) and 1.44% (VDD_PEER) at the top
(runs/power_grid_ir.rst).

Timing budgets across the partition boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's port budgets are in the limits: 360 ps for ``slc_*``, 450 ps for
``sync_*`` (half the L2 period, as the AHB's 1.0 ns is half the fabric
period) and 320 ps for ``peer_*``. The partition's input and output delays
are derived from them, with these figures for ASAP7 RVT at SS:

* flop clock-to-output into a buffer: 110 ps
* one buffer with a short wire: 50 ps
* flop setup: 40 ps
* skew between a band flop and the partition's mean clock arrival: 45 ps,
  the 5% of the period that the clock check allows

=================================  =========  =========================================
Partition port                     Delay      Derivation
=================================  =========  =========================================
``slc_*`` inputs and outputs       420 ps     top budget 360 ps, plus the top's port
                                              buffer and about 6 um of wire from the
                                              south-edge pin to the partition pin, 60 ps
``prm_start_*``, ``cfg_*`` inputs  220 ps     band flop 110 ps, route to the north-centre
                                              pin 60 ps, skew 45 ps, rounded up
``rst_l2_n`` input                 220 ps     as ``prm_start_*``: it comes from the
                                              second band flop
``prm_done_num`` output            150 ps     route to the band flop 60 ps, setup 40 ps,
                                              skew 45 ps, rounded up
``scan_*``                         30%        of the clock period in each mode, as at the
                                              top
=================================  =========  =========================================

At 420 ps the partition keeps 892 - 420 - 27 = 445 ps between a slice port
and its port register, which holds a port buffer and a short route. The
minimum delays are 0. These figures go into the partition's constraints.


Budgets of the 1.25 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 800 ps the skew allowance is 40 ps (5% of the period), so the band budgets are derived again
with the same cell and wire figures. The slice budget does not depend on the period and stays.

=================================  =========  =========================================
Partition port                     Delay      Derivation
=================================  =========  =========================================
``slc_*`` inputs and outputs       420 ps     as in the 1.12 GHz grade
``prm_start_*``, ``cfg_*``,        210 ps     band flop 110 ps, route 60 ps, skew 40 ps
``rst_l2_n`` inputs
``prm_done_num`` output            140 ps     route 60 ps, setup 40 ps, skew 40 ps
``scan_*``                         30%        240 ps in ``func``
=================================  =========  =========================================

The partition then keeps 800 - 420 - 27 = 353 ps between a slice port and its port register. The
slice budget holds only while the partitions' registers are clocked at the top's register mean. In
run t2 they were clocked 48 ps before it, and the slice inputs into the partitions missed setup by
3.9 ps (see the grade below).


Speed grades
------------

Release 1.2 adds a 1.25 GHz grade (``clk_l2`` at 800 ps) of the 1.1 function: the RTL of ``rtl/``
with the patches of ``eco/``, built from synthesis to GDS in the same outlines, pins, grid, UPF,
scan structure and spare-cell plan. Its levels are ``rsp_partition_1250`` and
``hanley_rsp_1250``, built by ``make GRADE=1250 ...`` into ``build/*_1250``, with the
constraints ``constraints/*_1250.*.sdc`` and the settings ``flow/*/grade_1250.tcl``. The fabric
clock, the shift clocks, the absolute port delays, the uncertainty, the OCV and every other limit
stay.

At 800 ps release 1.1's layouts miss by up to 79.8 ps (run ``grade-profile``,
*Timing profile of release 1.1 at 800 ps* in ``runs/``). The largest single cause is the walker's
candidate clear, which 1.1's synthesis had mapped as a ripple of 17 AND gates (655 ps). The grade
closes with these changes, each a setting of the grade:

* Synthesis asks the candidate clear for 520 ps through the walker's one-hot
  (``constraints/rsp_partition_1250.synth.sdc``, read by synthesis alone), which keeps the
  prefix of ``rsp_first_one`` in log depth, and maps at high effort. Keeping the
  ``rsp_first_one`` instances untouched instead cost 8,600 cells, and the constraint at medium
  effort 870 cells; at high effort the partition's synthesis is 71,762 cells, 372 more than 1.1's.
* Threshold plan. Repair swaps combinational cells, and flops to LVT but not SLVT. Clock gates
  keep the threshold that the tree builder gave them, after which every gate is held for repair,
  and the tree's buffers are LVT as in 1.1. In the partition hold repair may use the kit's delay
  cells (``HB1xp67`` to ``HB4xp67``), and the tree's root cell on each gated net is BUFx8 in place
  of BUFx16f, which keeps the partition inside its area budget.
* The partition keeps 1.1's outline (a core of 162.432 x 143.640 um), which the grade names in
  place of sizing the core from its netlist.
* The top's tree aims the partitions' clock pins at its register mean less the partitions' own
  insertion delay, measured on the grade's routed partition (258.7 ps at SS against 247.3 ps in
  1.1). With a partition of 222.8 ps no root cell on the lowest branch came nearer than 20.7 ps
  to the target, so the grade lets one LVT tree buffer stand ahead of the root. The placement
  estimate left the partitions' registers 9.4 to 14.6 ps after the top's once routed (run t19), so
  the grade aims the pins 12 ps earlier: in the last round (t20) their means lie -1.4 to +7.7 ps
  from the top's. No useful skew is used.
* The tree builder keeps the buffers above a fence's leaves out of the fence, and left the peer
  region's flops five stages under its gate, 64 ps after the top's register mean. The grade's tree
  stage builds that branch again inside the fence (leaves, middles and two trunks beside the gate,
  the gate on the fence edge nearest its flops, fed from higher up the tree through repeaters
  round the fence), aimed at the top's mean (runs t15 to t17).
* Hold is repaired on the global routes, whose estimate of the clocks can differ from the routes
  by tens of ps at FF. A route ECO stage of the grade's top takes out hold buffers on paths that
  miss a setup target of 20 ps by the extracted wires, as far as their hold slack at FF less 10 ps
  allows, sizes what still misses, and routes the touched nets again (runs t19, t20).
* The band's two stages were timed on the grade's routed top (``make GRADE=1250
  top_band_paths``, last round t20). The hop across the die from the stage flops to the partition
  flops has 251.5 ps of slack, the hop into the partitions 170.0 ps, and the done numbers' hops
  190.4 ps or more.

The area budget of each partition over 1.1 is 0.5 points of utilization and about 2,000 cells,
shared by synthesis, hold repair and spares. The grade's partition (run g7) uses 61.93% and
82,707 standard cells, against 61.93% and 80,766 in 1.1. How each closure round moved timing,
cells and utilization is in *Closure of the 1.25 GHz grade* in ``runs/``.

The grade's top closed in run t20; the figures of its sign-off are in the README and in
*Closure of the 1.25 GHz grade*.


Protocol models
---------------

Two Murphi models in ``model/``, one of the peer messages and one of the
slice pipeline, check the protocols beside the RTL and run with ``make
model``. What they cover, what they leave out and what they found are given
in *Hanley-RSP protocol models*.
