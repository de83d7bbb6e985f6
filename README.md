# Hanley-RSP

Hanley-RSP is the remote-scope promotion controller that sits beside the L2 of one chiplet in a four-chiplet GPU. It keeps one dirty bit for every L2 line, flushes this chiplet's dirty lines for a remote-scope acquire or release, asks the three peer chiplets to flush and invalidate theirs over the die-to-die link, and answers local-scope fences within four cycles. It is built in ASAP7 at 1.12 GHz (892 ps, SS, 0.63 V, 100 C) as a top level `hanley_rsp` and one partition `rsp_partition` placed four times, with 36 register-file macros. A second speed grade at 1.25 GHz (800 ps), the levels `hanley_rsp_1250` and `rsp_partition_1250`, is release 1.2. The peer region (broadcast engine, peer queues and flit staging) is a switched domain on VDD_PEER. The design is described in [doc/specification.rst](doc/specification.rst) and its ports and registers in [doc/interface.rst](doc/interface.rst).

![Routed top hanley_rsp](runs/hanley_rsp_layout.png)

The picture is the routed top of release 1.0: the four partitions in a row along the south edge, the band above them, the top's logic in the northwest quarter, the peer region with its four queue register files, and the die-to-die PHY in the blocked northeast quarter. Release 1.1 changes it only by its spare cells and the six cells of the interlock, marked in [runs/hanley_rsp_eco_spares.png](runs/hanley_rsp_eco_spares.png) and [runs/rsp_partition_eco_spares.png](runs/rsp_partition_eco_spares.png). The partition is in [runs/rsp_partition_layout.png](runs/rsp_partition_layout.png).

**Status: release 1.2, the 1.25 GHz grade, cut from commit 2d79a6c.** The grade is the 1.1 RTL built again at 800 ps in the same outlines (specification, Speed grades; [doc/release.rst](doc/release.rst)). `make signoff_1250 SIGNOFF_FLAGS=--release` on a fresh clone of 2d79a6c, with an empty build folder and an empty HOME (run `fresh12`, 138 min), built both levels from the RTL through GDS and views with their own checks, gave SIGNOFF PASS at both levels with the release bars, `rsp_partition_1250` (29 checks, its record 17 of 17) and `hanley_rsp_1250` (30 checks, its record 19 of 19, among them levels and goals), ran every own script on the grade with every target passing, and collected the grade's hand-off. Its layouts were byte for byte those of the working build's release runs `so-part-rel12` and `so-top-rel12` (final netlists, DEF, SPEF and GDS of both levels), and every sign-off figure and own-script report came out equal to them but the simulator's run time; the figures below are those of `fresh12` and of the runs named. [signoff/pending](signoff/pending) and [flow/grade/misses](flow/grade/misses) list nothing. The top closed after the peer region's clock branch was built again inside its fence and a route ECO took out hold padding that the extracted wires did not need ([runs/grade_1250_closure.rst](runs/grade_1250_closure.rst), t15 to t20); the release is recorded in [runs/release_1_2.rst](runs/release_1_2.rst). The commits after 2d79a6c change the CI script (a free-space check at its start) and documents only. The 1.12 GHz grade below is unchanged.

**Status: release 1.1, cut from commit dca9f4e.** Release 1.1 is release 1.0 (4282ae1) with the chiplet id interlock and spare cells at both levels, both added as an ECO on the routed 1.0 databases. `make signoff SIGNOFF_FLAGS=--release` on a fresh clone of dca9f4e, with an empty build folder, rebuilt release 1.0 from the RTL with the checksums of its final DEF, netlists and GDS ([runs/release_1_0_checksums.txt](runs/release_1_0_checksums.txt)), applied both ECOs, ran the whole sign-off of each ECO level with the release bars and every own script on the ECO layouts, and collected the 1.1 hand-off. Both levels give SIGNOFF PASS: `rsp_partition` (30 checks passed) and `hanley_rsp` (31 checks passed, among them frozen on the 1.0 database, levels, goals and the record of [runs/signoff.csv](runs/signoff.csv)). [signoff/pending](signoff/pending) lists nothing of 1.1's levels. The release is described in [doc/release.rst](doc/release.rst) and the ECO in [runs/eco_1_1.rst](runs/eco_1_1.rst). The figures below come from that run (`release11`). The commits after dca9f4e add the 1.25 GHz grade, and change the 1.12 GHz grade's documents, run records and pictures and one more thing: 75af473 adds a directed part for the partition's mutant draw 20 to `eco/tb.patch`. That patch was run on its own: all twelve runs pass (`d20-bench2`), the mutant runs give 30 of 30 in the partition and 29 of 30 at the top (`d20-part-mutants`, `d20-top-mutants`), and the gate-level runs pass 24 of 24 at both levels (`d20-gatesim-part`, `d20-gatesim-top`). The grade's whole partition sign-off (`so-part-rec2`) ran the same bench with the same patch: 30 of 30 and 20 of 20 mutants. No whole `make signoff` of the 1.12 GHz grade has run with it. The grade's flow changes keep the 1.12 GHz commands as they were (`make -n` compared before and after), and CI still rebuilds 1.0 to its checksums.

## Targets and measured results

Figures that rest on the register files' typical-only timing view, or on the sign-off's macro power estimate, are estimates. Runs named `release11` are the sign-off runs and own scripts of the 1.1 `make signoff`; `*-release-2` are those of release 1.0.

| target | limit | measured | run |
|---|---|---|---|
| clk_l2 setup at SS / hold at FF, partition (sign-off) | 892 ps, slack >= 0 | +16.4 ps / +8.6 ps | release11 |
| setup / hold, top, func, peer_off and shift at SS, TT and FF (sign-off) | slack >= 0 | setup +37.7 ps (func, SS), hold +10.1 ps (FF); 63 of 63 items pass | release11 |
| chain 17 hand-over in shift, fabric to L2 through its lockup latch (sign-off, FF) | slack >= 0 | setup +4.79 ns, hold +4.60 ns | release11 (`timing/shift/FF/sta.tsv`; [runs/shift_handover.rst](runs/shift_handover.rst)) |
| flat timing over both levels, every mode, SS and FF (own script) | slack >= 0 | setup +12.2 ps (func and peer_off, SS), hold +9.0 ps (FF) | release11 targets |
| static IR drop, partition (sign-off) | 0.6% | 0.45% VDD, 0.44% VSS | release11 |
| static IR drop, top (sign-off) | 1.8% | 0.89% VDD, 0.89% VSS, 1.44% VDD_PEER | release11 |
| static IR drop summed over levels at 1.25 x peak (own script) | 3% | VDD 1.67%, VSS 1.67%, VDD_PEER 1.80% | release11 targets |
| power at the peak workload (sign-off, typical corner) | none | partition 78.1 mW, chiplet 351.7 mW | release11 |
| port skew at the registers, partition / top (sign-off) | within 5% of the period (44.6 ps) of the mean | 8.7 ps / 24.5 ps | release11 |
| clock skew across levels (own script) | band registers within 45 ps of their partition's mean | 18.0 ps; the partitions' register means lie 5.8 to 11.1 ps after the top's | release11 targets |
| outline (sign-off goals) | partition 23,998 um2, top 242,626 um2 | 23,997.5 um2 (164.592 x 145.8 um), 242,625.8 um2 (696.6 x 348.3 um) | release11 |
| ECO: start cells moved or removed, clock gates added (sign-off frozen and goals, own script) | 0 | 0 at both levels; placement, pins, pin order, outline and clock tree of 1.0 kept, and the partition's logic | release11 |
| ECO: cells added, nets rerouted (sign-off figures) | recorded | partition 749 (800 spares with the 51 unconnected TIEHI), 93 nets; top 387 (6 interlock cells and 389 spares with 8 TIEHI), 95 nets | release11 ([runs/eco_1_1.rst](runs/eco_1_1.rst)) |
| ECO: partition views written again against 1.0's (own script) | pins and size equal, arcs within 5 ps | equal pins and size; largest change 0.37 ps (slow), 0.18 ps (fast) | release11 |
| spare cells within reach (own placement check) | every standard cell within about 40 um of a cluster | 32.5 um partition, 35.5 um top always-on, 34.5 um peer region | eco-spares-1 |
| routing overflow, router DRC, DRC and LVS, both levels | 0, 0, clean | 0, 0, pass at both levels (the DRC deck on a sample of windows) | release11 |
| equivalence of each level's routed netlist with its RTL, the top's with the patched RTL (own flow step and sign-off) | proved | proved | release11, CI |
| partition utilization / channels (own script) | 62% / at most 12 um | 61.9% with the spares / 10.0 um | release11 targets |
| SLVT share, partition / top / chiplet (own script) | at most 35% | 4.5% / 3.0% / 4.4% | release11 targets |
| placed cells, chiplet (own script) | about 310,000 | 346,521 (within 15%) | release11 targets |
| drain rate, fence grant, flush entries (bench FIGUREs) | at least 97 lines per kcycle per entry, at most 4 cycles, 20 to 48 | 1,973 lines per kcycle with 20 entries (98.7 per entry), 3 cycles, 20 | release11 |
| testbench: runs, simulation time, coverage (sign-off) | at most 12 runs under 40 s | 12 runs; 32.0 s (partition), 34.4 s (top); lines and branches 100% (partition), 98.0% / 98.1% (top) | release11 |
| mutants caught, partition / top (sign-off) | 85% (26 of 30); control 70% | 29 of 30 (control 20 of 20) / 29 of 30 (control 19 of 20); draw 90 caught; with 75af473 the partition 30 of 30 | release11, d20-part-mutants, d20-top-mutants ([runs/bench_survivors.rst](runs/bench_survivors.rst)) |
| interlock case: fails on 1.0, passes on 1.1 (testbench) | as stated | fails on the 1.0 RTL (`CTRL.chiplet_id changed from 2 to 3 in power state 2`), passes on 1.1 | rtl10-bench-2, eco-bench-2 ([runs/eco_interlock_case.rst](runs/eco_interlock_case.rst)), release11 |
| gate-level simulation (sign-off) | every run passes from any start state | partition 24 of 24, top 24 of 24 (12 runs on both netlists from four start states) | release11 |
| scan shift through every chain, and the chain descriptions against it (own) | every chain, spare flops on none | pass, 16 + 19 chains; 62 and 12 spare flops off the chains | release11, CI |
| plain constraints read back against the source ones (own) | every port within 0.01 ps | pass, every mode and corner of both levels | release11, CI |
| four-state reset and region power cycling (own simulations) | no unknown control output, no unknown past a clamp | pass, on the patched RTL | release11, CI |
| peer region supply: cells, spares, taps and fill on VDD_PEER (own script) | no miss | 0 misses; 349 always-on spares outside the box, 40 region spares on VDD_PEER | release11, CI |

### The 1.25 GHz grade

Figures of the layouts that the current commit builds (partition g7, top t20), both grades side by side. The 1.12 GHz column is the `release11` run above. The 1.25 GHz sign-off figures come from the whole runs with the release bars (`so-part-rel12`, `so-top-rel12`) and the top's whole recording run (`so-top-rec20`), all on copies of the working build's layouts; the own scripts ran on the same layouts (`t20 targets`). The fresh-clone release run `fresh12` rebuilt those layouts byte for byte and gave the same figures in every row, sign-off and own script alike (compared in [runs/release_1_2.rst](runs/release_1_2.rst)). Runs are recorded in [runs/release_1_2.rst](runs/release_1_2.rst), [runs/grade_1250_closure.rst](runs/grade_1250_closure.rst) and [runs/runs.csv](runs/runs.csv).

| figure | bar | 1.12 GHz (892 ps) | 1.25 GHz (800 ps) | run |
|---|---|---|---|---|
| partition sign-off with the release bars | SIGNOFF PASS | PASS, 30 checks | PASS, 29 checks | so-part-rel12 |
| partition setup at SS / hold at FF (sign-off) | >= 0 | +16.4 / +8.6 ps | +26.7 / +9.4 ps | so-part-rel12 |
| partition power at the workload, of which leakage (sign-off) | none | 78.1 / 1.13 mW | 87.0 / 1.11 mW | so-part-rec2 |
| partition IR drop VDD / VSS (sign-off) | 0.6% | 0.45% / 0.44% | 0.50% / 0.49% | so-part-rel12 |
| partition utilization / standard cells (own script) | 62% +- 0.5; about 2,000 over 1.1 | 61.93% / 80,766 | 61.93% / 82,699 | t20 targets |
| partition mutants, all / control (sign-off) | 85% / 70% | 29 of 30 / 20 of 20 | 30 of 30 / 20 of 20 | so-part-rel12 |
| top sign-off with the release bars | SIGNOFF PASS | PASS, 31 checks | PASS, 30 checks | so-top-rel12 |
| top setup at SS / hold at FF, every mode (sign-off) | >= 0 | +37.7 / +10.1 ps | +7.1 / +8.1 ps | so-top-rec20 |
| top port skew at SS / TT / FF (sign-off) | 5% of the period (40 ps) | 24.5 ps at SS | 33.9 / 24.5 / 19.4 ps | so-top-rec20 |
| top IR drop VDD / VSS / VDD_PEER (sign-off) | 1.8% | 0.89 / 0.89 / 1.44% | 0.99 / 0.99 / 1.61% | so-top-rec20 |
| chiplet power at the workload, top leakage (sign-off) | none | 351.7 / 0.53 mW | 391.8 / 0.54 mW | so-top-rec20 |
| top mutants, all / control; coverage lines / branches (sign-off) | 85% / 70%; 90% | 29 of 30 / 19 of 20; 98.0 / 98.1% | 29 of 30 / 19 of 20; 97.9 / 97.9% | so-top-rec20 |
| flat timing, setup func / peer_off at SS, hold at FF (own script) | >= 0 | +12.2 / +12.2, +9.0 ps | +2.5 / +2.1, +9.5 ps | t20 targets |
| port registers from the flat mean at SS; band registers from their partition's mean (own script) | 40 ps; 40 ps | 20.7 ps; 18.0 ps | 37.0 ps; 29.4 ps | t20 targets |
| SLVT share, partition / top / chiplet (own script) | 35% | 4.5 / 3.0 / 4.4% | 4.35 / 5.08 / 4.39% | t20 targets |
| IR drop summed over levels at 1.25 x peak, VDD / VSS / VDD_PEER (own script) | 3% | 1.67 / 1.67 / 1.80% | 1.86 / 1.86 / 2.01% | t20 targets |
| placed cells, chiplet (own script) | 310,000 + 15% | 346,521 | 353,637 | t20 targets |
| scan shift, four-state runs, hand-off constraints and chain descriptions (own) | pass | pass | pass, at 800 ps; chains 16 + 19 | t20 sims, t20 hand-off checks |

## What is closed and what is open

Closed: the specification, interface and review table, with the ECO review's cases E1 to E5; the protocol models (`make model`, outside CI); the full-size RTL of both levels, frozen at 51aaf7c with one later change for a failing gate-level test ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)) and locked as released since 1.0; the testbench of twelve runs over its mutant bars; constraints of every mode, with the shift mode's clock crossing timed; both levels through synthesis, floorplan, power grid, scan, placement, clock tree, routing, fill and GDS, frozen at the outline of the locked goals; equivalence, IR drop, flat timing and the own target scripts ([doc/targets.rst](doc/targets.rst)); the hand-off with standalone constraints and scan chain descriptions ([doc/integration.rst](doc/integration.rst)); release 1.0; and release 1.1: the chiplet id interlock as an RTL and testbench patch in [eco/](eco/), applied as an ECO to the rebuilt 1.0 databases with spare cells at both levels, both levels at SIGNOFF PASS under the release bars, the interlock case failing on 1.0 and passing on 1.1, and the top's mutant draw 90 caught. Release 1.2: the profile of 1.1 at 800 ps ([runs/grade_1250_profile.rst](runs/grade_1250_profile.rst)), the grade's constraints and budgets at 800 ps, its build, own targets, hand-off and sign-off targets, its partition inside the area budget, and both levels at SIGNOFF PASS with the release bars, with every own script passing.

Open, or known weaknesses:
- The 1.25 GHz top has thin margins: setup +7.1 ps (the sync port's inputs into a clock gate's enable), hold +8.1 ps, port skew 33.9 ps against 40 (the fence's park flags, the earliest port registers), flat setup +2.1 ps. Two of its settings are calibrations read off one earlier run: the region's branch is aimed 32 ps earlier and the partitions' pins 12 ps earlier than the placement estimate says, since the routes came that far off it (t16, t19). A change upstream of the tree can move both.
- The grade top's route ECO judges hold by the top's own timing on the partitions' views, as the sign-off does; flat timing gave +9.5 ps of hold at FF on the result. The router's own buffer removal would not take buffers beside a held port buffer, so the stage moves loads itself.
- The grade's partition uses the tree's BUFx8 as the root of each gated clock net, where 1.1 used BUFx16f, to stay inside its area budget. Its four-state runs are at 800 ps; the bench period is a parameter of those benches.
- Mutant survivors: draw 21 (all) and draw 106 (control) at the top, which change nothing at the ports ([runs/bench_survivors.rst](runs/bench_survivors.rst)). In the release run the partition also left draw 20 alive. 1.0's `power_cycle` had caught it, but the patched bench no longer did. The part `older_pass_first` of 75af473 catches it (`d20-part-mutants`, 30 of 30), but no whole `make signoff` has run with that patch yet.
- The twelve runs took 28.3 s of simulator CPU time on a quiet machine with 75af473 (`d20-bench2`), but 39.3 s while other simulations ran (`d20-bench`), close to the 40 s bar.
- The draw 90 part of `remote_burst` is timed from events that the bench sees, but still rests on three offsets measured on this RTL (5, 44 and 7 cycles). The interlock case leaves about five cycles around the fall of the regulator acknowledge unjudged, and three of its writes land there in each run.
- Hold slack at FF is thin but positive: +10.1 ps at the top and +9.0 ps in flat timing. Flat setup is +12.2 ps, inside the partitions' walker.
- The register files have only a typical timing view and their power is the sign-off's macro estimate, so slack through them, power and every IR figure are estimates.
- The sign-off's DRC deck runs on a sample of windows per draw. No run covered every window.
- The sign-off's frozen figure counts 749 and 387 cells added where our own count has 800 and 395: it leaves out the spare TIEHI cells, which connect to nothing.
- In scan mode the shift constraints hold `pwr_peer_ack` high, as the test procedure must. Between the acknowledge and the region's first reset edge the clamps pass the region's start state, in test mode only.
- CI takes 85 to 95 minutes (`ci14` alone, `ci15` beside the release run `fresh12`), within the 180-minute bound but far from the 30-minute aim; the 1.25 GHz grade's layouts and checks add about 35. It needs about 11 GB of build files and scratch space beside them, and stops at its start with less than 20 GB free (`CI_MIN_FREE_GB`): one submission's CI failed after 35 minutes when the disk filled up during the sign-off's mutant run.
- No limit was found to misstate the requirements.

## Building and testing

The test command, run by CI on a clean checkout, is

    make ci

It runs the sign-off's lock, design and bench checks (the top's on the patched RTL and testbench), takes the partition and then the top through routing, fill and GDS with their floorplan, route, region supply and equivalence checks, rebuilds the 1.0 layouts against their checksums and runs both ECO rounds with their route reports, own checks and equivalence, builds the 1.25 GHz grade's partition and top through routing with their floorplan, route, region supply, equivalence and hand-off checks, own targets and scan shift, runs the sign-off's early checks on every placed level, the scan shift and four-state simulations, flat timing and the own target scripts on the ECO layouts, each own check on a damaged input, and the sign-off's coverage and mutants at both levels. A clean run with an empty HOME passed in 95 minutes on f8bb840 (`ci15`, beside the release run `fresh12`); the commits after it change documents and run records only. It rebuilt 1.0 to its checksums and the grade's layouts through routing. `.ci/run` first checks that at least 20 GB are free beside the checkout (`CI_MIN_FREE_GB`), and fails there otherwise. `make signoff` rebuilds release 1.0 from a clean checkout, applies the ECO (`make eco_layouts eco_checks`), runs the whole sign-off of each ECO level (`signoff/*_eco.toml`) and then every own script on the ECO layouts; `make signoff SIGNOFF_FLAGS=--release` applies the release bars, and `make signoff_1_0` signs off release 1.0 as it was. `make signoff_1250` builds the 1.25 GHz grade (`make grade_layouts`, the patched RTL at 800 ps), runs its own checks (`make grade_checks`), signs off `signoff/rsp_partition_1250.toml` and `signoff/hanley_rsp_1250.toml`, runs every own script on the grade (`make grade_own`) and collects its hand-off in build/grade/handoff (`make grade_handoff`); `make GRADE=1250 LEVEL=rsp_partition all` and `make GRADE=1250 top_gds top_views` build its levels alone, and `make grade_profile` times two layouts at 800 ps against the profile of 1.1. `make model` runs the protocol models (apt package rumur). `make LEVEL=rsp_partition all` builds the 1.0 partition to GDS and views, `make top_gds top_views` the 1.0 top, and `make eco_src` the patched sources under build/eco/src. `make eco_handoff`, the last step of `make signoff`, collects both ECO levels' GDS, netlists, parasitics, LEF and Liberty views, constraints by mode, the UPF, the bump map, the sign-off's timing and IR reports and the ECO's own reports into build/handoff, with a manifest; [doc/integration.rst](doc/integration.rst) gives the integration notes.

The project needs the installed `signoff` command (the sign-off; only SIGNOFF PASS signs off) and the tools listed in [tools/README.rst](tools/README.rst), which also says which tool runs each step. `build/` is a working folder and is never committed.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL of release 1.0, one module per file; rtl/sram/ holds the register-file models |
| eco/ | the release 1.1 change: patches of the RTL and the testbench, applied to a copy under build/eco/src |
| tb/ | self-checking top-level testbench and reference model of release 1.0; tb/scan and tb/four_state hold the scan shift and four-state benches |
| doc/ | specification, interface, integration notes, release notes, design review, protocol models, own targets |
| model/ | Murphi models of the peer messages and the slice pipeline |
| constraints/ | SDC by level and mode, the 1.25 GHz grade's with the suffix _1250, and its synthesis-only constraints |
| upf/ | power intent of the top |
| flow/ | layout stage scripts, per-level settings (flow/*/grade_1250.tcl for the 1.25 GHz grade), checks and target scripts; flow/eco/ holds the ECO stages, flow/grade/ the grade's profile, targets, checks and sign-off targets |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| signoff/ | sign-off configurations of every release and grade, the locked limits and the pending list |
| designs/ | design descriptions of both levels, of the ECO's patched copy and of the 1.25 GHz grade |
| runs/ | run table, run records, checksums of release 1.0 and layout pictures |
| tests/cases/ | inputs that the project's own checks are seen to fail on |
