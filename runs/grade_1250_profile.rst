Timing profile of release 1.1 at 800 ps
=======================================

Run ``grade-profile`` (flow d7b972e) timed release 1.1's routed ECO layouts against the 1.25 GHz
grade's constraints before the grade's first layout. Nothing was changed in the layouts. The
sessions are made by ``flow/grade/profile.mk`` (``grade_profile``), one mode and one corner a
session, with the parasitics of each level:

- the partition alone, ``func`` (``rsp_partition_1250.func.sdc``) and ``shift``
  (``rsp_partition.shift.sdc``), at SS and FF;
- the top alone on the partition's ECO timing views, ``func``, ``peer_off`` and ``shift`` at SS and FF;
- both levels flat, the four partitions read as netlists, in the same three modes and two corners.

Every failing endpoint's worst path was reported with its input pins, slews and loads, and
``flow/grade/profile.py`` put each one in a class by the units of its start and end point.

Not timed: the grade's clock trees, which do not exist yet, so every figure carries 1.1's trees. The
partition's timing views were written under the 892 ps constraints. Their arcs do not depend on the
period, but the top-alone figures at the partition pins use 1.1's internal paths. No sign-off check
was run, and no leakage or power figure was made.

Results by session
------------------

Setup fails only at SS in ``func`` and ``peer_off``. Hold passes everywhere (worst +9.0 ps at FF,
flat and in the partition), and ``shift`` passes setup with more than 250 ps to spare.

==========================  =========  ==========  =======  ================
session                     setup WNS  setup TNS   failing  hold WNS
==========================  =========  ==========  =======  ================
partition, func, SS         -79.8 ps   -21,296 ps  1,110    +23.8 ps
partition, func, FF         +135.9 ps  0           0        +9.0 ps
partition, shift, SS / FF   +6,549 ps  0           0        +23.8 / +9.0 ps
top on views, func, SS      -73.7 ps   -3,633 ps   221      +40.8 ps
top on views, peer_off, SS  -73.7 ps   -1,386 ps   60       +40.8 ps
top on views, func, FF      +138.5 ps  0           0        +10.8 ps
top on views, peer_off, FF  +140.0 ps  0           0        +10.2 ps
top on views, shift, SS/FF  +250.5 ps  0           0        +40.8 / +10.8 ps
flat, func, SS              -79.8 ps   -95,058 ps  5,074    +23.8 ps
flat, peer_off, SS          -79.8 ps   -94,712 ps  4,994    +23.8 ps
flat, func / peer_off, FF   +130.5 ps  0           0        +9.0 ps
flat, shift, SS / FF        +250.5 ps  0           0        +23.8 / +9.0 ps
==========================  =========  ==========  =======  ================

The paths that the grade's plan names compare with its estimates as follows:

==================================  ==============  ========
path                                planned at 800  measured
==================================  ==============  ========
walker candidate clear (partition)  about -76 ps    -79.8 ps
collector (top)                     about -54 ps    -73.7 ps
flush-ready links, partition alone  about -49 ps    -48.6 ps
flush-ready links, flat             not given       -61.4 ps
flat timing, worst                  about -80 ps    -79.8 ps
==================================  ==============  ========

The slack of a path on ``clk_l2`` moves by exactly 92 ps between the grades. The collector path is
20 ps worse than planned, because at 892 ps it would have +18.3 ps on this layout, the top flow's
final-stage setup slack of route-12, not the +37.7 ps that the plan started from. The walker path
would have +12.2 ps at 892 ps, the flat figure of the 1.1 targets.

Classes
-------

Flat ``func`` at SS, where every partition class appears four times. Depth counts the
combinational cells after the launching flop. Run is the longest chain of AND gates one after the
other. Wire is the share of the path's delay in net delay. Heavy is the share in stages that drive
10 fF or more. Skew is the capture clock less the launch clock, pessimism removal included.

=====================================  =====  =====  =======  =====  ===  ====  =====  ========  ====  ========
class (start unit to end unit)         count  WNS    TNS      depth  run  wire  heavy  R/L/SL %  skew  hold buf
=====================================  =====  =====  =======  =====  ===  ====  =====  ========  ====  ========
partition: tracker to tracker          1916   -45.5  -33,122  17     5    3.8%  17%    9/31/60   -29   0
partition: walker to walker            840    -79.8  -22,463  12     19   1.3%  7%     61/26/13  -27   0
partition: walker to clock gate        474    -63.6  -12,766  12     12   2.1%  10%    64/17/19  -57   0
slice port to partition flush table    598    -61.4  -8,442   8      4    2.6%  21%    43/18/39  -84   31
slice port to partition clock gate     197    -58.5  -3,467   7      1    4.3%  26%    37/13/50  -100  26
partition: walker to slice             137    -59.6  -2,264   12     10   1.4%  2%     68/16/15  -36   13
partition: walker to flush table       110    -51.2  -2,247   14     10   1.1%  15%    52/15/33  -30   0
partition: tracker to clock gate       144    -32.0  -1,974   15     5    3.7%  18%    6/27/67   -65   0
partition: flush table to tracker      120    -25.3  -1,609   14     2    3.5%  16%    31/12/57  -32   0
partition: flush table to flush table  62     -67.6  -1,445   13     7    0.4%  7%     89/11/0   -22   0
partition: slice to tracker            96     -23.8  -1,308   15     2    1.8%  20%    93/7/0    -26   0
top: power control to collector        47     -42.4  -773     16     3    2.6%  10%    67/13/21  -82   0
slice port to partition slice          37     -61.1  -584     8      2    1.8%  15%    44/27/29  -73   39
top: power control to peer port        91     -17.8  -558     9      1    6.0%  36%    34/10/56  -63   0
partition: slice to flush table        124    -12.3  -477     12     3    1.9%  16%    93/6/0    -28   0
partition: walker to tracker           24     -37.9  -402     12     8    1.7%  13%    82/12/6   -22   0
slice port to partition walker         12     -38.6  -315     8      2    1.4%  15%    54/17/29  -71   31
top: sync port to clock gate           10     -42.4  -272     4      0    1.0%  0%     78/0/22   -125  41
top: collector to collector            7      -73.7  -192     15     13   1.3%  7%     44/46/9   -51   7
top: collector to bcast                5      -42.0  -160     15     1    0.3%  0%     72/28/0   -65   32
top: fence to sync port                14     -39.8  -131     17     1    1.9%  6%     6/52/42   -4    0
top: sync port to sync port            2      -28.6  -37      6      2    0.8%  0%     54/15/31  -88   58
top: power control to peer region      2      -21.8  -24      18     1    2.5%  8%     11/47/42  -29   0
top: regs to regs                      1      -14.8  -15      21     0    0.7%  0%     0/0/100   -25   0
partition: slice to clock gate         4      -3.3   -13      11     1    3.5%  27%    45/45/9   -88   0
=====================================  =====  =====  =======  =====  ===  ====  =====  ========  ====  ========

The start and end groups that carry most of the TNS are ``u_tracker.w2_row`` to
``u_tracker.summary`` (1,604 endpoints, -45.5 ps), ``u_walker.row_mask`` to the walker's clock gates
(378, -63.6 ps), ``u_walker.candidates`` to ``u_walker.row_mask`` (396, -58.8 ps),
``u_walker.row_mask`` to itself (248, -78.1 ps), ``u_walker.candidates`` to itself (124, -79.8 ps)
and ``slc_flush_ready`` to ``u_table.chosen`` (237, -54.4 ps). Launching flops are SDFHx1 and SDFHx2,
R in the walker and L or SL in the tracker. The capturing flops are nearly all R, and the clock
gates are ICGx1 L or SL. No path into or out of a band port (``prm_*``, ``cfg_*``) fails in any
session, and in the partition alone the slice port classes fail with 58 + 28 + 2 + 2 endpoints.

``peer_off`` has the same partition classes. Its top classes lose the power controller's paths to
the peer ports and the collector. At the top alone, the slice ports fail at the partition pins by
-45.6 to -50.8 ps (28 endpoints), and the power controller's ``clamp_q`` fails to the peer outputs
(106 endpoints, -24.9 ps).

Longest paths
-------------

The walker's candidate clear is the worst path of the partition and of flat timing. In the 1.1
netlist it is a ripple of 17 AND gates (655 ps) followed by the multiplexer into the flop, 19 cells
in all after the flop, at 1,082.4 ps arrival (``partition_func_slow/setup_failing.rpt``)::

    270.93 ^ g_slice[2].u_slice.u_walker.candidates[0]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_R)
    377.25 ^ g_slice[2].u_slice.u_walker.candidates[0]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_R)
    406.20 ^ _083142_/Y (AND2x2_ASAP7_75t_L)
    ...   15 AND gates more, of two to five inputs, 28 to 55 ps each
   1034.43 ^ _108699_/Y (AND4x1_ASAP7_75t_SL)
   1064.13 ^ _124516_/Y (AO331x1_ASAP7_75t_SL)
   1082.43 v g_slice[2].u_slice.u_walker.candidates[63]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R)
    234.90   clock network delay (propagated), capture
    -79.82   slack (VIOLATED)

The collector's worst path stays inside the collector. It carries a hold buffer and a slew buffer
in front of a far capture flop, and its capture clock arrives 111 ps before its launch clock
(``top_func_slow/focus_collector_in.rpt``)::

    533.22 ^ u_collector.done_behind[2][3]$_SDFF_PP0_/CLK (SDFHx2_ASAP7_75t_R)
   1133.20 v _13443_/Y (OA332x1_ASAP7_75t_L)
   1178.89 v hold10059/Y (BUFx4_ASAP7_75t_R)
   1241.30 ^ load_slew3987/Y (BUFx3_ASAP7_75t_SL)
   1255.79 ^ u_collector.oldest_done[3]$_SDFF_PP0_/D (SDFHx2_ASAP7_75t_SL)
    421.99   clock network delay (propagated), capture
    -73.68   slack (VIOLATED)

The flush-ready link enters the partition through a hold buffer and the port buffer (77 ps
together), and then drives an OR2x6 with a fanout of 33 (``partition_func_slow/focus_flush_ready.rpt``)::

    689.03 v input external delay (420 ps after the mean clock arrival)
    722.63 v hold10403/Y (BUFx2_ASAP7_75t_R)
    768.42 v input4095/Y (BUFx4_ASAP7_75t_R)
    838.97 ^ remap5057/Y (OR2x6_ASAP7_75t_SL)     fanout 33, 31.4 fF
   1010.47 ^ g_slice[4].u_slice.u_table.alloc_ready$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    -48.64   slack (VIOLATED)

What each lever recovers
------------------------

The classifier estimates each lever on every failing path and reports the class's WNS after it, and
the endpoints left failing. These are estimates from the 1.1 reports, not timed results. Slews and
loads are taken as reported, so downstream slew changes are left out.

**Structure (the prefix of ``rsp_first_one``).** A log-depth prefix over 64 bits is six levels. For
a path with an AND run of eight or more, the run's delay is scaled by six over its length. The
candidate clear gains 424 ps. Only the walker classes move: walker to walker goes from -79.8 to
-17.9 ps with 104 of 840 endpoints left, and walker to slice goes from -59.6 to -13.1 ps. The
endpoints left are paths through the 64-bit OR of ``pick_any`` and ``candidates_empty``, not through
the prefix, and walker to clock gate (-63.6 ps, 426 left) is of that kind. Synthesis must therefore
keep the reductions shallow as well as the prefix.

**Threshold voltage.** At the reported slew and load, the slow corner's libraries give the cells on
the failing paths these delays:

=======  ====  ====  ====  =======  ========
cell     R     L     SL    L saves  SL saves
=======  ====  ====  ====  =======  ========
AND4x1   53.1  39.0  32.0  26%      40%
AND2x2   44.8  33.4  26.6  25%      41%
AND3x1   47.6  35.4  28.6  26%      40%
INVx1    33.0  25.6  20.9  22%      36%
AO32x1   51.6  38.9  31.7  25%      39%
BUFx6f   52.8  41.2  34.3  22%      35%
OA332x1  69.6  52.7  43.1  24%      38%
NAND2x1  22.4  17.4  14.4  22%      36%
=======  ====  ====  ====  =======  ========

LVT on every R cell of the failing paths leaves these classes failing: tracker to tracker (-36.5
ps, 828 left), tracker to clock gate (-29.3 ps), walker to walker (-15.9 ps), three slice port
classes (-21.7 to -45.6 ps), collector to collector (-63.2 ps), the sync and fence paths (-11 to
-16 ps), power control to peer region (-4.3 ps) and regs to regs. SLVT on every
combinational cell of the failing paths clears all but slice port to flush table (-2.3 ps, 2 left),
slice port to clock gate (-38.4 ps, 39 left) and regs to regs (-14.8 ps, already all SL). The
tracker passes by only +5.1 ps, because 60% of its cells are SL already. In the partition these are
2,865 cells, of which 2,343 are not SL yet, so the share would rise from about 4.4% to about 7.4%
of the partition's 80,800 cells. The top adds 649 cells.

**Placement and wires.** Net delay is 0.3 to 6% of every class, so the wires act through the load
they put on their drivers. Stages driving 10 fF or more carry 7 to 36% of the delay. The tracker's
``w2_row`` fans out to 46 loads (36 fF) in the bypass compare. The slice port classes lose 26 to 39
ps in hold buffers, which sit on the slice inputs, whose minimum input delay is 0.
Inside the partition, the 420 ps slice input budget leaves the flush-ready path 48.6 ps short. Flat,
the same paths come out 61.4 ps short, because the top's port buffer and route reach the partition
pin later than the budget assumes and the combined trees give -84 ps of skew. The band's 210 ps
inputs and 140 ps done outputs do not fail. We estimate 30 ps from removing the hold buffers on the
slice ports (hold has +9.0 ps at FF, so repair must move to the capture side) and 20 to 40 ps from
cloning the flush-ready OR and the tracker's ``w2_row`` drivers.

**Clock and useful skew.** The partition classes see -22 to -36 ps of skew, which is mostly the 5%
derate on the part of 230 to 270 ps trees that launch and capture do not share. That part does not
move without a shorter tree. The collector has a real imbalance: its ``oldest_done`` flops are
clocked 111 ps before ``done_behind``. Moving the capture flops 40 ps later would recover that much,
if their own outgoing paths have the margin, which the profile has not checked. The port paths into
clock gates (-100 to -125 ps) lose the gates' place ahead of their flops in the tree, so skew does
not help them, and their enables must arrive earlier.

Plan for the first grade run
----------------------------

1. Synthesis keeps the log-depth structure of the ``rsp_first_one`` instances, and also keeps the
   walker's 64-bit OR reductions shallow. The candidate and row-mask classes should then pass with
   margin. This is checked on the synthesized netlist before placement, with the same profile.
2. Placement repair then uses SLVT on the combinational cells of the paths that still fail and LVT
   on their neighbours. The estimate is 2,343 more SL cells in each partition, about 7.4% of its
   cells, well under the 35% ceiling. The tracker's bypass compare needs its ``w2_row`` fanout split
   as well, because the threshold swap leaves it only 5 ps.
3. The slice ports get their hold repair at the capture flops rather than at the port, and the
   flush-ready OR is cloned per slice. The top's arrival at the partition pins is compared with the
   420 ps budget after the grade's top is placed.
4. The collector's ``oldest_done`` flops are balanced against ``done_behind`` in the grade's top
   tree. Useful skew is used only where a report shows the
   margin.
5. The profile is run again after each of these steps, and hold is checked at FF in every round.

After the grade's closure
-------------------------

The first part of this section timed tops that were laid out again later, on a partition whose core
was later brought back to 1.1's outline. The grade's layouts of its last round (partition g7, top
t14) are timed at the end of the section.

Run ``grade-profile-after`` timed the grade's own layouts in the same sessions, with the same
constraints, and followed every endpoint that failed setup in ``grade-profile``. It read
``build/rsp_partition_1250`` (``final.v``, ``final.spef`` and the timing views ``rsp_partition.lib``
and ``rsp_partition_fast.lib``, written at 04:47) and ``build/hanley_rsp_1250`` (``final.v`` and
``final.spef`` written at 05:02, sha256 ``d2f0a200`` and ``be836b54``)::

    make -j 4 grade_profile GRADE_PROFILE_BEFORE=build/grade_profile \
      GRADE_PROFILE_PARTITION=build/rsp_partition_1250 GRADE_PROFILE_TOP=build/hanley_rsp_1250 \
      GRADE_PROFILE_BUILD=build/grade_profile_after

With ``GRADE_PROFILE_BEFORE`` set, the classifier lists the earlier run's failing setup endpoints with
their classes, each session reports the worst path to every endpoint of its own list, and the
classifier gives each class its worst slack and the endpoints still failing. Registers, ports and
partition pins keep their names between the two netlists. Clock gates are matched by the registers
that they gate, because synthesis numbers them, and every gate in the list found its match under
its old name. The run used the flow of 0a1c90d, except that its session script read the endpoint
list at the end of the session rather than before the summary. The commands are the same.

The classes of ``grade-profile`` (flat, ``func``, SS) on these layouts are given below. Depth
and the threshold shares (R/L/SL, percent of the combinational cells) are those of each class's
worst path, before and after.

=====================================  =====  ======  ======  =======  ======  =====  ========  ========
class (start unit to end unit)         count  WNS     WNS     failing  depth   depth  R/L/SL %  R/L/SL %
                                              before  after   after    before  after  before    after
=====================================  =====  ======  ======  =======  ======  =====  ========  ========
partition: tracker to tracker          1916   -45.5   +42.1   0        18      14     11/28/61  21/29/50
partition: walker to walker            840    -79.8   +27.5   0        19      15     32/26/42  20/80/0
partition: walker to clock gate        474    -63.6   +34.6   0        13      7      54/15/31  29/29/43
slice port to partition flush table    598    -61.4   +6.4    0        9       9      78/11/11  44/11/44
slice port to partition clock gate     197    -58.5   +17.5   0        9       9      22/0/78   22/22/56
partition: walker to slice             137    -59.6   +12.9   0        12      8      83/17/0   62/12/25
partition: walker to flush table       110    -51.2   +10.9   0        15      9      47/20/33  56/11/33
partition: tracker to clock gate       144    -32.0   +48.4   0        15      14     7/33/60   7/29/64
partition: flush table to tracker      120    -25.3   +99.0   0        14      14     21/14/64  36/21/43
partition: flush table to flush table  62     -67.6   +17.3   0        13      8      92/8/0    50/0/50
partition: slice to tracker            96     -23.8   +87.2   0        15      15     93/7/0    20/33/47
top: power control to collector        47     -42.4   +71.3   0        17      15     71/12/18  20/13/67
slice port to partition slice          37     -61.1   +13.7   0        10      9      40/10/50  44/22/33
top: power control to peer port        91     -17.8   +37.2   0        9       4      44/0/56   25/25/50
partition: slice to flush table        124    -12.3   +52.0   0        13      13     69/23/8   46/54/0
partition: walker to tracker           24     -37.9   +113.0  0        15      12     80/20/0   42/50/8
slice port to partition walker         12     -38.6   +68.2   0        8       8      50/0/50   50/0/50
top: sync port to clock gate           10     -42.4   +48.7   0        5       3      60/0/40   33/0/67
top: collector to collector            7      -73.7   +84.2   0        16      15     6/81/12   20/40/40
top: collector to bcast                5      -42.0   +28.2   0        15      15     67/33/0   67/27/7
top: fence to sync port                14     -39.8   +70.9   0        18      16     11/44/44  19/19/62
top: sync port to sync port            2      -28.6   +0.4    0        7       8      29/29/43  38/0/62
top: power control to peer region      2      -21.8   +116.7  0        19      12     5/47/47   0/75/25
top: regs to regs                      1      -14.8   +90.0   0        21      16     0/0/100   0/0/100
partition: slice to clock gate         4      -3.3    +120.8  0        11      10     45/45/9   40/60/0
=====================================  =====  ======  ======  =======  ======  =====  ========  ========

None of the 5,074 endpoints fails, and neither do the followed endpoints of the other sessions
(1,110 in the partition alone, 221 and 60 at the top on the views, 4,994 flat in ``peer_off``). The
walker's candidate clear is now 10 cells deep with no AND run longer than two, and has +85.6 ps in
the partition alone (``partition_func_slow/focus_walker_candidates.rpt``), so synthesis kept the
prefix. The walker's worst class path is now the row mask, mostly in LVT. The slice port classes
and the sync port pair keep the smallest margins (+6.4 ps to the flush table, +0.4 ps to
``u_sync_if.skid_valid``).

On this top, three sessions find endpoints that did not fail before, all at SS. Flat in ``func``,
three paths from ``sync_req_data`` into ``u_sync_if.req_tag`` and ``req_requester`` miss by up to 3.3
ps, and 193 ps of such a path is hold buffers behind the port buffer (the first run's
``flat_func_slow/setup_failing.rpt``)::

    962.05 v input external delay
    995.09 v hold10569/Y (BUFx2_ASAP7_75t_R)
   1035.33 v port_buffer3376/Y (BUFx4_ASAP7_75t_R)
   1138.50 v hold5778/Y (HB4xp67_ASAP7_75t_R)
   1197.66 v hold5779/Y (HB2xp67_ASAP7_75t_R)
   1197.69 v u_sync_if.req_tag[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
     -3.33   slack (VIOLATED)

In ``peer_off`` the collector's ``req_valid`` to ``req_peer`` misses by 15.2 ps flat and by 2.2 ps at
the top on the views. Its first inverter (``_11162_``, INVx1 SL) drives 17.6 fF with a slew of 192 ps.
Flat ``peer_off`` also has the sync port paths at -2.0 ps. The top flow's own final report for this
layout gives +7.1 ps of setup slack at SS. Hold passes in every session (worst +9.7 ps at FF).

The top was laid out twice more while this record was written, with the same partition (``final.v``
written at 05:13, sha256 ``476a151c``, and at 05:19, sha256 ``2b44508f``). Runs
``grade-profile-after-2`` and ``grade-profile-after-3`` (flow f1055b6, the same command) timed them.
The scan lockup latches of the 05:13 top reach zero slack, and their paths carry a time borrowing
section, which the classifier could not read before f1055b6. Each top was unchanged from the start
of its run to the end. Setup at SS compares as follows, as WNS in ps with the failing endpoints in
parentheses.

======================  ============  ==========  ============  ============
session at SS           1.1 (before)  05:02 top   05:13 top     05:19 top
======================  ============  ==========  ============  ============
partition, func         -79.8 (1110)  +21.6 (0)   +21.6 (0)     +21.6 (0)
top on views, func      -73.7 (221)   +5.4 (0)    -60.2 (64)    +0.4 (0)
top on views, peer_off  -73.7 (60)    -2.2 (1)    -51.5 (12)    -16.9 (3)
flat, func              -79.8 (5074)  -3.3 (3)    -60.2 (539)   -24.7 (210)
flat, peer_off          -79.8 (4994)  -15.2 (4)   -66.5 (515)   -32.7 (197)
======================  ============  ==========  ============  ============

On the rebuilt tops some of the followed endpoints fail again, 184 and 82 of them flat in ``func``
(172 and 81 flat in ``peer_off``, 36 and none at the top on the views). The partition alone is
unchanged, so its own classes fail only flat, where the partitions' clock comes from the top's tree.
An endpoint's worst path may now start elsewhere (from a slice port, for example) and is still
counted in its old class. The classes that fail flat in ``func`` on either rebuilt top are these.

=====================================  =====  ======  =========  =======  =========  =======
class (start unit to end unit)         count  WNS     WNS        failing  WNS        failing
                                              before  05:13 top           05:19 top
=====================================  =====  ======  =========  =======  =========  =======
partition: walker to walker            840    -79.8   -6.4       4        -5.9       2
partition: walker to clock gate        474    -63.6   -1.0       1        +0.6       0
slice port to partition flush table    598    -61.4   -23.1      91       -21.9      41
slice port to partition clock gate     197    -58.5   -15.6      19       -3.6       3
partition: walker to slice             137    -59.6   -13.8      15       -13.3      9
partition: walker to flush table       110    -51.2   -23.3      14       -21.6      14
partition: flush table to flush table  62     -67.6   -16.2      14       -15.7      5
top: power control to collector        47     -42.4   -43.8      15       +100.7     0
slice port to partition slice          37     -61.1   -19.1      10       -18.6      6
top: sync port to sync port            2      -28.6   -5.8       1        -5.7       2
=====================================  =====  ======  =========  =======  =========  =======

The classifier output of each run is kept in ``build/grade_profile_after/top_0502``, ``top_0513``
and ``top_0519``. The session reports in ``build/grade_profile_after`` are those of the 05:19 top,
so the reports cited above for the 05:02 top were replaced.

We ran no layout stage, no sign-off check and no leakage or power figure. The before run was not
repeated, and its reports in ``build/grade_profile`` were read as they were. The threshold shares
are of the worst path of each class, not of all its paths.

On the layouts of the last round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``grade-profile-final`` (the same command, ``GRADE_PROFILE_BUILD=build/grade_profile_final``,
2 min 29 s on 4 threads) timed partition g7 and top t14 (``final.v`` sha256 ``9d8a257e`` and
``45266b0f``, the top's ``final.spef`` ``5cefd09d``). Every endpoint that failed in
``grade-profile`` passes in every session.

=============================================  =====  ======  ======  =======  ======  =====
class (flat, ``func``, SS)                     count  WNS     WNS     failing  depth   depth
                                                      before  after   after    before  after
=============================================  =====  ======  ======  =======  ======  =====
partition: tracker to tracker                  1916   -45.5   +41.8   0        18      16
partition: walker to walker                    840    -79.8   +26.9   0        19      17
partition: walker to clock gate                474    -63.6   +26.2   0        13      7
top to partition: slice port to flush table    598    -61.4   +11.7   0        9       9
top to partition: slice port to clock gate     197    -58.5   +8.8    0        9       8
partition: walker to slice                     137    -59.6   +13.5   0        12      9
partition: walker to flush table               110    -51.2   +21.5   0        15      8
partition: tracker to clock gate               144    -32.0   +36.2   0        15      14
partition: flush table to tracker              120    -25.3   +65.0   0        14      13
partition: flush table to flush table          62     -67.6   +17.6   0        13      9
partition: slice to tracker                    96     -23.8   +64.5   0        15      13
top: power control to collector                47     -42.4   +81.3   0        17      13
top to partition: slice port to slice          37     -61.1   +10.1   0        10      8
top: power control to peer port                91     -17.8   +62.0   0        9       4
partition: slice to flush table                124    -12.3   +45.2   0        13      15
partition: walker to tracker                   24     -37.9   +110.1  0        15      12
top to partition: slice port to walker         12     -38.6   +62.8   0        8       8
top: sync port to clock gate                   10     -42.4   +22.7   0        5       4
top: collector to collector                    7      -73.7   +47.8   0        16      16
top: collector to bcast                        5      -42.0   +40.6   0        15      15
top: fence to sync port                        14     -39.8   +61.4   0        18      15
top: sync port to sync port                    2      -28.6   +10.6   0        7       6
top: power control to peer region              2      -21.8   +83.1   0        19      13
top: regs to regs                              1      -14.8   +107.3  0        21      13
partition: slice to clock gate                 4      -3.3    +154.2  0        11      8
=============================================  =====  ======  ======  =======  ======  =====

The sessions at SS give:

==========================  =========  ==========  ================================================
session                     setup WNS  failing     class of the failing endpoints
==========================  =========  ==========  ================================================
partition, func             +24.2      0
top on views, func          +0.3       0
top on views, peer_off      -29.9      4           collector to collector (``req_peer`` to
                                                   ``req_gen`` and ``promo_sent``), 17 deep
flat, func                  -5.8       11          peer link inputs into the region, 344 ps of hold
                                                   buffers on the worst path
flat, peer_off              -33.2      7           collector to collector, 18 deep, 60% SLVT
==========================  =========  ==========  ================================================

Hold passes in every session (worst +6.0 ps at FF, the top on views in ``peer_off``). The new
failures are the top's open items in *Closure of the 1.25 GHz grade*. The classifier's estimate for
the collector class is that SLVT on its remaining RVT and LVT cells would leave +51.1 ps; the flow
repairs the region-off state only on the global routes.
