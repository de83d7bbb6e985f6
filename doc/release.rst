Release 1.3, the peer protocol changes
======================================

Release 1.3 changes the peer protocol of both grades in three places (interface, Peer interface)
and signs off power and IR drop at peak power:

* An inbound slot that is busy in any cycle while the peer region is neither on nor draining
  frees itself without an ACK when its pass ends, and is not counted in ``CNT_INBOUND``. In 1.1
  such a slot sent its ACK after the next power-up, to whichever chiplet its peer index named
  under the chiplet id then in use.
* The broadcast engine's count of REQs unanswered to a peer falls only for an ACK that the
  collector matches to a REQ outstanding to that peer. Any other ACK from a synchronized peer sets
  ``ERROR`` bit 0 and changes no count or slot. In 1.1 a stray ACK used up the count, and the right
  ACK was then dropped and the promotion never ended.
* A drain that ends by its own conditions waits until ``peer_rx_valid`` has been low for two
  cycles, so every flit taken while ``peer_link_en`` is high is answered. In 1.1 a REQ or MARK
  taken in the last two cycles was lost.
* The testbench's ``workload`` run ends with a 3,000-cycle peak phase between the figures
  ``peak_start_ns`` and ``peak_end_ns``, and every level's configuration takes power and IR drop
  over it. In 1.1 and 1.2 they averaged the whole run.

The RTL and testbench changes are ``eco/peer_rtl.patch``, ``eco/peer_tb.patch`` and
``eco/peak_tb.patch``, applied after the patches of 1.1. The partitions' RTL is unchanged and both
partitions keep their layouts. Both tops are laid out again from the patched RTL, since the change
adds 17 flops and their logic: the 1.12 GHz top with the settings of 1.0 and the spare cells of
1.1 (``GRADE=1120``, ``signoff/hanley_rsp_1120.toml``), in place of the 1.1 top ECO, and the
1.25 GHz top with two changes to its flow (``runs/release_1_3.rst``). ``make signoff`` and ``make
signoff_1250`` build and sign off the two grades as before.

The runs, the tests' failures on the 1.1 RTL and the closure of the 1.25 GHz top are recorded in
*Release 1.3: peer protocol changes and IR drop at peak power* (``runs/``). All four levels gave SIGNOFF PASS in whole runs with ``--record`` on the layouts of commit b92cf40, and again with the release bars at commit d5f4c1d, whose testbench holds all twelve inbound slots through a drain time-out; every own script passed on both grades. Release 1.3 is not cut: no fresh clone has built and signed off both grades with the release bars.


Release 1.2, the 1.25 GHz grade
===============================

Release 1.2 adds a second speed grade of the 1.1 function, with ``clk_l2`` at 800 ps (SS, 0.63 V,
100 C), built from synthesis to GDS in the outlines of 1.1 (specification, Speed grades). Its
levels are ``rsp_partition_1250`` and ``hanley_rsp_1250``, with the configurations
``signoff/*_1250.toml`` and the locked limits ``signoff/*_1250.limits.toml``. ``make
signoff_1250`` builds both levels, runs their own checks, signs off each level (``SIGNOFF_FLAGS``
passes ``--release``), then runs every own script and collects the hand-off in
``build/grade/handoff``. Release 1.1 and its ``make signoff`` are unchanged.

Release 1.2 is cut from commit 2d79a6c. ``make signoff_1250 SIGNOFF_FLAGS=--release`` on a fresh
clone of that commit, with an empty build folder and an empty HOME (run ``fresh12``, 138 min), built
both levels from the RTL, gave SIGNOFF PASS at both with the release bars, ran every own script and
collected the hand-off. Its layouts were byte for byte those of the earlier release runs on the
working build's layouts at commit e7f5f64 (partition g7, top t20), and its sign-off figures and own
reports were equal to theirs but for the simulator's run time:

* ``rsp_partition_1250`` (``so-part-rel12``, with the release bars): SIGNOFF PASS, 29 checks, its
  record among them; mutants 30 of 30 and 20 of 20. Setup +26.7 ps, hold +9.4 ps, IR drop
  0.50% and 0.49%, 61.93% utilization on 1.1's outline and 82,699 placed cells (1.1: 80,766).
* ``hanley_rsp_1250`` (``so-top-rel12``, with the release bars): SIGNOFF PASS, 30 checks, its
  record among them, whose rows the whole run ``so-top-rec20`` (SIGNOFF PASS, 29 checks) wrote in
  ``runs/signoff.csv``. Its figures: setup +7.1 ps,
  hold +8.1 ps, port skew 33.9 ps at SS against 40 ps, IR drop 0.99%, 0.99% and 1.61% (VDD_PEER),
  and 391.8 mW for the chiplet at the workload.

Every own script passed on the same layouts: flat timing in every mode and corner (setup +2.1 ps,
hold +9.5 ps), the IR sum at 1.25 times peak (VDD_PEER 2.01% against 3%), clock skew across
levels, utilization and channels, SLVT share (4.39% over the chiplet), cells (353,637), the
region supply check, scan shift through every chain, the four-state runs at 800 ps, equivalence
of both final netlists with the patched RTL, and the hand-off's constraint and chain checks with
their faults. ``signoff/pending`` and ``flow/grade/misses`` list nothing.

In ``fresh12`` the layouts and their own checks took 9 min, the partition's sign-off 49, the
top's 70, and the own scripts and the hand-off 10. The clean CI run ``ci15`` on f8bb840, whose flow files are those of 2d79a6c, passed
in 95 min beside it and rebuilt 1.0 to its checksums. The runs are recorded in *Release 1.2*
(``runs/``), how the grade closed, round by round, in *Closure of the 1.25 GHz grade*, and the
profile of 1.1 at 800 ps that planned it in *Timing profile of release 1.1 at 800 ps*.


Release 1.1
===========

Release 1.1 is release 1.0 with two changes, both made as an ECO on the
routed 1.0 databases (specification, Engineering changes):

* ``CTRL.chiplet_id`` takes a write only while ``PEER_STATUS.state`` is 0
  (interface, CTRL). Release 1.0 takes it in every state, and a whole-word
  CTRL write with another id while the region is up re-maps the peers under
  the promotions in flight. At the top this is a hold multiplexer of six
  cells on the D pins of the two id flops, which keep their shared clock
  gate.
* Spare cells at both levels for later metal-only fixes: 800 in the
  partition and 389 at the top, 40 of them in the peer region on VDD_PEER,
  in clusters that every standard cell has within 40 um.

The RTL and testbench of 1.0 stay as released. ``eco/rtl.patch`` and
``eco/tb.patch`` hold the change, and make applies them to a copy under
``build/eco/src``. The testbench patch adds the interlock case to the
``power_cycle`` run, takes the id from a read of CTRL after each write,
powers the region down before the reset sweeps, and times the directed part
for the top's mutant draw 90 from events that the bench sees. Its proof of
failure on the 1.0 RTL is in ``runs/eco_interlock_case.rst``.

``make signoff SIGNOFF_FLAGS=--release`` ran once on a fresh clone of commit
dca9f4e with an empty ``build/``. It rebuilt release 1.0 from the RTL, found
its final DEF, netlists and GDS equal to those of release 1.0 by checksum,
applied both ECOs with their own checks, ran the whole sign-off of each ECO
level with the release bars (``signoff/rsp_partition_eco.toml`` and
``signoff/hanley_rsp_eco.toml``), then every own target script and
simulation on the ECO layouts, and collected the 1.1 hand-off. The run is
recorded in ``runs/eco_1_1.rst``.

Verdicts::

    SIGNOFF PASS rsp_partition: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hanley_rsp: 31 passed; not applicable: antenna, rebuilt, faults

The figures that moved, 1.0 (``*-release-2``) against 1.1 (the same run):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.0
     - 1.1
   * - Placed cells, partition / top own logic
     - 79,966 / 23,062
     - 80,766 / 23,457
   * - Setup slack at SS, partition / top
     - +16.4 / +37.7 ps
     - +16.4 / +37.7 ps
   * - Hold slack at FF, partition / top
     - +8.6 / +9.8 ps
     - +8.6 / +10.1 ps
   * - Flat timing over both levels, setup / hold
     - +12.2 / +9.0 ps
     - +12.2 / +9.0 ps
   * - Static IR drop, partition VDD / top VDD / top VDD_PEER
     - 0.45% / 0.89% / 1.44%
     - 0.45% / 0.89% / 1.44%
   * - Power, partition / chiplet
     - 78.1 / 351.8 mW
     - 78.1 / 351.7 mW
   * - Partition utilization
     - 61.6%
     - 61.9%
   * - Simulation time of the twelve runs, partition / top
     - 30.2 / 34.4 s
     - 32.0 / 34.4 s
   * - Mutants, partition / top (control)
     - 30 of 30 (20) / 29 of 30 (18)
     - 29 of 30 (20) / 29 of 30 (19)
   * - Coverage of lines and branches at the top
     - 97.7% / 97.8%
     - 98.0% / 98.1%

The sign-off's frozen check kept the 1.0 placement, pins, pin order, outline
and clock tree at both levels, and the partition's logic, with the spare
cells excepted. It counted 749 cells added in the partition and 387 at the
top (its count leaves out the spare TIEHI cells, which connect to nothing),
none moved or removed, and 93 and 95 nets rerouted.

What stays open in 1.1
----------------------

* Mutant survivors: draws 21 and 106 at the top, which change nothing at
  the ports. The release run also left the partition's draw 20, which 1.0's
  ``power_cycle`` had caught. A directed part added to ``eco/tb.patch``
  after the release (75af473, ``older_pass_first`` in ``preclean``) catches
  it in the mutant run ``d20-part-mutants`` (30 of 30), but that patch has
  not yet been through a whole ``make signoff`` (``runs/bench_survivors.rst``).
* The draw 90 part still rests on three offsets measured on this RTL, and
  the interlock case leaves about five cycles around the fall of the
  regulator acknowledge unjudged.
* Hold slack at FF stays thin (+10.1 ps at the top, +9.0 ps flat), the
  register files' figures are estimates, and the sign-off's DRC runs on a
  sample of windows, as in 1.0.
* The test-mode window between ``pwr_peer_ack`` and the region's first reset
  edge is unchanged.


Release 1.0
===========

Release 1.0 of Hanley-RSP is cut from commit 4282ae1. It contains the RTL of
both levels, the testbench, the constraints of every mode, the flow that
builds both levels to GDS, the sign-off configurations and the hand-off that
``make handoff`` collects: GDS, DEF, netlists and SPEF of both levels, their
abstracts and slow and fast timing views, plain constraints for every mode
and corner, the UPF, the bump map, the sign-off's timing reports per mode and
corner and IR reports per rail, the scan chain descriptions, and a manifest
of checksums with the commit.

``make signoff SIGNOFF_FLAGS=--release`` ran once on a fresh clone of that
commit with an empty ``build/``. It rebuilt both levels from the RTL to GDS,
ran the whole sign-off of each level with the release bars, then every own
target script and simulation, and collected the hand-off. The run is
recorded in ``runs/release_1_0.rst``.

Requirements
------------

The release runs are ``rsp_partition-release-2`` and
``hanley_rsp-release-2``, with the targets, simulations and hand-off checks
of the same ``make signoff``, and CI on the same commit.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Requirement
     - Met by
     - Shown by
   * - 1. Clocks, 1.12 GHz and 500 MHz, 27 ps and 8 ps uncertainty, shift at
       100 MHz on both clocks
     - ``clk_l2`` at 892 ps and ``clk_fab`` at 2.0 ns, asynchronous in func
       and peer_off, both at 10 ns from one tester waveform in shift
     - sign-off ``sdc`` and ``slack`` at both levels; setup and hold met in
       every mode at SS, TT and FF
   * - 2. Modes, full scan and clock gating
     - func, peer_off and shift constraints; every flop but the reset
       synchronizers on 16 partition and 19 top chains; clock gates with
       their test enable on ``scan_en``
     - sign-off ``slack`` in all three modes; ``make scan_sim``; the chain
       descriptions and their check in the hand-off
   * - 3. Port delays
     - slice 360 ps, sync 450 ps, peer 320 ps, AHB 1.0 ns, counted from the
       mean clock arrival at the port registers
     - sign-off ``sdc`` (budgets no easier than the specification's) and
       ``clocks`` (port registers within 44.6 ps of their mean)
   * - 4. Store match in the cycle after the store, fence grant within 4
       cycles
     - the slice pipeline and the fence unit
     - the testbench, fence grant 3 cycles (goal at most 4)
   * - 5. Outline, pin edges, 62% partitions, channels at most 12 um,
       outline frozen
     - 696.6 x 348.3 um less the northeast quarter, partitions
       164.592 x 145.8 um
     - sign-off ``goals`` on ``die_area_um2`` at both levels;
       ``targets-floorplan`` (61.6%, channels 10.0 um)
   * - 6. Layers
     - partitions route on M1 to M6, the top on M1 to M7, M8 and M9 carry
       power
     - the router's layer settings; sign-off ``routing``
   * - 7. SLVT at most 35%
     - 4.5% in the partition, 3.1% at the top, 4.4% over the chiplet
     - ``targets-slvt``
   * - 8. Switched domain
     - the peer region on VDD_PEER with AND clamps enabled from the always-on
       side, its own scan chain 18 and its reset held while the rail is off
     - ``upf/hanley_rsp.upf``; sign-off ``ir`` on VDD_PEER; the region
       supply check (``make top_region_check``); ``make xsim_region``
   * - 9. Power grid, 50 um bumps, VDD_PEER bumps only over the region, IR
       at most 3% at 1.25 times peak power
     - two VDD_PEER bumps over the region, 29 VDD and 32 VSS bumps elsewhere
     - sign-off ``ir`` at both levels; ``targets-ir`` for the sum
   * - 10. Four-state region power cycle
     - the region switched off mid-workload with its outputs forced unknown,
       then restored
     - ``make xsim_region``: no unknown past a clamp, acquires complete
       chiplet-local, peer traffic resumes
   * - Exit: hand-off
     - ``make handoff``
     - ``build/handoff/MANIFEST.sha256``
   * - Exit: every level passes sign-off
     - both levels
     - ``signoff run --release``: SIGNOFF PASS at both levels

Estimates
---------

The register files (the 32 tracker SRAMs and the four queue macros) have
only a typical timing view and no power view. Every figure that passes
through them is therefore an estimate: slack on paths to and from the
register files (the sign-off derates them by 10%), the power figures (the
register files are taken at 1.5 mW and 2.5 mW as the requirements state)
and every IR drop figure, at each level and summed.

What stays open
---------------

* Three of the top's mutant draws survive: draw 21 of the 30 over all
  modules (29 of 30, bar 85%) and draws 90 and 106 of the 20 in control
  logic (18 of 20, bar 70%). Draws 21 and 106 change nothing at the ports.
  Draw 90 has a directed check that catches it from the RTL runs' reset
  state but not from the random start state of the sign-off's mutant runs
  (``runs/bench_survivors.rst``).
* Hold slack at FF is thin but positive (+9.8 ps at the top, +9.0 ps in
  flat timing), and flat setup is +12.2 ps.
* The sign-off's DRC runs on a sample of windows, and no run covered every
  window.
* The chiplet has 342,926 placed cells, 10.6% over the first estimate of
  310,000. The specification carries the measured count.
* In test mode only, there is a window between ``pwr_peer_ack`` and the
  region's first reset edge in which the clamps pass the region's start
  state.
