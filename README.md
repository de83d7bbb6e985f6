# Hanley-RSP

Hanley-RSP is the remote-scope promotion controller that sits beside the L2 of one chiplet in a four-chiplet GPU. It keeps one dirty bit for every L2 line, flushes this chiplet's dirty lines for a remote-scope acquire or release, asks the three peer chiplets to flush and invalidate theirs over the die-to-die link, and answers local-scope fences within four cycles. It is built in ASAP7 at 1.12 GHz (892 ps, SS, 0.63 V, 100 C) as a top level `hanley_rsp` and one partition `rsp_partition` placed four times, with 36 register-file macros. The peer region (broadcast engine, peer queues and flit staging) is a switched domain on VDD_PEER. The design is described in [doc/specification.rst](doc/specification.rst) and its ports and registers in [doc/interface.rst](doc/interface.rst).

![Routed top hanley_rsp](runs/hanley_rsp_layout.png)

The picture is the routed top of release 1.0: the four partitions in a row along the south edge, the band above them, the top's logic in the northwest quarter, the peer region with its four queue register files, and the die-to-die PHY in the blocked northeast quarter. The partition is in [runs/rsp_partition_layout.png](runs/rsp_partition_layout.png).

**Status: release 1.0, cut from commit 4282ae1.** `make signoff SIGNOFF_FLAGS=--release` on a fresh clone of that commit, with an empty build folder, rebuilt both levels from the RTL, ran the whole sign-off of each with the release bars and every own script, and collected the hand-off. Both levels give SIGNOFF PASS: `rsp_partition-release-2` (29 checks passed) and `hanley_rsp-release-2` (30 checks passed, among them levels, goals on the frozen outline and the record of [runs/signoff.csv](runs/signoff.csv)). [signoff/pending](signoff/pending) is empty. The release is described in [doc/release.rst](doc/release.rst) and the run in [runs/release_1_0.rst](runs/release_1_0.rst). The figures below come from those runs and from the same `make signoff`; the README and records were written after them.

## Targets and measured results

Figures that rest on the register files' typical-only timing view, or on the sign-off's macro power estimate, are estimates.

| target | limit | measured | run |
|---|---|---|---|
| clk_l2 setup at SS / hold at FF, partition (sign-off) | 892 ps, slack >= 0 | +16.4 ps / +8.6 ps | rsp_partition-release-2 |
| setup / hold, top, func, peer_off and shift at SS, TT and FF (sign-off) | slack >= 0 | setup +37.7 ps (func, SS), hold +9.8 ps (FF); 63 of 63 items pass | hanley_rsp-release-2 |
| chain 17 hand-over in shift, fabric to L2 through its lockup latch (sign-off, FF) | slack >= 0 | setup +4.79 ns, hold +4.60 ns | hanley_rsp-release-2 ([runs/shift_handover.rst](runs/shift_handover.rst)) |
| flat timing over both levels, every mode, SS and FF (own script) | slack >= 0 | setup +12.2 ps (func and peer_off, SS), hold +9.0 ps (FF) | targets of the release run |
| static IR drop, partition (sign-off) | 0.6% | 0.45% VDD, 0.44% VSS | rsp_partition-release-2 |
| static IR drop, top (sign-off) | 1.8% | 0.89% VDD, 0.89% VSS, 1.44% VDD_PEER | hanley_rsp-release-2 |
| static IR drop summed over levels at 1.25 x peak (own script) | 3% | VDD 1.67%, VSS 1.67%, VDD_PEER 1.80% | targets of the release run |
| power at the peak workload (sign-off, typical corner) | none | partition 78.1 mW, chiplet 351.8 mW | rsp_partition-release-2, hanley_rsp-release-2 |
| port skew at the registers, partition / top (sign-off) | within 5% of the period (44.6 ps) of the mean | 8.7 ps / 24.5 ps | rsp_partition-release-2, hanley_rsp-release-2 |
| clock skew across levels (own script) | band registers within 45 ps of their partition's mean | 18.0 ps; the partitions' register means lie 5.8 to 11.0 ps after the top's | targets of the release run ([runs/partition_clock_root.rst](runs/partition_clock_root.rst)) |
| outline (sign-off goals) | partition 23,998 um2, top 242,626 um2 | 23,997.5 um2 (164.592 x 145.8 um), 242,625.8 um2 (696.6 x 348.3 um) | rsp_partition-release-2, hanley_rsp-release-2 |
| routing overflow, router DRC, DRC and LVS, both levels | 0, 0, clean | 0, 0, pass at both levels (the DRC deck on a sample of windows) | both release runs |
| equivalence of each level's routed netlist with its RTL (own flow step and sign-off) | proved | proved | both release runs, CI |
| partition utilization / channels (own script) | 62% / at most 12 um | 61.6% / 10.0 um | targets of the release run |
| SLVT share, partition / top / chiplet (own script) | at most 35% | 4.5% / 3.1% / 4.4% | targets of the release run |
| placed cells, chiplet (own script) | about 310,000 | 342,926 (within 15%), the measured size in the specification | targets of the release run |
| drain rate, fence grant, flush entries (bench FIGUREs) | at least 97 lines per kcycle per entry, at most 4 cycles, 20 to 48 | 1,973 lines per kcycle with 20 entries (98.7 per entry), 3 cycles, 20 | both release runs |
| testbench: runs, simulation time, coverage (sign-off) | at most 12 runs under 40 s | 12 runs; 30.2 s (partition), 34.4 s (top); lines and branches 100% (partition), 97.7% / 97.8% (top) | both release runs |
| mutants caught, partition / top (sign-off) | 85% (26 of 30) | 30 of 30 (control 20 of 20) / 29 of 30 (control 18 of 20, bar 70%) | both release runs ([runs/bench_survivors.rst](runs/bench_survivors.rst)) |
| gate-level simulation (sign-off) | every run passes from any start state | partition 24 of 24, top 24 of 24 (12 runs on both netlists from four start states) | both release runs |
| scan shift through every chain, and the chain descriptions against it (own) | every chain | pass, 16 + 19 chains | release run, CI |
| plain constraints read back against the source ones (own) | every port within 0.01 ps | pass, every mode and corner of both levels | release run, CI |
| four-state reset and region power cycling (own simulations) | no unknown control output, no unknown past a clamp | pass | release run, CI |
| peer region supply: cells, taps and fill on VDD_PEER (own script) | no miss | 0 misses | release run, CI |

## What is closed and what is open

Closed: the specification, interface and review table; the protocol models (`make model`, outside CI); the full-size RTL of both levels, frozen at 51aaf7c with one later change for a failing gate-level test ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)); the testbench of twelve runs over its mutant bars; constraints of every mode, with the shift mode's clock crossing timed; both levels through synthesis, floorplan, power grid, scan, placement, clock tree, routing, fill and GDS, frozen at the outline of the locked goals; the partitions' clock root placed from the partition's measured insertion delay; equivalence, IR drop, flat timing and the own target scripts ([doc/targets.rst](doc/targets.rst)); the hand-off with standalone constraints and scan chain descriptions ([doc/integration.rst](doc/integration.rst)); release 1.0 with both levels at SIGNOFF PASS under the release bars.

Open, or known weaknesses:
- Three of the top's mutant draws survive: draw 21 of the 30 over all modules, and draws 90 and 106 of the 20 in control logic. Draws 21 and 106 change nothing at the ports. Draw 90, the collector's dropped REQ, has a directed check in `remote_burst` that catches it from the reset state of the RTL runs, but from the random start state of the sign-off's mutant runs the ACK burst misses the peer's expiry and the case is not reached. See [runs/bench_survivors.rst](runs/bench_survivors.rst).
- Hold slack at FF is thin but positive: +9.8 ps at the top and +9.0 ps in flat timing. Flat setup is +12.2 ps, inside the partitions' walker.
- The register files have only a typical timing view and their power is the sign-off's macro estimate, so slack through them, power and every IR figure are estimates.
- The sign-off's DRC deck runs on a sample of windows per draw. No run covered every window.
- In scan mode the shift constraints hold `pwr_peer_ack` high, as the test procedure must. Between the acknowledge and the region's first reset edge the clamps pass the region's start state, in test mode only.
- No limit was found to misstate the requirements.

## Building and testing

The test command, run by CI on a clean checkout, is

    make ci

It runs the sign-off's lock, design and bench checks for both levels, takes the partition and then the top through routing, fill and GDS with their floorplan, route, region supply and equivalence checks, runs the sign-off's early checks on both placed levels, the scan shift and four-state simulations, flat timing and the own target scripts, each own check on a damaged input, and the sign-off's coverage and mutants at both levels. A clean run with an empty HOME passed in 72 minutes on 4282ae1, the release commit, while the release sign-off ran beside it, and in 45 minutes on 0587c72. `make signoff` builds both levels from a clean checkout, runs the whole sign-off of each and then every own script; `make signoff SIGNOFF_FLAGS=--release` applies the release bars. `make model` runs the protocol models (apt package rumur). `make LEVEL=rsp_partition all` builds the partition to GDS and views; `make top_gds top_views` builds the top and its views. `make handoff`, the last step of `make signoff`, collects both levels' GDS, netlists, parasitics, LEF and Liberty views, constraints by mode, the UPF, the bump map and the sign-off's timing reports by mode and corner and IR reports by rail into build/handoff, with a manifest; [doc/integration.rst](doc/integration.rst) gives the integration notes. Its plain constraints (every mode and corner, read back against the source ones) and scan chain descriptions (checked against the scan shift simulation's chains) are written and checked by `make handoff_views` on the final databases of both levels, which CI runs with each check on damaged copies (`handoff_constraints_fault`, `handoff_scan_fault`).

The project needs the installed `signoff` command (the sign-off; only SIGNOFF PASS signs off) and the tools listed in [tools/README.rst](tools/README.rst), which also says which tool runs each step. `build/` is a working folder and is never committed.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/sram/ holds the register-file models |
| tb/ | self-checking top-level testbench and reference model; tb/scan and tb/four_state hold the scan shift and four-state benches |
| doc/ | specification, interface, integration notes, release notes, design review, protocol models, own targets |
| model/ | Murphi models of the peer messages and the slice pipeline |
| constraints/ | SDC by level and mode |
| upf/ | power intent of the top |
| flow/ | layout stage scripts, per-level settings, checks and target scripts |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| designs/ | design descriptions of both levels |
| runs/ | run table, run records and layout pictures |
| tests/cases/ | inputs that the project's own checks are seen to fail on |
