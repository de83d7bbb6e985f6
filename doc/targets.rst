Targets outside the sign-off
============================

The sign-off judges each level on its own, so a few targets of the
specification are measured by scripts of our own in ``flow/targets/``. They
read both levels' final files, count the partition four times (``u_part0`` to
``u_part3``) and fail where a target is missed. ``make targets`` runs them all
and names every target missed. ``make targets-faults`` runs each script on a
damaged input from ``tests/cases/`` and passes only if every one of them fails
as expected.

The files are read from ``build/hanley_rsp`` and ``build/rsp_partition``. Other
folders can be given as ``TARGET_TOP`` and ``TARGET_PARTITION``, for example a
copy of a layout that is about to be rebuilt. A layout session reads each
level's ``final.odb`` once and writes a census of its cells, areas and
partition boxes, which the first three targets share. Flat timing runs one
session per mode and corner, and the clock targets reuse its results.

Targets and bars
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Target (make)
     - How it is measured
     - Bar
   * - SLVT share (``targets-slvt``)
     - Standard cells of each final database, by the threshold in the cell
       name (``_R``, ``_L``, ``_SL``). Taps, fillers, decaps, register files
       and partitions are not counted. Tie cells are counted.
     - At most 35% at each level and over four partitions and the top.
   * - Placed cells (``targets-cells``)
     - The same standard cells, four times the partition plus the top.
     - The specification corrects the estimate of 310,000 to about 330,000
       but states no tolerance, so the script fails beyond 15% either side
       of 310,000 (263,500 to 356,500). The ratio to 330,000 is printed too.
   * - Partition utilization and channels (``targets-floorplan``)
     - Utilization as the flow reports it: standard cells, taps and register
       files over the core. Channels are the gaps between neighbouring
       partition instance boxes at the top.
     - 62% is stated to the whole percent, so we accept 61.5% up to, not
       including, 62.5%. Every channel at most 12 um.
   * - Clock skew across levels (``targets-clock-skew``)
     - ``clk_l2`` arrival, midway between early and late, at every register
       and register file clock pin of the flat design in each mode and
       corner. Register means leave the register files out, as the port
       budgets do.
     - Registers on port paths within the larger of 5% of the period and
       30 ps of the chiplet's register mean (the sign-off's clock bar, 44.6 ps
       at 892 ps). In func and peer_off, each partition's register mean and
       every top register that meets a partition pin within 45 ps of that
       partition's register mean, the skew budget between levels in the
       specification.
   * - IR drop summed over levels (``targets-ir``)
     - Each level's drop per rail from its own sign-off report
       (``build/signoff/NAME/report.json`` and ``ir/``), which must be of the
       same DEF as the layout read here. Partition and top drops are added
       for VDD and VSS, and VDD_PEER is the top's alone.
     - The sum times 1.25 at most 3% on every rail, which is 2.4% at peak
       power. A missing or unmeasured report fails.
   * - Clock slew (``targets-clock-slew``)
     - Only where a constraint file sets ``set_max_transition -clock_path``.
       The slew of every clock network pin (buffers, inverters, gates, muxes,
       register and register file clock pins) comes from the flat sessions.
     - The limit of that file, at every corner and mode. With no such limit
       the target is reported as not applicable.
   * - Flat timing (``targets-flat-timing``)
     - The top's and the partition's final netlists linked together, with
       the partition as a module, each copy's parasitics read under its
       instance and the top's own. Modes func, peer_off and shift at the
       slow and the fast corner, one corner per session. A loaded net
       without parasitics fails the target.
     - No negative setup or hold slack anywhere. The worst paths through the
       partitions' slice pins and completion pins (starts, done numbers,
       settings and reset) are printed.

A target that is missed on the current layout can stand in ``flow/targets/misses``
with a pattern that each of its missed items matches and the reason with its
figure. The target then passes only while it misses exactly there: a miss that
the pattern does not match, or a met target that is still listed, fails. This
is what lets CI run a target whose miss is known and written down.

The sessions use at most four threads together: the census sessions take one
thread each, and the flat sessions run two at a time with two threads. Run the
targets without ``-j`` to keep to that.

ECO targets
-----------

Release 1.1 is an ECO on the 1.0 layouts, and its own targets are checked by
two scripts in ``flow/eco/``. ``eco_check.py`` reads a level's start DEF (the
1.0 final DEF) and its ECO DEF, leaves fill out, and fails if a start cell was
removed or moved, if the count of clock gates changed, or if an added cell is
neither one of the change's (``u_regs.chiplet_id_*``) nor a spare
(``*spare_*``). It prints the cells added, removed, moved and resized.
``compare_views.py`` compares the partition's abstract and timing views
written from its ECO database with those of 1.0: size and pin shapes must be
equal, pins and timing arcs must match, and no table value may move by more
than 5 ps. ``make eco_targets_faults`` runs both on damaged copies (a clock
gate in the top's DEF, a changed arc in the slow view) and passes only if both
fail. With release 1.1, ``make signoff`` and CI run the targets above on the
ECO layouts in ``build/eco``, through ``TARGET_TOP``, ``TARGET_PARTITION``
and ``TARGET_SIGNOFF``.

The 1.25 GHz grade
------------------

The grade runs the same scripts on its own levels. ``make grade_targets``
reads ``build/rsp_partition_1250`` and ``build/hanley_rsp_1250``, the sign-off
reports in ``build/signoff/rsp_partition_1250`` and
``build/signoff/hanley_rsp_1250``, and the grade's constraint files. Flat
timing reads ``hanley_rsp_1250.MODE.sdc``, so every session is timed at
800 ps. The partition's shift constraints are the same in both grades. The
results go to ``build/grade/targets`` (``GRADE_TARGETS_BUILD``), and the
grade's listed misses stand in ``flow/grade/misses``. ``make targets`` keeps
the 1.12 GHz files, bars and commands, since every new make variable
defaults to them.

Only two bars follow the period. The others are absolute or belong to the
outline, which the grade keeps.

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - Bar
     - 1.12 GHz
     - 1.25 GHz
     - Where it comes from
   * - Port registers from the chiplet's register mean
     - 44.6 ps
     - 40.0 ps
     - The sign-off's clock bar, the larger of 5% of the period and
       30 ps. The script takes the period from each flat session's
       constraints, and the 30 ps floor does not depend on it.
   * - Skew between levels (``LEVEL_SKEW_PS``)
     - 45 ps
     - 40 ps
     - 5% of the period, in func and peer_off at the slow and the fast
       corner.
   * - Flat timing
     - 892 ps
     - 800 ps
     - The period of the constraint files read. The bar stays at no
       negative slack.
   * - IR drop summed over levels
     - 3%
     - 3%
     - 1.25 times peak power. Each grade reads its own sign-off reports,
       and the DEF hash in each report must match the grade's layout.
   * - SLVT share, placed cells, utilization and channels
     - as above
     - as above
     - Not derived from the period.

The cell and utilization bands still hold the grade's area budget of at
most 0.5 points of utilization and about 2,000 cells per partition over
release 1.1: 61.93% becomes at most 62.43%, below 62.5%, and 346,521 cells
become at most about 354,500, below 356,500.

``make grade_targets_faults`` runs every script on release 1.1's layouts
(``build/eco``, named in ``tests/cases/grade_flat_timing_1_1/inputs.mk``)
with the grade's constraints and bars. It first runs the damaged inputs of
``targets-faults`` and then three cases of the grade. The table gives the
figures of this target's run at e8027b2, with the include line added to a
copy of the Makefile.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Case
     - Input
     - Result
   * - ``grade_flat_timing``
     - Release 1.1's layouts timed at 800 ps. The run must miss setup in
       func at the slow corner.
     - Setup WNS -79.8 ps in func and peer_off at the slow corner (TNS
       -95,058 ps), on ``u_walker.candidates[0]`` to ``candidates[63]`` in
       every partition. Slice paths -61.4 ps. Hold 9.0 ps, and the fast
       corner and shift are met. At 892 ps the same layouts had
       +12.2 ps in the release 1.1 run below.
   * - ``grade_clock_skew``
     - Hand-written sessions at 800 ps and the fast corner. A band register
       lies 42.0 ps from its partition's register mean (func) and a port
       register 41.7 ps from the chiplet's (peer_off). Both lie inside the
       1.12 GHz bars.
     - Fails on both items.
   * - ``grade_clock_slew``
     - A 20 ps clock-path slew limit in a file named
       ``hanley_rsp_1250.func.sdc``. It must be applied to the top's pins,
       never to a partition's.
     - 2,955 top pins over the limit in func at the slow corner.

On the same run's flat sessions, ``clock_skew.py`` with the grade's bars
passes on release 1.1's layouts. Band registers lie at most 18.0 ps from
their partition's register mean at the slow corner and 14.5 ps at the fast
corner, and port registers at most 20.7 ps from the chiplet's mean.

In release 1.3 the 1.12 GHz top is built again from the patched RTL (p1120f) on the 1.1 partition.
With the sign-off reports of ``so-parteco-r13`` and ``so-top1120-r13c``, which take power over the
workload's peak window, and again with those of the release-bar runs ``so-parteco-rel`` and
``so-top1120-rel`` (commit d5f4c1d, the same figures), ``make eco_own`` passes every target: SLVT (4.47%, 3.36% and 4.40%), cells
(346,090), utilization and channels, clock skew (port registers 33.4 ps from the flat mean at SS,
band registers 32.6 ps from their partition's mean), the IR sum (VDD 1.74%, VSS 1.69%, VDD_PEER
1.83% at 1.25 times peak) and flat timing (setup +0.2 ps, hold +9.0 ps).

Release 1.3 keeps the 1.25 GHz partition g7 and builds the top again from the patched RTL (t25). With the
sign-off reports of ``so-part1250-r13`` and ``so-top1250-r13``, which take power over the workload's
peak window, and again with those of ``so-part1250-rel`` and ``so-top1250-rel`` (the same figures), ``make grade_own`` passes every target: SLVT (4.35%, 6.32% and 4.48%), cells
(355,223), utilization and channels, clock skew (port registers 32.6 ps from the flat mean at SS,
band registers 25.7 ps from their partition's mean), the IR sum (VDD 1.93%, VSS 1.88%, VDD_PEER
2.03% at 1.25 times peak) and flat timing (setup +8.1 ps, hold +9.5 ps).

On the grade's release 1.2 layouts (partition g7, top t20, with the sign-off reports of
``so-part-rec2`` and ``so-top-rec20``), ``make grade_targets`` passes every target: SLVT (4.35%,
5.08% and 4.39%), cells (353,637), utilization and channels (61.93%, 10.03 um), clock skew (port
registers 37.0 ps from the flat mean at SS, band registers 29.4 ps from their partition's mean),
the IR sum (VDD and VSS 1.86%, VDD_PEER 2.01% at 1.25 times peak) and flat timing (setup +2.1 ps,
hold +9.5 ps). ``flow/grade/misses`` lists nothing. The scripts expect the grade's netlists to keep
the module names ``hanley_rsp`` and ``rsp_partition``, and a renamed module makes the sessions fail
rather than pass.

Last run
--------

The targets of release 1.1 ran on the ECO layouts in ``build/eco`` within
``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of dca9f4e
(``runs/eco_1_1.rst``). Every target passed, with the figures of release 1.0
below except these: partition utilization 61.93% with the spares, 346,521
placed cells (80,766 in the partition, 23,457 at the top), SLVT 4.47%, 3.01%
and 4.37%, and the partitions' register means 5.8 to 11.1 ps after the top's.

The last run is the one of release 1.0: ``make signoff SIGNOFF_FLAGS=--release``
on a fresh clone of 4282ae1, after the whole sign-off runs
``rsp_partition-release-2`` and ``hanley_rsp-release-2``, on the layouts that
they judged (the partition of flow d4f275a and the top of route-12, flow
6a84f73). The IR sum was read from those two runs' reports.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Target
     - Figure
     - Result
   * - SLVT share
     - Partition 4.52% (3,612 of 79,966), top 3.06% (706 of 23,062),
       chiplet 4.42% (15,154 of 342,926)
     - met
   * - Placed cells
     - 342,926, which is 1.106 of 310,000 and 1.039 of 330,000
     - met
   * - Utilization and channels
     - 61.57% (14,366.0 of 23,331.7 um²). The channels are 10.032, 9.984
       and 9.984 um.
     - met
   * - Clock skew
     - See the table below. The band registers get their edge at most
       18.0 ps from their partition's register mean (budget 45 ps).
     - met
   * - IR drop
     - At 1.25 times peak power, VDD 1.67% (partition 0.45% and top 0.89% at
       peak), VSS 1.67% (0.44% and 0.89%), VDD_PEER 1.80% (top 1.44%)
     - met
   * - Clock slew
     - No constraint file sets ``set_max_transition -clock_path``.
     - not applicable
   * - Flat timing
     - Worst setup slack 12.2 ps (func and peer_off, slow), worst hold slack
       9.0 ps (fast), no negative slack in any mode or corner
     - met

Flat timing, slack in ps:

========  ======  =========  ========  ===========  ==========  ================  ===============
Mode      Corner  Setup WNS  Hold WNS  Slice setup  Slice hold  Completion setup  Completion hold
========  ======  =========  ========  ===========  ==========  ================  ===============
func      slow    12.2       23.8      29.8         51.8        237.5             143.0
func      fast    222.6      9.0       239.7        17.5        569.0             63.8
peer_off  slow    12.2       23.8      29.8         51.8        237.5             143.0
peer_off  fast    223.3      9.0       240.4        18.2        569.0             63.8
shift     slow    342.4      23.8      6497.8       51.8        9345.5            143.0
shift     fast    608.4      9.0       6707.7       17.5        9677.0            63.8
========  ======  =========  ========  ===========  ==========  ================  ===============

Total negative slack is 0 everywhere. Every loaded net had parasitics, and
the 120 drivers without them drive no load.

Clock arrival of ``clk_l2`` in func, in ps:

=======  ======  ========  ========  =========  =========  ========  ========  =========  =========
Level    Pins    Slow min  Slow max  Slow mean  Slow skew  Fast min  Fast max  Fast mean  Fast skew
=======  ======  ========  ========  =========  =========  ========  ========  =========  =========
all      63,926  451.7     530.2     484.3      78.5       281.3     315.5     298.3      34.2
top      3,522   451.7     530.2     476.1      78.5       281.3     315.5     291.6      34.2
u_part0  15,101  465.5     497.9     483.1      32.4       290.3     311.7     299.7      21.4
u_part1  15,101  469.6     502.0     487.2      32.4       288.4     309.8     297.9      21.4
u_part2  15,101  469.0     501.4     486.6      32.4       288.5     309.9     297.9      21.4
u_part3  15,101  464.4     496.8     482.0      32.4       289.8     311.2     299.2      21.4
=======  ======  ========  ========  =========  =========  ========  ========  =========  =========

The pins include both clock pins of the 36 register files, which are counted
in the rows but not in the register means. The register means of the
partitions lie +5.8 to +11.0 ps after the top's at the slow corner, within
45 ps. Registers on port paths lie at most 20.7 ps from the chiplet's
register mean, within the 44.6 ps bar. The largest skew between two
registers that meet through a completion pin is 18.5 ps, from
``u_band.part_start_num[7]`` to ``u_part1/u_ctrl.start_num[1]``.

What is not checked
-------------------

The IR script reads each rail's drop from the items of the sign-off's IR check
(the first percentage in the item named after the rail). Clock slew is measured
only when a constraint file asks for it, and the pins of the clock network are
found among buffers, inverters, clock gates and the AND, OR, NAND, NOR and mux
cells, so a clock through another kind of cell would be missed.
