# Hanley-RSP

Hanley-RSP is the remote-scope promotion controller that sits beside the L2 of one chiplet in a four-chiplet GPU. It keeps one dirty bit for every L2 line, flushes this chiplet's dirty lines for a remote-scope acquire or release, asks the three peer chiplets to flush and invalidate theirs over the die-to-die link, and answers local-scope fences within four cycles. It is built in ASAP7 at 1.12 GHz (892 ps, SS, 0.63 V, 100 C) as a top level `hanley_rsp` and one partition `rsp_partition` placed four times, with 36 register-file macros. A second speed grade at 1.25 GHz (800 ps) has the levels `hanley_rsp_1250` and `rsp_partition_1250`. The peer region (broadcast engine, peer queues and flit staging) is a switched domain on VDD_PEER. The design is described in [doc/specification.rst](doc/specification.rst) and its ports and registers in [doc/interface.rst](doc/interface.rst).

![Routed 1.12 GHz top hanley_rsp, p1120f](runs/hanley_rsp_1120_layout.png)

The picture is the routed 1.12 GHz top that the current commit builds from the patched RTL (p1120f): the four partitions in a row along the south edge, the band above them, the top's logic in the northwest quarter, the peer region with its four queue register files, and the die-to-die PHY in the blocked northeast quarter. The 1.25 GHz top is in [runs/hanley_rsp_1250_layout.png](runs/hanley_rsp_1250_layout.png), the partitions in [runs/rsp_partition_layout.png](runs/rsp_partition_layout.png) and [runs/rsp_partition_1250_layout.png](runs/rsp_partition_1250_layout.png).

**Status: release 1.3 in work at d5f4c1d (flow and testbench) and the commits after it (records and documents).** Release 1.3 changes the peer protocol in three places and signs off IR drop at peak power (run record [runs/release_1_3.rst](runs/release_1_3.rst)). An inbound REQ whose pass outlives the region is no longer answered after the next power-up, a stray ACK from a synchronized peer sets ERROR bit 0 and no longer uses up that peer's REQ count, and a drain no longer ends with a flit just taken at the RX port. These are RTL and testbench patches in [eco/](eco/) (`peer_rtl.patch`, `peer_tb.patch`), applied after those of 1.1; each of the three new checks fails on the 1.1 RTL and passes with the patch, and the item 1 check holds all twelve inbound slots and ACKs behind a full TX queue through a drain time-out. The workload run ends with a 3,000-cycle peak phase (`peak_tb.patch`), and the sign-off takes power and IR drop over it at all four levels. Both partitions keep their layouts, since their RTL is unchanged. Both tops are laid out again from the patched RTL: the 1.12 GHz top (`GRADE=1120`) in place of the 1.1 top ECO, which is no longer built and last ran at 879d843, and the 1.25 GHz top (t25). All four levels gave SIGNOFF PASS in whole sign-off runs with the release bars (`--release`), one at a time, on the layouts that the current commit builds (`so-parteco-rel` 30 checks, `so-part1250-rel` 29, `so-top1120-rel` 30, `so-top1250-rel` 30), after recording runs on the same layouts at b92cf40 whose figures they match (the sign-off does not combine `--record` with `--release`), and every own script passed on both grades with their hand-offs collected. Release 1.3 is not cut: no fresh clone has built and signed it off with the release bars, as release 1.2 was. [signoff/pending](signoff/pending) lists nothing.

Releases 1.0, 1.1 (the chiplet id interlock and spare cells as an ECO, cut from dca9f4e) and 1.2 (the 1.25 GHz grade, cut from 2d79a6c) are described in [doc/release.rst](doc/release.rst), with their run records in [runs/](runs/).

## Targets and measured results

Figures of the layouts that the current commit builds: the 1.1 partition and the top t1120 at 1.12 GHz, the partition g7 and the top t25 at 1.25 GHz. Sign-off figures come from the whole runs with the release bars named in the last column, whose record check matched them with the recording runs of b92cf40; the own scripts ran on the same layouts. Figures that rest on the register files' typical-only timing view, or on the sign-off's macro power estimate, are estimates. Runs are listed in [runs/runs.csv](runs/runs.csv).

| figure | bar | 1.12 GHz (892 ps) | 1.25 GHz (800 ps) | run |
|---|---|---|---|---|
| partition sign-off, release bars | SIGNOFF PASS | PASS, 30 checks | PASS, 29 checks | so-parteco-rel, so-part1250-rel |
| partition setup at SS / hold at FF (sign-off) | >= 0 | +16.4 / +8.6 ps | +26.7 / +9.4 ps | same |
| partition power at the peak, of which leakage (sign-off) | none | 82.6 / 1.13 mW | 91.2 / 1.11 mW | same |
| partition IR drop VDD / VSS at the peak (sign-off) | 0.6% | 0.45% / 0.44% | 0.50% / 0.49% | same |
| partition mutants, all / control; coverage lines / branches (sign-off) | 85% / 70%; 90% | 30 of 30 / 20 of 20; 100 / 100% | 30 of 30 / 20 of 20; 100 / 100% | same |
| partition utilization / placed cells | 62% +- 0.5 | 61.93% / 80,766 | 61.93% / 82,699 | same |
| top sign-off, release bars | SIGNOFF PASS | PASS, 30 checks | PASS, 30 checks | so-top1120-rel, so-top1250-rel |
| top setup at SS / hold at FF, every mode (sign-off) | >= 0 | +20.6 / +8.3 ps | +15.6 / +17.0 ps | same |
| top port skew at SS (sign-off) | 5% of the period | 43.7 ps (bar 44.6 ps) | 32.4 ps (bar 40 ps) | same |
| top IR drop VDD / VSS / VDD_PEER at the peak (sign-off) | 1.8% | 0.94 / 0.91 / 1.47% | 1.04 / 1.01 / 1.62% | same |
| chiplet power at the peak, top leakage (sign-off) | none | 370.3 / 0.54 mW | 409.6 / 0.54 mW | same |
| top mutants, all / control; coverage lines / branches (sign-off) | 85% / 70%; 90% | 29 of 30 / 19 of 20; 97.9 / 98.0% | 29 of 30 / 19 of 20; 97.9 / 98.0% | same |
| testbench: runs, simulation time (sign-off) | 12 runs under 40 s | 12 runs, 10.9 s | 12 runs, 12.7 s | same |
| gate-level simulation, top (sign-off) | every run passes | 24 of 24 | 24 of 24 | same |
| flat timing, setup func / peer_off at SS, hold at FF (own script) | >= 0 | +0.2 / +1.5, +9.0 ps | +8.1 / +8.6, +9.5 ps | p1120f, t25 targets |
| port registers from the flat mean at SS; band registers from their partition's mean (own script) | 5% of the period; 45 ps at 892 ps, 40 ps at 800 ps | 33.4 ps; 32.6 ps | 32.6 ps; 25.7 ps | same |
| SLVT share, partition / top / chiplet (own script) | 35% | 4.47 / 3.36 / 4.40% | 4.35 / 6.32 / 4.48% | same |
| IR drop summed over levels at 1.25 x peak, VDD / VSS / VDD_PEER (own script) | 3% | 1.74 / 1.69 / 1.83% | 1.93 / 1.88 / 2.03% | p1120f, t25 own scripts |
| placed cells, chiplet (own script) | 310,000 + 15% | 346,090 | 355,223 | p1120f, t25 targets |
| drain rate, fence grant, flush entries (bench FIGUREs) | 97 lines per kcycle per entry, 4 cycles, 20 to 48 | 1,973 lines per kcycle with 20 entries, 3 cycles, 20 | the same | sign-off runs |
| the three peer cases: fail on 1.1, pass with the patch (testbench) | as stated | fail on the 1.1 RTL, pass on the patched RTL ([runs/release_1_3.rst](runs/release_1_3.rst)) | the same RTL | peer-cases-11b, sign-off benches |
| routing overflow, router DRC, DRC and LVS | 0, 0, clean | 0, 0, pass at both levels (DRC on a sample of windows) | the same | sign-off runs |
| equivalence of each routed netlist with its RTL, the tops' with the patched RTL (own and sign-off) | proved | proved | proved | CI, sign-off runs |
| scan shift, four-state reset and region runs, hand-off constraints and chain descriptions (own) | pass | pass, chains 16 + 19 | pass, at 800 ps | CI, p1120f, t25 own scripts |
| peer region supply: cells, spares, taps and fill on VDD_PEER (own script) | no miss | 0 misses | 0 misses | CI |

## What is closed and what is open

Closed: the specification, interface and review table; the protocol models (`make model`, outside CI); the full-size RTL of both levels, locked as released since 1.0, with the changes of 1.1 and 1.3 as patches in [eco/](eco/); the testbench of twelve runs over its mutant bars; constraints of every mode, with the shift mode's clock crossing timed; both levels of both grades through synthesis, floorplan, power grid, scan, placement, clock tree, routing, fill and GDS in the outlines of the locked goals; equivalence, IR drop, flat timing and the own target scripts ([doc/targets.rst](doc/targets.rst)); the hand-offs with standalone constraints and scan chain descriptions ([doc/integration.rst](doc/integration.rst)); releases 1.0, 1.1 and 1.2 ([doc/release.rst](doc/release.rst)). Release 1.3: the three peer protocol changes with their tests and documents, the peak phase of the workload and the power window in every configuration, the 1.12 GHz top built again from the patched RTL, the 1.25 GHz top closed again on it, and all four levels at SIGNOFF PASS in recording runs and again with the release bars, with every own script passing.

Open, or known weaknesses:
- Release 1.3 is not cut: the release-bar runs ran on the working build's layouts, and no fresh clone has built and signed off both grades with the release bars.
- The 1.12 GHz top's margins are thin: the sign-off's port skew is 43.7 ps against 44.6 ps and its hold +8.3 ps at FF, and its flat timing has +0.2 ps of setup at SS (func, +1.5 ps in peer_off), on a slice input into a partition's flush table that carries a hold buffer at each level; release 1.1 had +12.2 ps on its 1.0 layout. Its tree needed the grade's sizing of long tree nets (p1120f) before the flit stage's port registers came within the sign-off's port skew bar; the own skew target had passed on the layout that the sign-off failed (p1120b), since it measures against the flat mean.
- The 1.25 GHz top's route ECO takes 923 hold buffers off paths that miss its setup target and its hold step then adds 932 on the extracted wires (t25), so much of the hold padding is placed twice. The partitions' root and the region's branch are still aimed with offsets read off earlier runs (-12 ps and -32 ps against the placement estimate).
- The peak phase keeps each peer at four REQs outstanding, which the protocol allows, and each is answered only after a whole pass, so the peer queues carry a flit in about 4% of cycles, not in every cycle. The peak phase's rates were measured with a probe outside the bench.
- The drain test relies on the clocks' phases repeating every 500 L2 cycles at 892 ps, tests the RX path only, with one flit per drain, and no test covers the TX hand-over path, which the RTL review found needed no change. A resynchronization MARK raised in the first cycle of a drain can still be lost at power-down; the next power-up sends MARKs to every peer.
- `power_cycle` does not compare `CNT_INBOUND` with its model after `drain_behind_credits`, where the register counts ACKs that were queued but never sent before a drain time-out (75 against the model's 64). The item 1 check compares the register with its own earlier reading.
- Mutant survivors at the top, in both grades' draw: 107 is argued, not proved, to change nothing at the ports, and 21 is the survivor of earlier releases ([runs/bench_survivors.rst](runs/bench_survivors.rst)); 2 and 101, which survived the recording runs, are caught by the longer item 1 part of `power_cycle` ([runs/release_1_3.rst](runs/release_1_3.rst)). The draw 90 part still rests on offsets measured on the RTL, and the interlock case leaves about five cycles around the fall of the regulator acknowledge unjudged.
- The register files have only a typical timing view and their power is the sign-off's macro estimate, so slack through them, power and every IR figure are estimates.
- The sign-off's DRC deck runs on a sample of windows per draw. No run covered every window.
- In scan mode the shift constraints hold `pwr_peer_ack` high, as the test procedure must. Between the acknowledge and the region's first reset edge the clamps pass the region's start state, in test mode only.
- CI took 60 minutes (`ci19` on d5f4c1d, beside a whole sign-off run), within the 180-minute bound but far from the 30-minute aim. It needs about 11 GB of build files and scratch space, and stops at its start with less than 20 GB free (`CI_MIN_FREE_GB`).
- No limit was found to misstate the requirements.

## Building and testing

The test command, run by CI on a clean checkout, is

    make ci

It runs the sign-off's lock, design and bench checks (the top's on the patched RTL and testbench), takes the 1.0 partition and top through routing, fill and GDS with their floorplan, route, region supply and equivalence checks, checks them against the 1.0 checksums, runs the partition's ECO and builds the 1.12 GHz top from the patched RTL with their route reports, own checks and equivalence, builds the 1.25 GHz grade's partition and top through routing with their floorplan, route, region supply, equivalence and hand-off checks, own targets and scan shift, runs the sign-off's early checks on every placed level, the scan shift and four-state simulations, flat timing and the own target scripts on the 1.12 GHz layouts, each own check on a damaged input, and the sign-off's coverage and mutants at both levels. A clean run with an empty HOME passed in 60 minutes on d5f4c1d (`ci19`, beside a whole sign-off run); the layout flow is unchanged since b92cf40, where a clean run (`ci18`) rebuilt 1.0 to its checksums and both tops came out equal to the working build's by final DEF (`ci19`'s clone was removed without that comparison). The commits after d5f4c1d change sign-off records and documents only. `.ci/run` first checks that at least 20 GB are free beside the checkout (`CI_MIN_FREE_GB`), and fails there otherwise.

`make signoff` rebuilds release 1.0 from a clean checkout, applies the partition's ECO and builds the 1.12 GHz top from the patched RTL (`make eco_layouts eco_checks`), runs the whole sign-off of each level (`signoff/rsp_partition_eco.toml`, `signoff/hanley_rsp_1120.toml`), every own script (`make eco_own`) and collects the hand-off in build/handoff (`make eco_handoff`); `make signoff SIGNOFF_FLAGS=--release` applies the release bars, and `make signoff_1_0` signs off release 1.0 as it was. `make signoff_1250` does the same for the 1.25 GHz grade (`make grade_layouts grade_checks`, `signoff/*_1250.toml`, `make grade_own grade_handoff`, into build/grade/handoff). `make GRADE=1120 top_gds top_views` and `make GRADE=1250 top_gds top_views` build one top alone, `make GRADE=1250 LEVEL=rsp_partition all` the grade's partition, `make LEVEL=rsp_partition all` and `make top_gds top_views` the 1.0 levels, and `make eco_src` the patched sources under build/eco/src. `make model` runs the protocol models (apt package rumur). [doc/integration.rst](doc/integration.rst) gives the integration notes.

The project needs the installed `signoff` command (the sign-off; only SIGNOFF PASS signs off) and the tools listed in [tools/README.rst](tools/README.rst), which also says which tool runs each step. `build/` is a working folder and is never committed.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL of release 1.0, one module per file; rtl/sram/ holds the register-file models |
| eco/ | the later changes as patches of the RTL and the testbench, applied in turn to a copy under build/eco/src: 1.1's interlock (`rtl.patch`, `tb.patch`), then 1.3's peer protocol changes, their tests and the peak phase |
| tb/ | self-checking top-level testbench and reference model of release 1.0; tb/scan and tb/four_state hold the scan shift and four-state benches |
| doc/ | specification, interface, integration notes, release notes, design review, protocol models, own targets |
| model/ | Murphi models of the peer messages and the slice pipeline |
| constraints/ | SDC by level and mode, the 1.25 GHz grade's with the suffix _1250, and its synthesis-only constraints |
| upf/ | power intent of the top |
| flow/ | layout stage scripts, per-level settings (flow/*/grade_1120.tcl and grade_1250.tcl for the builds from the patched RTL), checks and target scripts; flow/eco/ holds the ECO stages (the top's interlock ECO is kept but no longer built), flow/grade/ the 1.25 GHz grade's profile, targets, checks and sign-off targets |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| signoff/ | sign-off configurations of every release and grade, the locked limits and the pending list |
| designs/ | design descriptions of both levels, of the patched copy and of the 1.25 GHz grade |
| runs/ | run table, run records, sign-off record, checksums of release 1.0 and layout pictures |
| tests/cases/ | inputs that the project's own checks are seen to fail on |
