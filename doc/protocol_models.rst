Protocol models
===============

Two small Murphi models check the rules that the peer protocol and the slice
pipeline depend on, before their RTL is written. ``rsp_messages.m`` follows
the flits between two chiplets and the peer region's power sequence.
``rsp_slice_pipeline.m`` follows one slice cycle by cycle. Both are in
``model/`` and are checked with Rumur (Debian package ``rumur``, v2025.02.02),
whose generated C is compiled with ``-O2 -mcx16`` and run on four threads.

.. code-block:: sh

   make -C model          # every size below, each must report no error
   make -C model faults   # every broken rule below, each must report an error
   make -C model pipeline FAULT=3

Each run prints its state count, wall time and result, and make fails on an
error, a verifier crash or a run that passes 300 s. Output goes to
``build/model/``. The models are not run in CI.

Results
-------

From one run of ``make -C model`` on this machine:

=================  ==========  ======  ========
run                states      time    result
=================  ==========  ======  ========
messages-release   6,745,264   143 s   no error
messages-acquire   5,418,304   101 s   no error
pipeline           1,993,458   95 s    no error
pipeline-load      138         0 s     no error
=================  ==========  ======  ========

The two message runs together take 244 s, so the message model stays under
five minutes only because it is split by direction (see below).

Message model
-------------

Contents
~~~~~~~~

Two chiplets, A (index 0) and B (index 1). Promotions are issued on A only,
and B serves them as inbound requests. Traffic in the other direction uses
separate slots and inbound tables and shares only the link, so it is left
out to keep the model within its time. Each chiplet has:

- two promotion slots on A, each with kind, phase, generation bit and
  status, running the phases of the plan (release: local flush, then peers;
  acquire: peers, then local flush-and-invalidate; acquire-release: all
  three);
- one inbound slot on B for requests from A, and a limit of one
  unacknowledged REQ per peer;
- the link synchronization state (synchronized, MARK to send, MARK to
  answer) and the current link epoch;
- a one-flit adapter buffer per direction, which holds flits while the
  receiving region is off;
- the region power state (on, draining, off), with one power-down in each
  run, after which the region either comes back or stays off for good;
- one line of abstract memory, with a dirty or clean copy in each L2, a
  memory value and a version count.

The limit of one REQ against one inbound slot is smaller than the design's
four against four. With two slots on A the limit is still reached, so a REQ
waits for the ACK of the one before it.

The ``release`` run makes A the writer: A stores and issues releases and
acquire-releases, and B's L2 may refill the line from memory at any time.
The ``acquire`` run makes A the reader: B stores, and A issues acquires and
acquire-releases.

Checks
~~~~~~

============================  =================================================
check                         how
============================  =================================================
data and phase order (R7)     The reader's view of the line (its L2 copy, else
                              memory) never falls below the version that a
                              completed release published, or that existed when
                              a completed acquire was issued. Only promotions
                              with status done count.
unexpected messages           An ACK that no waiting slot expects on a
                              synchronized link is an error, and so is a REQ
                              that finds the inbound table full (R3).
late ACK (generation)         Follows from the two checks above. An old ACK
                              that completes a newer promotion either matches no
                              slot or lets the reader see old data.
peer asleep                   A region that powers down and stays off must not
                              hold the other chiplet's promotions forever.
progress                      From every state, a state can be reached in which
                              every slot of A is free and, with both regions on,
                              A's link is synchronized with no REQ outstanding.
                              The verifier also reports a state with no move.
============================  =================================================

The peer wait time-out may expire at any moment while a slot waits, which
covers every value of ``PEER_TIMEOUT``. The drain time-out may also end a drain
at any moment.

Left out
~~~~~~~~

- Promotions issued by B at the same time as A's, and a third chiplet.
- The TX and RX queues and the credit counters. A flit moves only while the
  adapter buffer has room, which stands for the credits. Flits lost with the
  TX or RX queue at a drain time-out are covered by the pending ACK and the
  pending MARK answer, which the model drops at power-off.
- The power controller's handshake with the regulator, the clamps and the
  region reset. Power-up is one step.
- ``peer_mask``. Every peer is expected.
- More than one line, and more than one store per run.
- The epoch is flagged instead of counted, so the 8-bit wrap is not modelled.
  Because every time-out starts a new epoch (decision 2), MARKs to a peer
  that sleeps collect in the TX queue and the adapter. The RTL must keep fewer
  than 256 of them in flight, for example by sending a new MARK only after the
  previous one has left the TX queue. This is not checked here.

Decisions
~~~~~~~~~

1. A MARK is answered only once no inbound slot holds a request from that
   peer, so every ACK for a request received before the MARK has been sent
   ahead of the MARK_ACK (counterexample 1).
2. A peer wait time-out ends every wait for that peer with ``peer_lost``, and
   starts a new link epoch with a new MARK, also while the link is not yet
   synchronized. REQs to that peer are held and its ACKs dropped until the
   MARK_ACK arrives, and the count of unacknowledged REQs restarts at zero
   then (counterexample 2).
3. A REQ that arrives while the region is draining is dropped, and its credit
   is returned. The requester ends that wait by its time-out.
4. When the drain starts, every peer phase whose REQ has not been sent ends
   ``local_only``. A MARK that arrives during the drain is still answered.
5. Once the link is synchronized, an ACK that matches no waiting slot and
   generation cannot occur, and is reported as an unexpected flit. The
   generation bit is then a second check, not the protection.

Counterexamples
~~~~~~~~~~~~~~~

**1. MARK_ACK ahead of an older ACK.** The peer protocol as first written
answered a MARK behind the ACKs already queued. An inbound request still being
flushed has not queued its ACK yet, so that ACK can follow the MARK_ACK. The
trace, shortened:

#. B powers down. A's release (slot 0) sends its REQ, which waits in the
   adapter while B is off.
#. A's wait times out, slot 0 ends ``peer_lost`` and A starts a new epoch.
#. B powers up and takes the old REQ into its inbound slot.
#. A sends the MARK, B answers MARK_ACK at once, and A's link is
   synchronized.
#. B's flush-and-invalidate finishes and its ACK for the old REQ reaches A
   after the MARK_ACK.

Here the ACK matches no slot. With slot 0 reused once more, it would match the
slot and generation and complete a promotion whose peer flush had started
before that promotion was issued (argued from the trace, not run). Fix:
decision 1.

**2. REQ count held by a lost request.** With a time-out that ends only its own
slot and leaves the link as it is, a REQ dropped by a draining peer is never
acknowledged. The trace: A sends a REQ, B starts its drain and drops it, and
A's slot times out. The unacknowledged count stays at its limit, so every later
REQ to B is held and every later promotion ends ``peer_lost``, also after B is
back on. With the design's limit of four, a slot whose first two uses timed out
could also take the late ACK of its first use (argued, not run, since the model
has a limit of one). Fix: decision 2.

Both cases are testbench cases (see below).

Pipeline model
--------------

Contents
~~~~~~~~

One slice with two tracker rows of two lines (lines 0 to 3, row = line / 2),
and every stage of the plan's pipeline table:

- the tracker SRAM with the plan's read behaviour (a read in the cycle of a
  write to the same row returns the old row), and the summary row;
- the write buffer, merged by row, which writes its oldest row each cycle;
- E0 and E1, C0 and C1;
- the walker stages W0 to W3 with the flush output register;
- a flush table of two entries with line, op, one-bit epoch, redirty and
  stale;
- up to two outstanding passes, flush or flush-and-invalidate, with the
  closing ``invalidate all``;
- pre-cleaning with a limit of one entry.

The stalls and bypasses are exactly those of the plan: B1 to B5, the ready
threshold of three rows, the stale and epoch rules, the pass start rule and the
background rule. Each cycle the environment chooses a dirty event (none, a
store or a clean event to any line), a completion (none, any entry the L2
holds, or ``invalidate all``), a promotion start (none, flush or
flush-and-invalidate) and the flush port's ready. The L2 keeps every accepted
flush until it chooses to answer it. It writes a flushed line back at the
moment it accepts the request, which is the earliest the specification allows and so
the hardest case for redirty. It may also write a dirty line back by itself and
later report it clean, only as the specification allows. The main run has a budget
of two stores, one clean event and two starts.

The ``pipeline-load`` run checks the write buffer under load. It has no stores
or starts on the two modelled rows, and instead both ports carry an event for a
row outside the model in every cycle they are ready.

Checks
~~~~~~

=====================  ==========================================================
check                  how
=====================  ==========================================================
data (R5, stale)       When a pass reports done, no line is still dirty in the L2
                       whose store reached E1 in or before the pass's copy cycle.
stores kept            The L2 never drops a dirty line (``invalidate all`` writes
                       it back first).
clean events           Covered by the data check. A clean event that clears the
                       bit of a newer store leaves that line dirty at a pass.
write buffer (R1)      The rows held, counted as if every write went to a new
                       row, never exceed six.
epochs (R2)            Every valid entry with the epoch of an outstanding pass was
                       issued by that pass or was in the table when it started.
progress               From every state, with no new inputs, the flush port
                       ready and each completion returned at once, every pass is
                       done within 40 cycles.
=====================  ==========================================================

The load run also gives the margin of the write buffer. With ready low at three
rows, the worst case holds five rows: in a run by hand with the limit edited,
it failed at four rows and passed at five. The six rows of the plan leave one
row spare.

Left out
~~~~~~~~

- More than two rows, two entries and two starts, and more than two stores.
  With three stores the run does not finish in five minutes.
- Overlap of two rows in the walker. W0 waits until W3 has issued the last
  candidate of the row before.
- The reset clearing of the SRAM, the start numbers reported to the partition
  and the 40-entry match timing.
- Progress under an L2 that delays its answers. The progress check returns
  every completion at once.

Decisions
~~~~~~~~~

1. The walker clears a row's pass mask bit when W0 reads the row.
2. A pass may start while a background row is in the walker. That row's
   remaining candidates are dropped at W3, and its lines stay in the tracker
   for the pass.
3. ``invalidate all`` takes the flush output register in a cycle in which the
   register is free and W3 does not load it.
4. Both ports take their ready from the rows held at the start of the cycle.
5. A clean event is not compared with the flush table.

No counterexample was found against the plan's pipeline.

Broken rules
------------

``make -C model faults`` runs each broken rule and fails unless every run
reports an error. From one run:

======  =====================================================  ==========================================
model   broken rule (``FAULT``)                                error reported
======  =====================================================  ==========================================
msg 1   MARK answered behind queued ACKs only (both runs)      ACK that no slot expects
msg 2   time-out ends one slot and keeps the link              progress violated
msg 3   no link markers                                        REQ arrived with every inbound slot busy
msg 4   no peer wait time-out                                  deadlock (peer asleep)
msg 5   peers before local flush, local invalidate first       reader sees released data (both runs)
msg 6   no REQ limit                                           REQ arrived with every inbound slot busy
pipe 1  no B5                                                  pass done with a line left dirty
pipe 2  four-row buffer, ready low at four (load run)          write buffer overflow
pipe 3  background flushes while a pass waits                  epochs do not alias
pipe 4  no stale marking                                       pass done with a line left dirty
pipe 5  ``invalidate all`` drops dirty lines                   invalidate all dropped a dirty line
pipe 6  clean event after a newer store                        pass done with a line left dirty
pipe 7  no B1                                                  pass done with a line left dirty
======  =====================================================  ==========================================

Without markers (msg 3), A powers up after a drain time-out, restarts its REQ
count and sends a new REQ while B still holds the old one. That fills B's
inbound table before any late ACK arrives. This is a second way in which the
markers are needed.

Testbench cases
---------------

**Late ACK after a power cycle (counterexample 1).** The bench peer holds the
chiplet's ACK for an inbound REQ by delaying the L2 completions of that pass,
then sends a MARK. The chiplet's MARK_ACK must leave after that ACK. In the
other direction, the bench peer answers the chiplet's MARK at once and then
sends the ACK of a REQ from before the MARK. The chiplet drops that ACK, sets
the unexpected-flit error bit, and completes its next promotion only on the ACK
for its own REQ.

**Lost REQ (counterexample 2).** With a short ``PEER_TIMEOUT``, the bench peer
drops one REQ. The slot must end ``peer_lost``, the peer's link-synchronized
bit must clear, and a new MARK must go out. After the bench answers it, the
next promotion must send its REQ and end ``done``. The case is repeated with the
slot's first two uses timed out and the first ACK delivered late, before the
MARK_ACK.
