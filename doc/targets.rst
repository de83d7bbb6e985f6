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

Last run
--------

The last run read ``build/targets/snapshot/hanley_rsp`` and
``build/targets/snapshot/rsp_partition``. These are copies of both levels'
``final.odb``, ``final.v``, ``final.spef`` and ``final.def``, taken before the
top was rebuilt. Flat timing read the committed constraint files, which are
newer than the top's layout.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Target
     - Figure
     - Result
   * - SLVT share
     - Partition 5.36% (4,301 of 80,185), top 4.21% (962 of 22,867),
       chiplet 5.29% (18,166 of 343,607)
     - met
   * - Placed cells
     - 343,607, which is 1.108 of 310,000 and 1.041 of 330,000
     - met
   * - Utilization and channels
     - 61.69% (14,393.5 of 23,331.7 um²). The channels are 10.032, 9.984
       and 9.984 um.
     - met
   * - Clock skew
     - See the table below. A band flop (``u_band.part_start_num[14]``)
       gets its edge 47.9 ps before the register mean of ``u_part2`` at the
       slow corner, in func and peer_off.
     - missed
   * - IR drop
     - Not measured. The partition's sign-off report has its IR check in
       error, because the workload fails on the final netlist, and the top
       has no sign-off report.
     - missed
   * - Clock slew
     - No constraint file sets ``set_max_transition -clock_path``.
     - not applicable
   * - Flat timing
     - Worst setup slack 11.2 ps (peer_off, slow), worst hold slack 8.0 ps
       (fast), no negative slack in any mode or corner
     - met

Flat timing, slack in ps:

========  ======  =========  ========  ===========  ==========  ================  ===============
Mode      Corner  Setup WNS  Hold WNS  Slice setup  Slice hold  Completion setup  Completion hold
========  ======  =========  ========  ===========  ==========  ================  ===============
func      slow    11.3       20.9      11.3         41.6        209.5             96.1
func      fast    213.5      8.0       244.5        14.3        552.7             40.7
peer_off  slow    11.2       20.9      11.2         41.7        209.5             96.1
peer_off  fast    214.8      8.0       245.7        15.8        552.7             40.7
shift     slow    278.5      20.9      6479.3       41.6        9317.5            96.1
shift     fast    579.8      8.0       6712.5       15.9        9660.7            40.7
========  ======  =========  ========  ===========  ==========  ================  ===============

Total negative slack is 0 everywhere. Every loaded net had parasitics, and
the 120 drivers without them (unused port bits and adder outputs) drive no
load. The worst slice path runs from
``slc_flush_ready[23]`` to ``u_part2/g_slice[7].u_slice.flush_valid`` and the
worst completion path from ``u_part2/u_ctrl.prm_done_num[2]`` to
``u_band.done_stage[14]``.

Clock arrival of ``clk_l2`` in func, in ps:

=======  ======  ========  ========  =========  =========  ========  ========  =========  =========
Level    Pins    Slow min  Slow max  Slow mean  Slow skew  Fast min  Fast max  Fast mean  Fast skew
=======  ======  ========  ========  =========  =========  ========  ========  =========  =========
all      63,923  466.5     537.5     511.6      71.0       287.2     334.0     314.9      46.8
top      3,519   466.5     537.5     504.0      71.0       287.2     326.0     305.7      38.8
u_part0  15,101  500.0     534.1     518.7      34.1       310.8     334.0     321.1      23.2
u_part1  15,101  481.9     516.0     500.6      34.1       298.5     321.7     308.8      23.2
u_part2  15,101  501.7     535.7     520.3      34.1       307.7     330.9     318.0      23.2
u_part3  15,101  490.2     524.2     508.8      34.1       303.5     326.7     313.8      23.2
=======  ======  ========  ========  =========  =========  ========  ========  =========  =========

The pins include both clock pins of the 36 register files, which are counted
in the rows but not in the register means. The register means of the
partitions differ from the top's by -3.4 to +16.3 ps at the slow corner,
within 45 ps. Registers on port paths lie at most 39.4 ps from the chiplet's
register mean (25.2 ps at the fast corner), within the 44.6 ps bar. The
largest skew between two registers that meet through a completion pin is
46.6 ps, from ``u_band.part_rst_n[2]`` to ``u_part2/rst_stage``. In peer_off
the 468 clock pins behind the region's closed clock gate get no edge and are
left out.

What is not checked
-------------------

The IR script reads each rail's drop from the items of the sign-off's IR check
(the first percentage in the item named after the rail). No sign-off run has
yet measured IR drop on this design, so that reading has only been tried on
the hand-written reports in ``tests/cases/targets_ir``. Clock slew is measured
only when a constraint file asks for it, and the pins of the clock network are
found among buffers, inverters, clock gates and the AND, OR, NAND, NOR and mux
cells, so a clock through another kind of cell would be missed.
