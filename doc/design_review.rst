Design review
=============

The plan was reviewed before design work began, by working concrete cases
through it. Findings R1 to R14 come from the first review and S1 to S6 from a
second one. C1 to C3 are later changes, each with the case that led to it. C1
changes the slice pipeline and also gives the case that it brings. C2 was
found by the message model and C3 in the AHB slave's reset. E1 to E5 come
from the review of the release 1.1 engineering change, the chiplet id
interlock, and its ECO method. G1 to G5 come from the review of the 1.25 GHz
grade's plan. Each row gives
the failing case, its severity, the fix that the specification now carries
(or why there is none) and the test or run that covers it. Testbench runs are
given by their run names. The message model and the slice pipeline model run
with ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Stores and completions to different rows arrive every cycle. Two rows
       enter the write buffer per cycle and one leaves, and the four events
       already past the ports cannot stall, so a set write is lost and a
       dirty line is never flushed.
     - serious
     - Six rows, with both ready outputs low at three or more.
     - pipeline model, ``store_storm``
   * - R2
     - With one pass waiting for its flushes and none walking, background
       flushes take the waiting pass's epoch. Under steady stores one of
       them is always in flight, so that pass and every promotion behind it
       hang.
     - serious
     - Background flushes only while no pass is outstanding and no start is
       waiting.
     - pipeline model with pre-cleaning on, ``preclean``
   * - R3
     - Five back-to-back remote requests send five REQs to a peer that has
       four inbound slots for us, and the fifth is lost or blocks its RX
       queue.
     - serious
     - The broadcast engine holds a REQ while four are unanswered to that
       peer, and the RX queue has a ready towards the collector.
     - message model, ``remote_burst``
   * - R4
     - A slot waits on a slow peer while inbound requests from the other
       peers use up more than 32 start numbers. The 6-bit compare then reads
       "not reached" and the slot hangs.
     - serious
     - The collector latches a local phase as done in the first cycle the
       compare holds.
     - ``late_peer``
   * - R5
     - A store to a clean row is in E1 in the cycle in which a pass copies
       the summary row. The row misses the pass, and the promotion is
       answered with the line dirty. A background entry of that line is also
       not marked stale.
     - serious
     - Bypass B5 adds that store's row to the copy and its matches to the
       stale marking.
     - pipeline model, ``store_storm``
   * - R6
     - With all 16 slots taken, ready was low for every request, so a local
       fence waited hundreds of cycles though nothing matched it. A fence
       that matched a slot also held up unrelated fences behind it.
     - serious
     - A parking queue of 16 promotions, a fence wait table of 8, and the
       fence figure counted from the first cycle of ``sync_req_valid``.
     - ``fence_contention``
   * - R7
     - On a remote release a clean peer invalidates and answers at once, then
       refills one of our dirty lines from memory before our flush reaches
       it, and later reads the stale line after acquiring the flag.
     - serious
     - Phases in order: a release flushes locally before the peers, an
       acquire has the peers flush before a local flush-and-invalidate pass.
     - message model, ``fast_peer``
   * - R8
     - Power-up released the clamps before any clock edge under reset, so
       unknown valids left the region through open clamps.
     - serious
     - Open the clock gate with the reset held and the clamps on, hold the
       reset 16 cycles, release the clamps, then the reset.
     - four-state power-off simulation, ``power_cycle``
   * - R9
     - Power-down with a REQ in the RX queue or an inbound slot still
       flushing lost it. A slot that had not sent its REQs ran to the
       time-out, and the adapter kept stale credit counts after power-up.
     - serious
     - ``peer_link_en``, a drain before the clamps close, ``local_only`` for
       peers not yet sent to, and a credit restart when ``peer_link_en``
       rises.
     - message model, ``power_cycle``
   * - R10
     - Under round-robin, a promotion answer that wins in the fence's
       response cycle pushes the fence to cycle 5.
     - minor
     - Fence answers have priority. A promotion answer that has waited 16
       cycles goes first once, which counts as contention.
     - ``workload`` (fence figure), ``fence_contention``
   * - R11
     - A write's toggle reaches the L2 side, then ``rst_l2_n`` alone is
       asserted, and after it the held toggle looks new and the write is
       repeated. ``rst_fab_n`` alone does the same the other way.
     - minor
     - Each bridge half synchronizes the other's reset and holds its toggles
       while either domain is in reset.
     - ``resets``
   * - R12
     - After reset the summary row is zero but the SRAM holds unknown bits,
       so the first store to a row makes the walker flush lines that were
       never stored.
     - minor
     - The tracker writes zeros to all 64 rows before its ports become ready.
     - ``resets``, four-state reset simulation
   * - R13
     - With W = 307 um and a bump grid from the die origin, the region held
       one VDD_PEER site or none.
     - minor
     - The grid is anchored at the notch corner and the region's edges follow
       it, with at least two VDD_PEER sites inside, counted by query.
     - floorplan check in CI
   * - R14
     - Taking port budgets from the clock pin, about 335 ps of clock latency
       to the slice port registers left 35 ps for slice outputs.
     - not a fault
     - No change. Budgets count from the mean clock arrival at the port
       registers, so insertion delay cancels. The spread around the mean is
       held by the clock check and the skew between levels by flat timing.
     - sign-off clock check, flat timing
   * - S1
     - On a flush-and-invalidate pass, a store made after the summary copy
       is not flushed, and the closing ``invalidate all`` drops the line
       with its only copy of the data.
     - serious
     - The L2 contract: ``invalidate all`` writes back every line still
       dirty before dropping the lines, and completes after that.
     - pipeline model, ``store_storm``
   * - S2
     - The L2 writes a line back by itself, a store hits it during the
       writeback, and the clean event then clears the bit of the newer
       store, so the next release skips the line.
     - serious
     - The L2 contract: a clean event only after the writeback reached
       memory, and only if no store hit the line since it began.
     - pipeline model, ``store_storm``
   * - S3
     - A chiplet lowers ``peer_link_en`` with a peer's REQ still undelivered.
       The peer waits forever, and the chiplet's own drain cannot receive the
       ACKs it waits for, since the adapter's credits are held at zero.
     - serious
     - Drain with the link up and credits running, lower ``peer_link_en``
       last, and bound every peer wait by ``PEER_TIMEOUT`` with
       ``peer_lost``.
     - message model, ``late_peer``, ``power_cycle``
   * - S4
     - A slot ends ``peer_lost`` on a power-down, is used again after
       power-up with the same generation, and the peer's late ACK for the
       old REQ completes the new promotion before the peer has flushed.
     - serious
     - MARK and MARK_ACK after every power-up and every peer wait
       time-out, answered by the peer only after the ACKs of all earlier
       REQs. ACKs from that peer are dropped and REQs to it held until
       then.
     - message model, ``power_cycle``
   * - S5
     - Power-down lowers the request without waiting for the acknowledge to
       fall. A quick power-up sees the old acknowledge and opens the clamps
       while the regulator removes the rail.
     - serious
     - Four-phase handshake: the region counts as off, and may power up
       again, only once the synchronized acknowledge is low, also after an
       L2 reset.
     - four-state power-off simulation, ``power_cycle``
   * - S6
     - In scan shift the power controller's flops carry pattern data, so
       ``pwr_peer_req`` toggles and the regulator can remove VDD_PEER while
       chain 18 shifts.
     - serious
     - While ``scan_mode`` is high the pin forces ``pwr_peer_req`` high and
       the region's clock gate open. The clamps open once the
       ``pwr_peer_ack`` pin is high, so they never pass the unpowered
       region's outputs (gate-level ``scan_override`` from random start
       states found them open before the rail was up). Shifting
       starts after ``pwr_peer_ack`` is high.
     - ``scan_override``, gate-level at both levels
   * - C1
     - With B3 in W2, every column of the row read was compared with every
       entry and the results were combined, about 3,300 cells a slice, and
       the partition came out far above its estimate in trial synthesis.
       The change brings its own case: a line whose entry completes between
       the row read and W3 is flushed once more.
     - serious
     - B3 moves out of W2. W3 takes the lowest candidate into a pick
       register and registers its row compare with every entry, and W4
       compares the column, then drops the line or gives it an entry. The
       specification's cell counts give the sizes before and after. The
       extra flush is accepted, since it is answered like any other and
       never misses a store.
     - pipeline model, ``store_storm``
   * - C2
     - A's wait on B times out and A sends a new MARK. B takes it while
       draining, and its drain time-out powers it off before the MARK_ACK is
       sent. A sent no new MARK on a time-out while the link still waited
       for its MARK_ACK, so A's link to B stayed down until A's own region
       was power cycled, and every promotion expecting B ended
       ``peer_lost``.
     - serious
     - Every peer wait time-out sends a new MARK of a new epoch, also on a
       link that is not synchronized. A new MARK waits while the one before
       it to that peer is still in the TX queue, and only the MARK_ACK of the
       last MARK counts.
     - message model (broken rule 8), ``late_peer``
   * - C3
     - ``rst_fab_n`` rises and a master released by it writes at the first
       edge. The slave is still held by its reset synchronizer, its
       ``ahb_hreadyout`` is high from reset, and the write completes with
       OKAY without being performed.
     - minor
     - The slave's response flops work in reset. A transfer that arrives
       while the slave is in reset ends with the two-cycle ERROR response.
     - ``resets``
   * - E1
     - In 1.0 the six CTRL flops load on one condition and share one inferred
       clock gate. Synthesis of the patched RTL takes the two id flops off
       that gate (ours puts them on the free clock with a feedback
       multiplexer, the case expected a gate of their own), and copying that
       cone moves two sinks of the released clock tree. Qualifying the shared gate with the
       state instead would lose a write of ``enable`` in state 2.
     - serious
     - The shared gate stays. Each id flop gets a hold multiplexer on D that
       keeps its value unless the region is off or the reset is asserted.
     - ECO sign-off (frozen ``clock_tree``), the ECO targets script (no
       clock gate added), equivalence with the patched RTL
   * - E2
     - Spare cells spread over the top's core land in free sites of the peer
       region's box, on VDD_PEER rows, and the region supply check fails them
       as always-on cells inside the region.
     - serious
     - Always-on spares stay outside the box. Any spares inside it belong to
       the region, on VDD_PEER, and the check counts them with it.
     - region supply check on the ECO database
   * - E3
     - The testbench's register shadow and peer models take the id from
       every CTRL write. A refused write (a new id in state 2) leaves the
       design at the old id while the peer models address the new one, so
       the directed case fails by construction. The reset sweep's first CTRL
       write also lands in state 2 with traffic running.
     - serious
     - The shadow takes the id from a read of CTRL after the write and
       checks that it changed only in state 0. The reset sweep stops traffic
       and powers the region down before it writes CTRL.
     - directed interlock case in ``power_cycle``, ``resets``, from random
       start states
   * - E4
     - The router moves wires beside the nets that it routes, so the
       partition's spare ties can move its clock and port wires. The top's
       timing then rests on the partition's 1.0 views, which no longer
       describe the ECO layout.
     - serious
     - The partition's views are written again from its ECO database and
       compared with those of 1.0. The top reads them and the partition's
       new GDS.
     - partition ECO sign-off, top levels check, flat timing on the new
       views
   * - E5
     - Taking the state straight from the power controller's flops, which
       the plan places beside the peer region, adds about 250 um of
       unbuffered wire per bit to the register block at the west edge.
     - minor
     - The new gates take the state from nets that already reach the
       register block's read path.
     - electrical checks of the top's ECO sign-off
   * - G1
     - The partition is at 61.9% of its outline with its spares, about 1% of
       cell area from 62%. Mapping the whole partition for delay, upsizing
       and hold buffers all add area, and swapping the walker's flops to
       SLVT costs about one hold buffer per scan hop.
     - serious
     - An area budget per partition (0.5 points, about 2,000 cells). The
       log-depth prefix is asked for by a synthesis constraint on the
       candidate clear alone, repair swaps flops to LVT at most, and the
       utilization and cell targets run after every round.
     - partition rounds g1 to g7 (61.93%, 82,707 cells in g7), grade
       targets
   * - G2
     - The own target scripts read the 892 ps constraints, the 1.12 GHz
       sign-off folders and a 45 ps skew bar, so on the grade's layouts
       flat timing would pass at the wrong period.
     - serious
     - The grade's targets take its constraints, sign-off folders and
       40 ps bar (``make grade_targets``).
     - fault case: flat timing of the 1.1 layouts at 800 ps misses by
       79.8 ps (``grade_targets_faults``)
   * - G3
     - The locked macro powers are 1.12 GHz figures, and VDD_PEER has the
       least IR margin.
     - minor
     - The grade's limits scale them to 1.7 and 2.8 mW.
     - top sign-off ``so-top-rec20``: VDD_PEER 1.61% of 1.8%; 2.01% of 3%
       in the IR sum (t20 targets)
   * - G4
     - A threshold swap in either clock tree moves the insertion delay
       differently at SS and FF, which the cross-level skew measures at SS
       alone.
     - minor
     - Repair holds every clock gate after the tree is built, tree buffers
       stay LVT, and clock skew is judged at SS and FF.
     - grade clock skew target at both corners on t20 (port registers
       37.0 ps at SS, 20.0 ps at FF from the flat mean); the top's
       sign-off port skew 33.9 ps at SS (``so-top-rec20``)
   * - G5
     - At 800 ps against 2.0 ns the bench's clocks repeat every 4 ns, and
       the bench is near its 40 s bar.
     - minor
     - None needed: the locked bench passes all twelve runs at 800 ps.
     - partition sign-off ``so-part-rec2`` (33.6 s), top ``so-top-1``
       (31.5 s); both levels' bench passes in ``so-part-rel12`` and
       ``so-top-rec20``
