Testbench against the top's surviving mutants
=============================================

The whole top sign-off ``hanley_rsp-signoff-4`` passed its mutant bars with
27 of 30 mutants caught over all modules and 14 of 20 in control logic, the
second exactly at its bar. Each survivor was traced to the rule of the
specification that it breaks at the ports, and the testbench (f285b73) now
checks that rule where a run reaches it. The RTL and the draw are unchanged.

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
3      tracker clear of one bit of a row lost           a line known to be clean is never flushed
       (u_part0, slice 1, bit 53)                       (``store_storm``), see below
=====  ===============================================  ==================================================

Two more checks came with them: a REQ that no open promotion still owes its
peer fails the run (the peer link model), and in ``late_peer`` a second
acquire that still waits for another peer when the first one's time-out gives
up peer 0 must end ``peer_lost``.

To keep the twelve runs within the sign-off's 40 s, ``store_storm`` runs four
storm rounds instead of six, a 1,500-cycle phase instead of 2,500 and a clean
burst of 32 rounds instead of 64, the workload's tail after the drain window
is 600 cycles instead of 1,500, and ``fast_peer`` issues one promotion of each
kind instead of two. The workload's three figures are unchanged (1,973 lines
per kcycle, 20 entries, 3 cycles).

Results
-------

=================================  ========================  ========================
Figure                             testbench 8f25dd1         testbench f285b73
=================================  ========================  ========================
top mutants, all                   27 of 30                  28 of 30
top mutants, control               14 of 20                  18 of 20
partition mutants, all / control   30 of 30 / 20 of 20       30 of 30 / 20 of 20
simulation time, partition / top   32.7 s / 37.2 s           27.8 s / 31.8 s
top coverage, lines / branches     97.5% / 97.5%             97.5% / 97.5%
gate-level runs, partition / top   24 of 24 / 24 of 24       24 of 24 / 24 of 24
=================================  ========================  ========================

The first column comes from ``rsp_partition-signoff-7`` and
``hanley_rsp-signoff-4``, the second from the whole sign-off runs on the new
testbench, ``rsp_partition-signoff-8`` and ``hanley_rsp-signoff-5``, which
both passed on the same layouts. Their simulation time is the sign-off's own
figure for the twelve runs on the RTL. The sign-off's mutant report lists
the same survivors::

    PASS  mutants      2 of 2 items passed, 2121 s
            note: survivor 21 (all): rtl/rsp_reset_sync.sv:10: u_ahb.u_fab_reset_l2.stage1 is never reset
            note: survivor 26 (all): rtl/rsp_flush_table.sv:164: u_part2.g_slice[4].u_slice.u_table.g_entry[10].entry_epoch inverted
    SIGNOFF PASS hanley_rsp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

What stays
----------

- Draw 3 is caught only because the trimmed runs changed the random draw.
  The bench cannot see when the walker reads a row, so its clean-line check
  bounds the read only when other flush requests show that it came after the
  clean event. The check is weak for this case.
- Draw 90 (the collector's dropped-request case) needs a REQ in the
  collector's output register in the very cycle its peer is given up, while
  the broadcast engine's hold register is blocked. No run makes that, and
  coverage shows those lines unreached. Filling the 128-flit TX queue to force
  it does not fit in the bench's time.
- Draw 26 (one flush table entry's epoch inverted) makes that slice report its
  pass early. It shows at the ports only when that entry is the slice's last
  completion and the slice is the last of all 32 by more than about ten
  cycles. The L2 model answers in order at a fixed latency, so no run does
  that.
- Draw 21 (the fabric reset's first synchronizer stage not reset) releases
  the L2 half's view of the fabric reset one ``clk_l2`` edge early. The
  fabric half is still held for two to three ``clk_fab`` edges, so no request
  toggle moves in that edge, and the specification gives the L2 half only a
  minimum hold, which still holds. It changes nothing at the ports.
- Draw 106 (``promo_peer_next`` written while idle) is rewritten on every way
  out of idle and read only later, so its idle value never reaches an output.
