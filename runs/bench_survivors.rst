Testbench against the top's surviving mutants
=============================================

The whole top sign-off ``hanley_rsp-signoff-4`` passed its mutant bars with
27 of 30 mutants caught over all modules and 14 of 20 in control logic, the
second exactly at its bar. Each survivor was traced to the rule of the
specification that it breaks at the ports, and the testbench (f285b73) checks
that rule where a run reaches it. ``hanley_rsp-signoff-5`` then caught 28 of
30 and 18 of 20, but left three draws to chance or uncaught, because no run
made the timing that they need. The testbench of 253c939 gives each of them a
directed part of a run. The RTL and the draw are unchanged.

What the bench checks now
-------------------------

=====  ===============================================  ==================================================
Draw   Survivor                                         Rule now checked, and the run that catches it
=====  ===============================================  ==================================================
95     flush table count ``used + 1`` constant          with pre-cleaning on and no pass open, every slice
       inverted (u_part1, slice 4)                      with dirty lines sends background flushes, at most
                                                        ``PRECLEAN.limit`` in flight, judged per slice
                                                        (``preclean``)
100    walker ``inval_all_epoch`` inverted              a flush-and-invalidate pass stays open until its
       (u_part3, slice 4)                               invalidate-all completes, so no background flush
                                                        goes out before then; the L2 model now answers the
                                                        invalidate-all 200 cycles after the last line
                                                        (``preclean``)
98     collector ``P_PEER`` case of ``promo_lost``      sixteen acquires wait on a peer that never answers;
       inverted                                         the first time-out gives that peer up in every
                                                        slot, held REQs included, so all end ``peer_lost``
                                                        (``remote_burst``)
110    partition controller pair choice inverted        ``prm_done_num`` follows the slice furthest behind,
       (u_part1)                                        with one partition lagging at a time
                                                        (``slow_slices``)
3      tracker clear of one bit of a row lost           a clean event whose clear reaches the write buffer
       (u_part0, slice 1, bit 53)                       as the walker starts to read the line's row is
                                                        seen by that read (B2), so the clean line is not
                                                        flushed (``store_storm``)
26     flush table entry epoch inverted                 a pass is outstanding until its last flush has
       (u_part2, slice 4, entry 10)                     completed, in whatever order the L2 answers, and
                                                        no background flush leaves before then
                                                        (``preclean``)
90     collector ``req_dropped`` stuck at 0             a REQ still in the collector's output register
                                                        when its peer is given up is dropped, also while
                                                        the broadcast engine cannot take it, so no REQ
                                                        reaches that peer before its new MARK_ACK
                                                        (``remote_burst``)
=====  ===============================================  ==================================================

Two more checks came with f285b73: a REQ that no open promotion still owes its
peer fails the run (the peer link model), and in ``late_peer`` a second
acquire that still waits for another peer when the first one's time-out gives
up peer 0 must end ``peer_lost``.

The directed parts of 253c939
-----------------------------

**Draw 3** (``store_storm``, ``clean_at_row_read``). The mutant keeps one bit
of the clear that sits at the head of the write buffer while W1 merges the
row. That happens only when a clean event of the line reaches E1 in the very
cycle in which the walker reads its row from an empty buffer. Each round
stores three lines in row 20 and one line in row 21 of every slice and issues
a release with no peers, so the walker reads row 21 two cycles after row 20.
The clean event for the row 21 line is timed to reach E1 in that cycle, and
the existing clean-flush check then rejects a flush of the line that follows
the three flushes of row 20. The offset is taken again in every round from
the first flush of row 20, five cycles after its read. Over 64 rounds every
slice cleans each column once.

**Draw 26** (``preclean``, ``late_entry_passes``). The mutant makes the slice
count one entry in the next pass's epoch, so its pass ends early whenever that
entry is the last to complete. The L2 model may now answer in the order in
which completions fall due (the interface allows any order), and answers one
entry of each slice 50 cycles after the others. Each round stores 20 lines in
rows 0 to 7 of every slice, issues a release and, once every slice has sent a
flush, switches pre-cleaning on and stores two lines in rows that the pass
does not walk. A flush of those lines while a flush of the pass is in flight
fails the run. Over 20 rounds each entry of every slice is the late one. A
first empty pass clears the summary bits that earlier traffic left on clean
rows, since a pass walks every row still marked there.

**Draw 90** (``remote_burst``, ``given_up_behind_acks``). The mutant keeps a
REQ in the collector's output register after its peer is given up, when the
broadcast engine's holding register is full in that cycle. Twelve inbound REQs
wait on held completions, so that once the L2 lets go, the ACKs of the last
ten block the TX queue for ten cycles. The wait of a first acquire on peer 1,
which drops REQs, expires inside that burst, while a second acquire's REQ to
peer 0 is in the holding register and its REQ to peer 1 in the output
register. Peer 1 holds its MARK_ACK, so a REQ that survives reaches it before
the link is synchronized and fails the run. The collector's time-out ticks
start two cycles after the L2 reset ends, which gives the expiry cycle, and
the completions and the second acquire are timed back from it (158 and 7
cycles, measured on the RTL). A sweep kept the check working from 155 to 161
cycles and from 5 to 10 cycles. The run fails if the REQ to peer 0 left
before the MARK to peer 1, which is how an expiry that misses the burst shows
at the ports.

Each check was first shown by hand: the mutation applied to a scratch copy of
the RTL, one run of the simulator on it, and the same run on the RTL.

=====  ================  ==========  ===================================================================
Draw   Run               RTL         Mutant
=====  ================  ==========  ===================================================================
3      ``store_storm``   BENCH PASS  slice 1 line 0x575 flushed in cycle 21014, clean since cycle 21005,
                                     after 3 requests from elsewhere
26     ``preclean``      BENCH PASS  slice 20 line 0xa1e flushed in the background while 1 flushes of
                                     the pass are in flight
90     ``remote_burst``  BENCH PASS  REQ to peer index 1 before its MARK_ACK arrived
=====  ================  ==========  ===================================================================

Results
-------

The new column comes from runs of the sign-off on 253c939, each with its own
output folder: ``top-bench`` and ``part-bench`` (``--only lock,design,bench``),
``top-mut`` and ``part-mut`` (``--only coverage,mutants``). The old column is
from the whole runs ``hanley_rsp-signoff-5`` and ``rsp_partition-signoff-8``
on f285b73.

=================================  ========================  ========================
Figure                             testbench f285b73         testbench 253c939
=================================  ========================  ========================
top mutants, all                   28 of 30                  29 of 30
top mutants, control               18 of 20                  19 of 20
partition mutants, all / control   30 of 30 / 20 of 20       30 of 30 / 20 of 20
top coverage, lines / branches     97.5% / 97.5%             97.7% / 97.8%
partition coverage                 100% / 100%               100% / 100%
simulation time, partition / top   27.8 s / 31.8 s           25.7 s / 25.6 s
gate-level runs, partition / top   24 of 24 / 24 of 24       not run
=================================  ========================  ========================

The simulation time is the CPU time of the twelve runs and moves with the
machine's load. The previous bench, run with ``--only bench`` a few minutes
before ``top-bench``, gave 22.2 s, and the new one 22.6 s in a run beside it.
The simulated time of the twelve runs grew from 140 us to 149 us, which
would take the whole sign-off's 31.8 s to about 34 s. The workload's three
figures are unchanged (1,973 lines per kcycle, 20 entries, 3 cycles).
Coverage now also reaches the collector's dropped-request branch and the
broadcast engine's drop of a REQ that arrives for a peer being synchronized
again.

The mutant report of ``top-mut``::

    PASS  coverage     3 of 3 items passed, 144 s
    PASS  mutants      2 of 2 items passed, 816 s
            note: survivor 21 (all): rtl/rsp_reset_sync.sv:10: u_ahb.u_fab_reset_l2.stage1 is never reset
            note: survivor 106 (control): rtl/rsp_collector.sv:545: the case match for 'if (slot_start_valid && (slot_start_slot == SLOT_W'(s))) begin' stuck at 1, in the logic of u_collector.promo_peer_next

The sign-off credits a mutant to the first run that fails. It lists draw 3
under ``store_storm``, where the random start state of the mutant runs lets
the older clean-flush case fire first (cycle 8633), and draw 26 under
``remote_burst``, where the mutant changes the timing of the passes enough to
fail the reach check of the draw 90 part. Run on the sign-off's own mutated
netlist with ``+max_errors``, ``store_storm`` also fails on draw 3 in its
directed part (cycle 21173), and ``preclean`` fails on draw 26 in its
directed part (slice 20, line 0xa1e).

Release runs
------------

The release runs on 4282ae1 (``rsp_partition-release-2`` and ``hanley_rsp-release-2``), with the
reach check of draw 90 as a note, give the partition 30 of 30 and 20 of 20 and the top 29 of 30 and
18 of 20, coverage 97.7% of lines and 97.8% of branches at the top, 30.2 s and 34.4 s of simulation,
and 24 of 24 gate-level runs at each level. The mutant report lists::

    note: survivor 21 (all): rtl/rsp_reset_sync.sv:10: u_ahb.u_fab_reset_l2.stage1 is never reset
    note: survivor 90 (control): rtl/rsp_collector.sv:265: the value after 'req_dropped = 1'b1;' stuck at 0
    note: survivor 106 (control): rtl/rsp_collector.sv:545: the case match ... stuck at 1

Draw 90 survives because the mutant runs start from a random state, from which the ACK burst misses
the expiry, so the dropped-REQ case is not reached. It was caught in ``top-mut`` only by the reach
check. From the RTL runs' reset state the directed part reaches the case, and the hand-applied
mutant fails there on the MARK_ACK check.

What stays
----------

- Draw 21 (the fabric reset's first synchronizer stage not reset) releases
  the L2 half's view of the fabric reset one ``clk_l2`` edge early. The
  fabric half is still held for two to three ``clk_fab`` edges, so no request
  toggle moves in that edge, and the specification gives the L2 half only a
  minimum hold, which still holds. It changes nothing at the ports.
- Draw 106 (``promo_peer_next`` written while idle) is rewritten on every way
  out of idle and read only later, so its idle value never reaches an output.
- The checks for draws 3 and 90 rest on cycle timing that the specification
  does not fix. Draw 3's offset follows the RTL from round to round, but
  draw 90's two offsets are constants. A change of the collector's or the
  band's latency needs them measured again.
- The reach check of draw 90 failed the partition's gate-level runs of
  ``remote_burst`` from two of their four start states (seed 1 and all ones)
  in the first release run. From those start states the flushes behind the
  held completions end sooner, and the ACK burst leaves 13 cycles ahead of
  the expiry (first ACK 83 instead of 96 cycles after the release), so the
  REQs are not held when peer 1 is given up. The timing is free under the
  specification, so the reach check now prints a note instead of failing,
  and the dropped-REQ case is reached only from the start states where the
  burst meets the expiry (the RTL runs' own, and seeds 2 and 3). The REQ and
  MARK_ACK checks stay on in every run. Draw 26, which the reach check had
  caught in ``top-mut``, is then left to ``preclean``'s directed part.
- The peer link model answers a MARK in the cycle in which the adapter
  forwards it, and takes flits delivered at an edge before the flits sent at
  it. A REQ that trails its MARK by a cycle or two then meets the MARK_ACK in
  the same edge and passes the MARK_ACK check. The first version of the
  draw 90 check passed on the mutant for this reason, which is why peer 1
  holds its MARK_ACK there. Elsewhere the check is still that lenient.

Release 1.1
-----------

The testbench patch of release 1.1 (``eco/tb.patch``) times the draw 90 part from events that the
bench sees: a release cleans the slices first, so the ACK burst follows the L2 release by a fixed
39 cycles, and the expiry follows from the MARK five cycles after the earlier peer 0 time-out and
from the first acquire's REQ to peer 1. The reach check fails again when the case is not reached.
A sweep of both offsets by four cycles either way still reached it. The patch also adds
``wait_table_turns`` to ``fence_contention`` for draw 6, which ``mutants-1`` of the patched bench
left alive: 1.0 had caught it only through the all-ones contents of an unused fence wait entry.
The part frees the eight wait entries one at a time, so that the next ready entry lies 1 to 8
places after the last one answered.

The release runs of 1.1 (``release11``) give the top 29 of 30 and 19 of 20, with draw 90 caught
by ``remote_burst`` and draw 6 by ``fence_contention``::

    note: survivor 21 (all): build/eco/src/rtl/rsp_reset_sync.sv:10: u_ahb.u_fab_reset_l2.stage1 is never reset
    note: survivor 106 (control): build/eco/src/rtl/rsp_collector.sv:545: the case match ... stuck at 1

Draws 21 and 106 keep the argument above. The partition gives 29 of 30 and 20 of 20, with one
survivor that 1.0 had caught in ``power_cycle``::

    20,all,survived,,"rtl/rsp_flush_table.sv:236: g_slice[3].u_slice.u_table.epoch[1] stuck at 1 in 'valid & epoch', in the logic of g_slice[3].u_slice.u_table.epoch_busy"

Draw 20 counts flush-table entry 1 as busy for pass epoch 1 whenever it is valid, so a pass of
epoch 1 waits for that entry's flush even when the entry belongs to epoch 0. It adds a wait and
never ends a pass early, so it can only make a promotion answer later. The entry always drains,
because no background flush starts while a pass is open. 1.0's ``power_cycle`` caught it through
timing that the interlock case changed (the regulator model is slower there). The specification
gives no bound on the time from the last flush of a pass's epoch to the pass's end, but it does fix
which flushes a pass waits for, and that is what the part below tests.

The patch adds ``older_pass_first`` to the end of ``preclean`` for draw 20. A pass is done when no
entry of its own epoch is left and the pass before it is done, so a flush of the pass that follows
it can never hold it up. Each slice flushes one line in a first pass and one more in a second pass
that begins while the first flush is out, so the second flush takes entry 1. The L2 model answers
entry 1 600 cycles late, and the first promotion must be answered while every slice's entry 1 is
still held. A second round puts one empty pass ahead, so that the older pass has epoch 1 in one of
the two rounds, which is the case that the mutant delays. With the mutant applied by hand to
slice 3 of a scratch copy of the patched RTL, ``preclean`` fails in its first round::

    BENCH FAIL cycle 25984: older_pass: round 0, the first promotion waited for a flush of the next pass

On the patched RTL the part passes, and in the partition's run ``d20-part-mutants`` the draw is
unchanged and gives 30 of 30 and 20 of 20, with draw 20 caught by ``preclean`` in the same check.
The top's run ``d20-top-mutants`` keeps 29 of 30 and 19 of 20, with the survivors 21 and 106 above
and draw 90 caught by ``remote_burst``. The part adds 1 us of simulated time to ``preclean``
(24 us against 23 us). The twelve runs of ``d20-bench2`` took 28.3 s of simulator CPU time, with
``preclean`` at 3.7 s. The same runs took 39.3 s in ``d20-bench``, made while two other bench
builds ran on the machine, so the total comes close to the 40 s bar when the machine is busy.
