Protocol models
===============

Two small Murphi models check the rules that the peer protocol and the slice
pipeline depend on. ``rsp_messages.m`` follows the flits between two chiplets
and the peer region's power sequence. ``rsp_slice_pipeline.m`` follows one
slice cycle by cycle. Both were first written before the RTL and have since
been brought to the RTL as built. They are in ``model/`` and are checked with
Rumur (Debian package ``rumur``, v2025.02.02), whose generated C is compiled
with ``-O2 -mcx16`` and run on four threads.

.. code-block:: sh

   make -C model          # every run below, each must report no error
   make -C model faults   # every broken rule below, each must report an error
   make -C model pipeline FAULT=3

Each run prints its state count, wall time and result, and make fails on an
error, a verifier crash or a run that passes 300 s. Output goes to
``build/model/``. The models are not run in CI.

Results
-------

From one run of ``make -C model`` on this machine:

================  ==========  ======  ========
run               states      time    result
================  ==========  ======  ========
messages-release  6,733,696   147 s   no error
messages-acquire  5,408,864   101 s   no error
messages-drain    5,672,368   129 s   no error
pipeline          6,605,190   191 s   no error
pipeline-load     138         0 s     no error
================  ==========  ======  ========

Each run stays under the five-minute limit. The whole target takes about ten
minutes on four threads, with the compiles.

Message model
-------------

Contents
~~~~~~~~

Two chiplets, A (index 0) and B (index 1). Promotions are issued on A only,
and B serves them as inbound requests. Traffic in the other direction uses
separate slots and inbound tables and shares only the link, so it is left
out to keep the model within its time. Each chiplet has:

- two promotion slots on A, each with kind, phase, generation bit and
  status, running the phases of the specification (release: local flush,
  then peers; acquire: peers, then local flush-and-invalidate;
  acquire-release: all three);
- one inbound slot on B for requests from A, and a limit of one
  unacknowledged REQ per peer;
- the link synchronization state (synchronized, MARK to send, MARK to
  answer) and the current link epoch;
- a one-flit buffer per direction, standing for the TX queue and the
  adapter together, which holds flits while the receiving region is off;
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
acquire-releases. The ``drain`` run is the ``release`` run with the drain
time-out turned off, so that every drain must end by its own conditions.

During a drain, B still takes A's REQs and answers them, as the RTL does. A
drain ends when no inbound slot is busy, no slot waits for an ACK of a REQ it
has sent, and no MARK or MARK_ACK is waiting to be sent. The drain time-out
may end it at any moment before that.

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
drain ends                    From every state, a state can be reached in which
                              no region is draining. In the ``drain`` run this
                              needs the drain's own conditions.
progress                      From every state, a state can be reached in which
                              every slot of A is free and, with both regions on,
                              A's link is synchronized with no REQ outstanding.
                              The verifier also reports a state with no move.
============================  =================================================

A REQ taken during the drain and then lost, or its ACK lost at the power-off,
leaves A's count of unacknowledged REQs too high, which the progress check
reports. The peer wait time-out may expire at any moment while a slot waits,
which covers every value of ``PEER_TIMEOUT``.

Left out
~~~~~~~~

- Promotions issued by B at the same time as A's, and a third chiplet.
- The credit counters, and the difference between the TX queue and the
  adapter. A flit moves only while the one-flit buffer has room, which stands
  for the credits. The drain condition of an empty TX queue is therefore not
  modelled. Flits lost with the TX or RX queue at a drain time-out are covered
  by the pending ACK, the pending MARK and the pending MARK answer, which the
  model drops at power-off, and by a time-out that may come before any flit
  is sent. The buffer holds one flit, so the rule that a new MARK waits until
  the one before it has left the TX queue is met by the buffer itself and is
  not checked on its own.
- The power controller's handshake with the regulator, the clamps and the
  region reset. Power-up is one step.
- ``peer_mask``. Every peer is expected.
- More than one line, and more than one store per run.
- The epoch is flagged instead of counted, so the 8-bit wrap is not modelled.
  In the RTL a MARK waits while the one before it to the same peer is in the
  TX queue, but MARKs that have left can collect in the adapter for a peer
  that sleeps. A wrap can only make an old MARK_ACK of the same
  unsynchronized period count. That is harmless, because no REQ goes to the
  peer while its link is not synchronized, so every MARK of that period
  follows every REQ that was given up.
- The time between a MARK and its MARK_ACK. Under decision 2 a MARK_ACK that
  always takes longer than ``PEER_TIMEOUT`` would be replaced by a new MARK
  each time and the link would not come up. The peer answers a MARK once its
  inbound slots for us are idle, and we send it no REQ meanwhile, so the
  answer takes no longer than the ACK of a REQ, which ``PEER_TIMEOUT`` must
  already cover. This is argued, not checked.

Decisions
~~~~~~~~~

1. A MARK is answered only once no inbound slot holds a request from that
   peer, so every ACK for a request received before the MARK has been sent
   ahead of the MARK_ACK (counterexample 1).
2. A peer wait time-out ends every wait for that peer with ``peer_lost`` and
   starts a new link epoch with a new MARK. REQs to that peer are held and
   its ACKs dropped until the MARK_ACK of the newest epoch arrives, and the
   count of unacknowledged REQs restarts at zero then (counterexample 2).
   This is also done on a link that still waits for its MARK_ACK, because
   that MARK or its answer may have been lost (counterexample 3). At most one
   MARK is on its way to the peer at a time.
3. A REQ that arrives while the region is draining is taken and answered,
   and the drain waits for it. The ``drain`` run shows that every drain can
   still end by its own conditions, and the main runs that nothing is lost
   when the drain time-out ends it.
4. When the drain starts, every peer phase whose REQ has not been sent ends
   ``local_only``. A MARK that arrives during the drain is still answered,
   and the drain waits for that answer.
5. Once the link is synchronized, an ACK that matches no REQ outstanding to
   that peer (slot and generation) cannot come from a peer that keeps the
   protocol. It is dropped, changes no count and no slot, and is reported as
   an unexpected flit. The generation bit is then a second check, not the
   protection.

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
slot and leaves the link as it is, a REQ that is never answered holds the
count of unacknowledged REQs at its limit. Every later REQ to B is held and
every later promotion ends ``peer_lost``, also after B is back on. With the
design's limit of four, a slot whose first two uses timed out could also take
the late ACK of its first use (argued, not run, since the model has a limit of
one). Fix: decision 2.

**3. MARK lost while the link waits for it.** The RTL first sent no new MARK
on a time-out while the link waited for its MARK_ACK, so that a slow MARK_ACK
could not hold the link in a loop of MARKs. Both message runs fail with that
rule (broken rule 8). The release run's trace, shortened:

#. A's link to B is synchronized. B starts a power-down, to come back later.
#. A's slot 0 sends a REQ for a release, and B takes it during the drain.
#. A's wait times out. The link was synchronized, so A starts a new epoch
   and sends a MARK.
#. B receives the MARK during the drain, and the drain time-out ends the
   drain before the MARK_ACK is sent. The answer is lost at the power-off.
#. A's next promotions hold their REQs for B and time out. The link is not
   synchronized, so no new MARK is sent.
#. B powers up and sends its own MARK, which A answers. That synchronizes B's
   link to A only.

From here A's link to B stays down, and every promotion that expects B ends
``peer_lost`` until A's own region is power cycled. The acquire run reaches
the same state with the MARK taken by B just before its power-down request.
The ``drain`` run, with no drain time-out, passes with that rule, so the loss
needs the drain time-out or a MARK that is lost with a queue. Fix: decision 2.

Each counterexample is a testbench case (see below).

Pipeline model
--------------

Contents
~~~~~~~~

One slice with two tracker rows of two lines (lines 0 to 3, row = line / 2),
and every stage of the slice pipeline table in the specification:

- the tracker SRAM with the model's read behaviour (a read in the cycle of a
  write to the same row returns the old row), and the summary row;
- the write buffer, merged by row, which writes its oldest row each cycle;
- E0 and E1, C0 and C1;
- the walker stages W0 to W2, the candidate register (W3), the pick register
  (W4) and the flush output register;
- a flush table of two entries with line, op, one-bit epoch, redirty and
  stale;
- up to two outstanding passes, flush or flush-and-invalidate, with the
  closing ``invalidate all``;
- pre-cleaning with a limit of one entry.

The stalls and bypasses are those of the RTL: B1 to B5, the ready threshold of
three rows, the stale and epoch rules, the pass start rule and the background
rule. B3 is split as in the RTL. W3 moves the lowest candidate into the pick
register and compares it with every valid entry that is not stale, and W4
drops the line on a match, or else gives it the lowest entry that was free at
the start of the cycle and loads the flush output register. The RTL compares
the row in W3 and the column in W4, but since only W4 fills entries, the
entries' lines cannot change in between, and the model makes the whole compare
in W3. A pass starts only with the walker and the pick register empty, and any
background work in them is dropped first. A flush-and-invalidate pass sends
its ``invalidate all`` as soon as it has walked its rows, and stops walking
after that.

Each cycle the environment chooses a dirty event (none, a store or a clean
event to any line), a completion (none, any entry the L2 holds, or
``invalidate all``), a promotion start (none, flush or flush-and-invalidate)
and the flush port's ready. The L2 keeps every accepted flush until it chooses
to answer it. It writes a flushed line back at the moment it accepts the
request, which is the earliest the specification allows and so the hardest
case for redirty. It may also write a dirty line back by itself and later
report it clean, only as the specification allows. The main run has a budget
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
one flush per line     A line never has two valid entries that are both not
(B3)                   stale.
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

A line whose entry completes after its row was read and before W3 picks it is
no longer matched, so it gets a second entry and is flushed once more. The
model allows this, and the data check shows that it misses no store. An entry
that completes while its line waits in W4 still drops the line, which is safe
for the same reason.

The load run also gives the margin of the write buffer. With ready low at three
rows, the worst case holds five rows: in a run by hand with the limit edited,
it failed at four rows and passed at five. The six rows leave one row spare.
That run was made before W4 was added, which does not change the writes.

Left out
~~~~~~~~

- More than two rows, two entries and two starts, and more than two stores.
  With three stores the run does not finish in five minutes.
- Overlap of two rows in the walker. W0 reads the next row only once the
  candidate register is empty, while the RTL may already read it while W2
  holds a row. The pick register does overlap with the next row.
- Pre-cleaning visits the rows in turn and reads a row whose summary bit is
  set, where the RTL loads a row mask from the summary row for each round.
- A pass start and a pass done take effect in the cycle in which the RTL
  computes them, one cycle before its registers show them. The walker still
  reads its first row in the cycle after the start.
- The reset clearing of the SRAM, the start numbers reported to the partition
  and the 20-entry match timing.
- Progress under an L2 that delays its answers. The progress check returns
  every completion at once.

Decisions
~~~~~~~~~

1. The walker clears a row's pass mask bit when W0 reads the row.
2. A pass starts only once the walker is empty. Background work is dropped in
   the cycle in which a start is waiting or a pass is outstanding, and its
   lines stay in the tracker for the pass.
3. ``invalidate all`` takes the flush output register when the pass has
   walked all its rows and no other ``invalidate all`` is outstanding. It can
   go before the pass's flushes have completed, because the L2 writes back
   every dirty line first.
4. Both ports take their ready from the rows held at the start of the cycle.
5. A clean event is not compared with the flush table.
6. A background line waits in W4 while the entries in use have reached the
   pre-cleaning limit.

No counterexample was found against the pipeline as built.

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
msg 7   inbound REQ not served during the drain (drain run)    every drain ends violated
msg 8   no new MARK on a time-out while the link waits         progress violated (both runs)
pipe 1  no B5                                                  pass done with a line left dirty
pipe 2  four-row buffer, ready low at four (load run)          write buffer overflow
pipe 3  background flushes while a pass waits                  epochs do not alias
pipe 4  no stale marking                                       pass done with a line left dirty
pipe 5  ``invalidate all`` drops dirty lines                   invalidate all dropped a dirty line
pipe 6  clean event after a newer store                        pass done with a line left dirty
pipe 7  no B1                                                  pass done with a line left dirty
pipe 8  no B3 (W4 gives every picked line an entry)            one non-stale entry per line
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

**MARK lost at a drain time-out (counterexample 3).** The bench peer times
out one REQ of the chiplet, takes the MARK that follows and never answers it,
as a peer whose drain ended by its time-out. The chiplet's next promotion
expecting that peer must end ``peer_lost``, and its time-out must send a new
MARK of a new epoch although the link is not synchronized. The bench then
answers it, first with a MARK_ACK of the old epoch, which must be dropped, and
then of the new one, after which the next promotion must end ``done``. With
the adapter's credits held back, two time-outs in a row must send only one
more MARK, once the first has left.
