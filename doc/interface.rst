Hanley-RSP interface
====================

Hanley-RSP is seen from outside through four interfaces: the 32 L2 slices,
the sync port of the SM fabric, the die-to-die adapter that carries flits to
the three peer chiplets, and an AHB-Lite port for the registers. Two more
signals ask the package regulator for the peer rail. Inside the top, each of
the four partitions is driven through its own ``prm_`` and ``cfg_`` ports.
This document gives what is seen at every port and register, which is what
the testbench checks. The reasons behind the rules are in the specification.

Every port except the AHB port, ``pwr_peer_ack`` and the scan ports is
sampled on the rising edge of ``clk_l2``. The AHB port is sampled on the
rising edge of ``clk_fab``. ``pwr_peer_ack`` is asynchronous.


Top ports
---------

Slice s (0 to 31) uses bit s of each valid and ready vector and the slice's
own field of each data vector: ``slc_dirty_event[16s+15:16s]``,
``slc_flush_req[24s+23:24s]`` and ``slc_wbc_data[16s+15:16s]``. Slice s is
served by partition s/8 (rounded down) as its local slice s mod 8.

=====================  ====  =====  ========  ==========================================
Port                   Dir   Width  Clock     Function
=====================  ====  =====  ========  ==========================================
clk_l2                 in    1                L2 clock, 892 ps
rst_l2_n               in    1      async     L2 domain reset, active low
clk_fab                in    1                fabric clock, 2.0 ns
rst_fab_n              in    1      async     fabric domain reset, active low
slc_dirty_valid        in    32     clk_l2    dirty event valid, per slice
slc_dirty_ready        out   32     clk_l2    dirty event ready, per slice
slc_dirty_event        in    512    clk_l2    16-bit dirty event, per slice
slc_flush_valid        out   32     clk_l2    flush request valid, per slice
slc_flush_ready        in    32     clk_l2    flush request ready, per slice
slc_flush_req          out   768    clk_l2    24-bit flush request, per slice
slc_wbc_valid          in    32     clk_l2    writeback completion valid, per slice
slc_wbc_ready          out   32     clk_l2    writeback completion ready, per slice
slc_wbc_data           in    512    clk_l2    16-bit writeback completion, per slice
sync_req_valid         in    1      clk_l2    sync request valid
sync_req_ready         out   1      clk_l2    sync request ready
sync_req_data          in    64     clk_l2    sync request
sync_rsp_valid         out   1      clk_l2    sync response valid
sync_rsp_ready         in    1      clk_l2    sync response ready
sync_rsp_data          out   64     clk_l2    sync response
ahb_hsel               in    1      clk_fab   AHB-Lite slave select
ahb_haddr              in    12     clk_fab   byte address
ahb_htrans             in    2      clk_fab   transfer type
ahb_hwrite             in    1      clk_fab   write
ahb_hsize              in    3      clk_fab   must be 2 (word)
ahb_hburst             in    3      clk_fab   not decoded
ahb_hprot              in    4      clk_fab   not decoded
ahb_hwdata             in    32     clk_fab   write data
ahb_hready             in    1      clk_fab   bus ready
ahb_hreadyout          out   1      clk_fab   slave ready
ahb_hrdata             out   32     clk_fab   read data
ahb_hresp              out   1      clk_fab   0 OKAY, 1 ERROR
peer_tx_valid          out   1      clk_l2    one outgoing flit this cycle
peer_tx_flit           out   128    clk_l2    outgoing flit
peer_tx_credit         in    1      clk_l2    one credit returned by the adapter
peer_rx_valid          in    1      clk_l2    one incoming flit this cycle
peer_rx_flit           in    128    clk_l2    incoming flit
peer_rx_credit         out   1      clk_l2    one credit returned to the adapter
peer_link_en           out   1      clk_l2    link usable (always-on output)
pwr_peer_req           out   1      clk_l2    request for the VDD_PEER rail
pwr_peer_ack           in    1      async     the rail is up
scan_en                in    1                scan shift enable
scan_mode              in    1                scan test mode
scan_in                in    19     shift     chains 0 to 15 through the partitions, 16 to 18 top
scan_out               out   19     shift     chain outputs
=====================  ====  =====  ========  ==========================================

``scan_out`` is tied low in the RTL. The chains are stitched after synthesis
and exist only in the netlist.


Valid and ready
---------------

The slice ports and the sync port use the same handshake:

* A word is transferred on a rising edge of ``clk_l2`` at which valid and
  ready are both high.
* Once valid is high, it stays high and the data stays unchanged until the
  transfer. The sender must not withdraw or change a word. Hanley-RSP keeps
  this rule on its own outputs, and the testbench checks it.
* Ready may rise and fall in any cycle, whether valid is high or not. No
  ready output depends on the valid or data input of the same cycle.
* While the logic behind a port is in reset, and until it can take a word,
  its ready output is low and its valid output is low.

The L2 reset reaches the slices through a short pipeline. After ``rst_l2_n``
falls, every valid and ready output on ``clk_l2`` is low within 8 cycles and
stays low for the rest of the reset.

After ``rst_l2_n`` is released, ``sync_req_ready`` rises within 16 cycles of
``clk_l2``. ``slc_dirty_ready`` and ``slc_wbc_ready`` stay low until the slice
has written zeros to all 64 rows of its tracker, and rise between 64 and 96
cycles after the release.


Slice interface
---------------

Dirty event (16 bits, L2 to Hanley-RSP):

=======  ======  ==================================================
Bits     Field   Meaning
=======  ======  ==================================================
[11:0]   line    line index in the slice (row = line[11:6], column = line[5:0])
[12]     kind    0 store, 1 clean
[15:13]          zero, ignored
=======  ======  ==================================================

A store event marks the line dirty. A clean event marks it clean. Events of
one slice take effect in the order in which they are transferred.

Flush request (24 bits, Hanley-RSP to L2):

=======  ======  ==================================================
Bits     Field   Meaning
=======  ======  ==================================================
[11:0]   line    line index in the slice
[13:12]  op      0 flush, 1 flush and invalidate, 2 invalidate all (3 is never sent)
[19:14]  entry   flush-table entry, 0 to FLUSH_ENTRIES-1, or 63
[23:20]          zero
=======  ======  ==================================================

An ``invalidate all`` request carries line 0 and entry 63. A slice has at
most FLUSH_ENTRIES line requests and one ``invalidate all`` outstanding.

Writeback completion (16 bits, L2 to Hanley-RSP):

=======  ======  ==================================================
Bits     Field   Meaning
=======  ======  ==================================================
[5:0]    entry   entry index of the request answered (63 answers ``invalidate all``)
[15:6]           zero, ignored
=======  ======  ==================================================

The L2 and its model in the testbench must keep this contract:

* Every flush request is answered by exactly one completion with the same
  entry index, about 320 cycles after it was accepted. Completions may come
  in any order. A completion for an entry with nothing outstanding is a fault
  of the L2, and the slice's behaviour is then undefined.
* ``flush`` writes the line back if it is dirty. ``flush and invalidate``
  writes it back if it is dirty and then drops it. A line that is not in the
  L2 is answered at once.
* ``invalidate all`` first writes back every line of the slice that is still
  dirty, then drops every line, and then returns its one completion.
* A clean event is sent only after the L2's own writeback of the line has
  reached memory, and only if no store has hit the line since that writeback
  began.

The L2 may hold ``slc_flush_ready`` low for as long as it needs.

When requests meet on one line or row, the outcome is as follows.

* **A store and a completion on one line.** Whatever their order, the line is
  dirty afterwards and is flushed by the next pass. A store that is matched
  while the line's entry is in flight marks the entry, and the completion
  then frees the entry without clearing the line. This holds also when the
  store and the completion are handled in the same cycle.
* **A store and a clean event on one line.** They arrive on the same port, so
  the later one decides.
* **A store and a walker read on one row.** The walker sees every write to
  the row that was made before its read, including those still in the write
  buffer. A store made while the row is being read may or may not be seen by
  it. If it is not seen, the row stays marked in the summary, so the line is
  flushed by this pass or the next. Both are correct.
* **A store in the cycle in which a pass copies the summary row.** The store
  belongs to that pass and its line is flushed before the pass reports done.
  A store one cycle later belongs to the next pass.
* **A store to a line with a flush in flight, before a pass starts.** The
  line is flushed once more by the pass, because the writeback in flight may
  not hold the new data.
* **A completion while the walker holds the line's row.** If the line's
  entry completes after the walker has read the row but before it picks the
  line, the line can be flushed once more although it is already clean. The
  extra flush is answered like any other.

Seen from the ports, a promotion covers every store that was transferred on
a slice port before the cycle in which the promotion's sync request was
transferred. Each such line, if still dirty, gets a flush (or a flush and
invalidate) whose completion arrives before the promotion's response. A
store transferred later may be covered by this promotion or by the next. In
the same way, an inbound REQ covers every store transferred before the cycle
in which the REQ flit arrived on ``peer_rx_valid``.


Sync port
---------

Sync request (64 bits, fabric to Hanley-RSP):

=======  ==========  ==============================================
Bits     Field       Meaning
=======  ==========  ==============================================
[7:0]    requester   requester id
[23:8]   tag         returned unchanged
[25:24]  kind        0 fence, 1 acquire, 2 release, 3 acquire-release
[26]     scope       0 local, 1 remote
[63:27]              zero, ignored
=======  ==========  ==============================================

Sync response (64 bits, Hanley-RSP to fabric):

=======  ==========  ==============================================
Bits     Field       Meaning
=======  ==========  ==============================================
[7:0]    requester   from the request
[23:8]   tag         from the request
[25:24]  kind        from the request
[26]     scope       from the request
[27]                 zero
[29:28]  status      0 done, 1 local_only, 2 peer_lost, 3 disabled
[63:30]              zero
=======  ==========  ==============================================

Every request gets exactly one response. A local-scope request of any kind is
a local fence and is answered with status 0. A remote-scope request of any
kind is a promotion. While ``CTRL.enable`` is 0, a remote-scope request is
handled like a local fence and answered with status 3.

The statuses of a promotion are:

==========  ================================================================
Status      Meaning
==========  ================================================================
done        the local passes and every expected peer finished
local_only  the local passes finished, and at least one expected peer was
            left out because the peer region was not on when the peer phase
            started, or began to drain before the request to that peer was
            sent (picked by the collector for the broadcast engine)
peer_lost   the local passes finished, and an expected peer had not answered
            when the peer wait time-out expired, or when the peer region
            powered down
disabled    ``CTRL.enable`` was 0 when the request was accepted
==========  ================================================================

When both of the conditions for ``local_only`` and ``peer_lost`` hold,
``peer_lost`` is reported.

**Fence timing.** Count the first cycle in which ``sync_req_valid`` is high
for a local fence as cycle 0. Without contention, ``sync_rsp_valid`` for that
fence is high no later than cycle 4. A fence meets contention only when:

* it matches the requester id of a promotion in a slot or in the parking
  queue,
* ``sync_rsp_ready`` is low,
* the parking queue or the fence wait table is full,
* an aged promotion answer takes its turn, or
* an aged fence from the wait table takes its turn.

One answer a cycle goes to the response port, in this order of priority:

#. a promotion answer that has waited 16 cycles, once
#. an answer from the fence wait table that is ready and has waited 16
   cycles, once
#. a fresh fence
#. the ready entries of the fence wait table, round robin
#. promotion answers

A fresh fence that loses its turn, or finds the response port stalled, moves
to the fence wait table and is answered from there.

``sync_req_ready`` is registered and does not depend on the kind of request.
Any request may need a place in the parking queue (16 promotions) or in the
fence wait table (8 fences). Ready is low in reset, and whenever the parked
requests, or the fence wait table with the fence in its compare stage, would
be full with the requests already taken. A full set of 16 promotion slots
does not lower it. Besides the wait table, the response port holds two
answers (its output and skid registers). While ``sync_rsp_ready`` is held low
and no promotion answer is pending, the port therefore takes ten fences that
wait for no promotion, but only eight that each wait for one.

**Ordering.** Responses can leave in a different order from their requests.

* A local fence and a promotion of the same requester: a fence is answered
  only after every promotion of its requester that was accepted before it
  has completed. The order of their responses on the port is free, so the
  fence's response may leave first. A promotion accepted after the fence
  does not hold the fence up.
* Two promotions of the same requester run independently, and their
  responses may come in either order. A requester that needs them ordered
  waits for the first response.
* Fences of different requesters do not wait for each other, unless the
  fence wait table is full.
* Answers share the response port in the order of priority above.


Peer interface
--------------

Peer flit (128 bits, both directions):

========  ==========  ==============================================
Bits      Field       Meaning
========  ==========  ==============================================
[1:0]     type        0 REQ, 1 ACK, 2 MARK, 3 MARK_ACK
[3:2]     source      chiplet id of the sender
[5:4]     dest        chiplet id of the receiver
[9:6]     slot        promotion slot of the chiplet that sent the REQ (REQ and ACK)
[10]      gen         generation of that slot (REQ and ACK)
[11]                  zero
[19:12]   epoch       link epoch (MARK and MARK_ACK only, else 0)
[127:20]              zero
========  ==========  ==============================================

The chiplet's own id is ``CTRL.chiplet_id``. Peer index k (0 to 2) is the
k-th other chiplet in increasing id order. For example, chiplet 1 has the
peers 0, 2 and 3 as peer indexes 0, 1 and 2.

**Flits and credits.** A flit is sent in every cycle in which
``peer_tx_valid`` is high. There is no ready. The TX side sends only while it
holds a credit, and each flit uses one. Each cycle with ``peer_tx_credit``
high returns one credit. In the other direction the adapter sends a flit with
``peer_rx_valid`` only while it holds a credit from us, and we return one
credit on ``peer_rx_credit`` for every flit that the RX queue frees.

``peer_link_en`` tells the adapter that the link is usable. While it is low,
the adapter delivers no flit, accepts none, and keeps its credit counts at
their reset value of zero. When it rises, the TX credit count starts at zero
and the adapter returns its own buffer depth, one credit per cycle. The TX
credit count is 8 bits wide, so the adapter's buffer must hold at most 255
flits. The RX side returns its 128 credits, one per cycle. Flits that the
adapter holds when ``peer_link_en`` falls may be dropped or delivered after
it rises again. The link synchronization below makes both safe.

While the peer region is off, its outputs are clamped to zero:
``peer_tx_valid``, ``peer_tx_flit`` and ``peer_rx_credit`` are low.

**Messages.**

* A peer phase of promotion slot s sends one REQ, with slot s and the slot's
  generation, to each expected peer (``CTRL.peer_mask``, sampled when the
  phase starts). At most four REQs are unanswered to one peer. A fifth waits
  until an ACK from that peer answers one of them.
* A REQ from a peer takes one of the four inbound slots kept for that peer,
  starts a flush-and-invalidate pass in all 32 slices, and is answered with
  one ACK, with the same slot and generation, once the four partitions are
  done.
* After each power-up of the peer region, when ``peer_link_en`` rises, the
  region sends all three peers a MARK with a new link epoch, whatever
  ``CTRL.peer_mask`` holds. Until the MARK_ACK of that epoch has arrived from
  a peer, ACKs from that peer are dropped and REQs to that peer wait. When it
  arrives, the count of unanswered REQs to that peer restarts at zero. The
  epoch advances at every synchronization and is kept on the always-on
  side.
* A MARK from peer k is answered with a MARK_ACK of the same epoch. It is
  sent only once all of our inbound slots for peer k are idle, with their
  ACKs already in the TX queue ahead of it.
* While the region drains for a power-down, REQs from peers are still taken
  and answered as above. The drain does not end until ``peer_rx_valid`` has
  been low for two cycles, so every flit taken while ``peer_link_en`` is
  high is handled before it falls.
* A peer wait is bounded by ``PEER_TIMEOUT``, counted from the start of the
  peer phase. When it expires for a slot, ``ERROR`` bit 2 is set, and every
  slot that still waits for a peer that this slot waits for gives that peer
  up, goes on waiting for its other expected peers until they answer or its
  own time-out expires, and then ends with ``peer_lost``. The link to each
  peer given up is synchronized again with a MARK of a new epoch, as after a
  power-up. This happens whether or not that link was synchronized, and a
  wait on a peer that is not synchronized can only end this way, since no
  REQ goes to it.
* At most one MARK to each peer is in the TX queue and the TX port register.
  A new MARK to a peer waits until the one before it has been sent, and
  then carries the newest epoch. Only the MARK_ACK of the newest MARK
  synchronizes the peer. After a time-out, a MARK_ACK of an earlier MARK is
  dropped, also while the new MARK still waits to be sent.

**Meeting cases.**

* **A late ACK of an older generation, or of a REQ given up by time-out.**
  Every give-up, by time-out or by power-down, is followed by a new link
  synchronization with that peer. The ACK of every REQ sent before it
  arrives before the new MARK_ACK and is dropped, so a late ACK never
  completes a newer promotion, even when the slot has been used again with
  the same generation.
* **An ACK before link synchronization.** It is dropped without an error,
  since it can only belong to a REQ sent before the last power-down or
  time-out.
* **A time-out while the link waits for its MARK_ACK.** The MARK or its
  answer may have been lost in the peer's power-down, so a new MARK of a new
  epoch is sent. A MARK_ACK of the earlier epoch that still arrives is
  dropped without an error. Two or more time-outs while a MARK to the same
  peer is still queued send one more MARK, with the epoch of the last one.
  ``PEER_TIMEOUT`` must be longer than a peer takes to answer a MARK (at most
  its four inbound passes for us, as for a REQ). Otherwise each promotion
  expecting that peer replaces the MARK before its answer arrives, and the
  link comes up only once no promotion waits for that peer.
* **A REQ while the four inbound slots for its peer are busy.** A peer that
  keeps the four-REQ limit never causes this. If it happens, the REQ waits at
  the head of the RX queue until one of the peer's slots finishes. The flits
  behind it wait, and none is lost.
* **A REQ while the region is draining.** It is taken and answered like any
  other. A drain that peers keep busy with new REQs ends by its time-out.
* **A REQ whose pass outlasts the region.** If a drain ends by its time-out
  while an inbound slot's pass still runs, the pass completes, the slot is
  freed without an ACK and ``CNT_INBOUND`` does not count it. This holds also
  when the region is on again by the time the pass ends. The peer ends its
  wait with its own time-out.
* **Unexpected flits.** These flits are dropped and set ``ERROR`` bit 0:

  * a flit whose dest is not our id, or whose source is our own id
  * a flit with bit 11 or any of bits 127:20 set
  * a REQ or ACK with a nonzero epoch
  * an ACK from a synchronized peer that answers no REQ outstanding to that
    peer (slot and generation), a repeated ACK among them. It changes no
    count and no slot.

  These are dropped without an error: an ACK from a peer that is not
  synchronized, and a MARK_ACK that does not answer the newest MARK to its
  peer. The ACKs of REQs given up arrive before the MARK_ACK of the new
  epoch, while the peer is not synchronized.


Peer power
----------

``pwr_peer_req`` asks the package regulator for VDD_PEER. ``pwr_peer_ack``
reports that the rail is up, and is synchronized by two flops of ``clk_l2``.
They form a four-phase handshake:

1. ``pwr_peer_req`` rises only while the synchronized ``pwr_peer_ack`` is low.
2. The region is powered up only after the synchronized ``pwr_peer_ack`` is
   high.
3. ``pwr_peer_req`` falls at the end of a power-down, when a power-up that
   still waits for the acknowledge is withdrawn, and in an L2 reset.
4. A new power-up can start only once the synchronized ``pwr_peer_ack`` is
   low again. After a power-down, or a power-up that is withdrawn, the region
   counts as off only then.

``peer_link_en`` rises one cycle after the region has come out of reset
after a power-up, and falls at the end of a drain, in the cycle in which the
clamps close.

An L2 reset switches the region off at once: the clamps close, the region
reset is held, its clock gate closes, and ``peer_link_en`` and
``pwr_peer_req`` fall. No drain is made. After the reset the region stays off
until software asks for power again. ``PEER_STATUS.state`` reads 0 from the
reset on, also while ``pwr_peer_ack`` is still high, and a power request then
waits until the synchronized acknowledge is low.

While ``scan_mode`` is high, ``pwr_peer_req`` is high and the region's clock
gate is open, driven directly from the pin. The clamps are transparent while
both ``scan_mode`` and ``pwr_peer_ack`` are high, and on otherwise. Shifting
must start only once ``pwr_peer_ack`` is high, and ``pwr_peer_ack`` must stay
high until ``scan_mode`` falls.


AHB-Lite port and registers
---------------------------

The port is an AHB-Lite slave with zero-wait address phases. An access starts
when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. SEQ is
treated as NONSEQ, and IDLE and BUSY transfers get OKAY with no wait state.
Every register is a 32-bit word at ``ahb_haddr[11:2]``, and
``ahb_haddr[1:0]`` is ignored. An access with ``ahb_hsize`` other than 2
(word) ends with the ERROR response below and is not forwarded to the
registers. ``ahb_hburst`` and ``ahb_hprot`` are ignored, so a burst is taken
as a series of single accesses.

The registers are in the ``clk_l2`` domain. Each access crosses to it and
back, so its data phase has wait states (``ahb_hreadyout`` low, ``ahb_hresp``
0). While the L2 domain is out of reset an access ends within 12 cycles of
``clk_fab`` with ``ahb_hreadyout`` high and ``ahb_hresp`` 0. A write ends
only after the L2 side has performed it. A read returns the L2-side value at
the time the L2 side performs it, on ``ahb_hrdata`` in the last cycle of the
data phase. Reads have no side effects.

While the L2 domain is in reset, an access ends with the two-cycle ERROR
response: a cycle with ``ahb_hreadyout`` low and ``ahb_hresp`` 1, then a cycle
with both high. The access is not performed. The fabric side counts the L2
domain as in reset from the assertion of ``rst_l2_n`` until about three
``clk_fab`` edges after it rises, so an access in that time also gets ERROR.

While ``rst_fab_n`` is low and no access arrives, ``ahb_hreadyout`` is high,
``ahb_hresp`` is 0 and ``ahb_hrdata`` is zero. The slave is held in reset up to the second
``clk_fab`` edge after ``rst_fab_n`` rises, and its side of the bridge up to
the third. An access whose address phase is at one of these three edges ends
with the two-cycle ERROR response and is not performed. An access from the
fourth edge on is performed normally. A master that is held in reset by the
same signal issues no transfer while ``rst_fab_n`` is low, so
``ahb_hreadyout`` stays high for the whole reset. An access that another
master starts while ``rst_fab_n`` is low also ends with ERROR.

An access during the reset of the other domain ends as follows.

* **``rst_l2_n`` asserted during an access.** The access ends with OKAY or
  ERROR and is never replayed. A write may have reached the register file
  before the reset, but the reset returns every register to its reset value,
  so nothing of it remains.
* **``rst_l2_n`` asserted or released within 6 cycles of ``clk_fab`` before
  an access starts.** The access ends with either ERROR or OKAY. If OKAY, it
  was performed once.
* **``rst_fab_n`` asserted during an access.** The access is dropped, and
  the fabric reset also clears the bridge's toggle state on the L2 side. An
  access whose toggle had already reached the L2 side may be performed, but
  only once. It is never performed again after the reset.
* **An access in the first cycle after either reset ends.** After
  ``rst_l2_n`` it ends with ERROR, since the fabric side still counts the L2
  domain as in reset. After ``rst_fab_n`` it also ends with ERROR, as above.
  In either case it is never merged with an access from before the reset.

The register map is given by byte offset. Unmapped offsets read 0, ignore
writes and answer OKAY.

======  ==============  ======  ===========  ===================================
Offset  Name            Access  Reset        Function
======  ==============  ======  ===========  ===================================
0x000   ID              RO      0x5253_5001  block identifier
0x004   CTRL            RW      0            enable, chiplet id, peer mask
0x008   PEER_CTRL       RW      0x0100_0000  peer region power and drain time-out
0x00C   PEER_STATUS     RO      0            power state and link state
0x010   PRECLEAN        RW      0x0000_0800  pre-cleaning
0x014   PEER_TIMEOUT    RW      0x0000_0400  peer wait time-out
0x018   ACTIVE_SLOTS    RO      0            promotion slots in use
0x020   CNT_PROMOTIONS  RO      0            promotions answered
0x024   CNT_LOCAL_ONLY  RO      0            promotions answered ``local_only``
0x028   CNT_PEER_LOST   RO      0            promotions answered ``peer_lost``
0x02C   CNT_FENCES      RO      0            local fences answered
0x030   CNT_INBOUND     RO      0            inbound peer requests acknowledged
0x03C   ERROR           W1C     0            error flags
======  ==============  ======  ===========  ===================================

Fields (bits not listed read 0 and ignore writes):

==============  =======  ==================  ==================================================
Register        Bits     Field               Function
==============  =======  ==================  ==================================================
CTRL            [0]      enable              0 answers every remote-scope request as disabled
CTRL            [2:1]    chiplet_id          own chiplet id, 0 to 3, takes a write only in state 0
CTRL            [6:4]    peer_mask           bit k set: peer index k is expected
PEER_CTRL       [0]      power               1 asks for the peer region on, 0 off
PEER_CTRL       [31:16]  drain_timeout       drain time-out in units of 16 cycles, counted in ticks of
                                             a free-running counter, so a time-out of N expires N-1 to
                                             N units after the drain starts. 0 ends the drain at once
PEER_STATUS     [2:0]    state               0 off, 1 powering up, 2 on, 3 draining, 4 powering down
PEER_STATUS     [3]      pwr_req             ``pwr_peer_req``
PEER_STATUS     [4]      pwr_ack             ``pwr_peer_ack`` after its synchronizer
PEER_STATUS     [5]      link_en             ``peer_link_en``
PEER_STATUS     [8:6]    link_synced         bit k: MARK_ACK of the current epoch seen from peer index k
PRECLEAN        [0]      enable              background flushes between passes
PRECLEAN        [13:8]   limit               entries that background flushes may use in each slice
PEER_TIMEOUT    [15:0]   timeout             peer wait time-out in units of 64 cycles, counted in ticks
                                             of a free-running counter, so a wait of N ends N-1 to N
                                             units after it starts. 0 disables it
ACTIVE_SLOTS    [15:0]   slots               bit s: promotion slot s in use
CNT_*           [31:0]   count               wraps at 2^32
ERROR           [0]      unexpected_flit     a flit was dropped as unexpected
ERROR           [1]      drain_timeout       a drain ended by its time-out with work left. A time-out
                                             of 0 with nothing to drain leaves the bit clear
ERROR           [2]      peer_timeout        a peer wait ended by its time-out
==============  =======  ==================  ==================================================

The counters are 32 bits wide and wrap. A counter counts each answer once,
when the answer is handed to the output stage of the sync port (or the ACK
to the TX side of the peer region), and shows it a few cycles later.
``CNT_FENCES`` counts local fences only. An answer with status ``disabled``
is counted by no counter. Writing 1 to an ``ERROR`` bit clears it. When an
error is raised in the cycle of a clearing write, the bit stays set.

``CTRL.enable`` is sampled when a request is accepted and ``CTRL.peer_mask``
when a peer phase starts, so a write affects later requests only. A
``PRECLEAN`` write takes effect in the slices a few cycles later. Background
flushes already issued complete normally. A limit of 0 issues none, and a
limit above FLUSH_ENTRIES allows the whole table.

**Chiplet id.** ``CTRL.chiplet_id`` takes a write only while
``PEER_STATUS.state`` is 0 (off) in the cycle in which the L2 side performs
the write. In any other state a CTRL write sets ``enable`` and ``peer_mask``
as usual and leaves ``chiplet_id`` as it was. A read of CTRL returns the id
in use, so software sees a refused write when it reads CTRL back. For
example, with the region on and the id at 1, a write of 0x75 (enable, id 2,
every peer) reads back as 0x73, and the peer traffic goes on with id 1. An
L2 reset clears the field in any state, as it clears the rest of CTRL.

To give the chiplet another id, software powers the region down, waits until
``PEER_STATUS.state`` reads 0, writes CTRL and then asks for power again. The
MARKs of that power-up already carry the new id. The state stays 0 while
``PEER_CTRL.power`` is 0, and a write ends only after the L2 side has
performed it, so a CTRL write that ends before the power request is always
taken.

Release 1.0 takes the write in every state. A new id written there while the
region is up is used at once, under the promotions in flight. The broadcast
engine takes the id as the source of every flit, derives each flit's
destination from the peer index with it, and uses it to decide whether a
received flit is ours and from which peer index it came. The peers are
therefore re-mapped. ACKs and MARK_ACKs from the real peers are dropped as
unexpected flits, the waits run to the peer time-out, and the promotions are
answered ``peer_lost``, or never while ``PEER_TIMEOUT`` is 0. On release 1.0,
software must write a new id only while the region is off, and must write
back the id it read whenever it writes CTRL to change ``enable`` or
``peer_mask``.

**A power request during a sequence.** A sequence that has started runs to
its end before ``PEER_CTRL.power`` is looked at again, with one exception.
A write of 1 during a drain lets the drain and the power-down finish, and the
region powers up again once the synchronized ``pwr_peer_ack`` is low. A
write of 0 while a power-up still waits for ``pwr_peer_ack`` withdraws the
request: ``pwr_peer_req`` falls and the region counts as off once the
synchronized acknowledge is low. A write of 0 after the region's clock has
started lets the region come up, send its MARKs, and then start a drain.

While the region is not on (``state`` other than 2), a peer phase expects no
peers and the promotion completes chiplet-local with ``local_only``, even
when ``CTRL.peer_mask`` is 0.


Partition ports
---------------

The partition's slice ports have the same meaning and field layouts as the
top's, for its eight slices (local slice s uses bit s and field s). All of
its ports are on ``clk_l2``. ``rst_l2_n`` of the partition is driven from a
flop in the top and is a synchronous input, active low.

=====================  ====  =====  ==================================================
Port                   Dir   Width  Function
=====================  ====  =====  ==================================================
clk_l2                 in    1      L2 clock
rst_l2_n               in    1      synchronous reset, active low
slc_dirty_valid        in    8      as at the top
slc_dirty_ready        out   8      as at the top
slc_dirty_event        in    128    as at the top
slc_flush_valid        out   8      as at the top
slc_flush_ready        in    8      as at the top
slc_flush_req          out   192    as at the top
slc_wbc_valid          in    8      as at the top
slc_wbc_ready          out   8      as at the top
slc_wbc_data           in    128    as at the top
prm_start_valid        in    1      one-cycle pulse: a pass start
prm_start_num          in    6      number of the start
prm_start_inval        in    1      1: the start asks for a flush-and-invalidate pass
prm_done_num           out   6      number of the oldest start that every slice has finished
cfg_preclean_en        in    1      ``PRECLEAN.enable``
cfg_preclean_limit     in    6      ``PRECLEAN.limit``
scan_en                in    1      scan shift enable
scan_mode              in    1      scan test mode
scan_in                in    16     scan chain inputs, west edge
scan_out               out   16     scan chain outputs, east edge
=====================  ====  =====  ==================================================

The top numbers its starts 1, 2, 3 and so on after reset, wrapping at 64,
and sends them in that order. The partition takes a start in every cycle and
has no ready. Each slice keeps the newest start number it has received and
whether any start since its last pass began asked for invalidation. A pass
takes both when it begins, and when it is done the slice reports that
number. ``prm_done_num`` is the oldest of the eight slices' numbers, judged
by its distance behind the newest start received, modulo 64. It is 0 after
reset and only moves forward. No more than 28 starts are ever outstanding, so
the top can compare numbers modulo 64. For example, with start 62 sent and
``prm_done_num`` at 60, starts up to 60 are finished and 61 and 62 are not.

``prm_start_*`` and ``cfg_*`` come from band flops of the top, and
``prm_done_num`` goes to one.


Figures printed by the testbench
--------------------------------

The ``workload`` run prints three lines:

* ``FIGURE drain_lines_per_kcycle N``: the completions accepted in the
  chiplet per 1,000 cycles of ``clk_l2``, over a window in which every slice
  has a promotion with more dirty lines than FLUSH_ENTRIES, and the L2 model
  answers every flush 320 cycles after it was accepted.
* ``FIGURE flush_entries N``: FLUSH_ENTRIES.
* ``FIGURE fence_grant_cycles_max N``: the longest time in cycles from the
  first cycle of ``sync_req_valid`` of a local fence to its response, over
  fences without contention.

The limits are ``drain_lines_per_kcycle`` / ``flush_entries`` of at least 97
and ``fence_grant_cycles_max`` of at most 4.
