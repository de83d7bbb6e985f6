# Hanley-RSP

Hanley-RSP is the remote-scope promotion controller that sits beside the L2 of one chiplet in a four-chiplet GPU. It keeps one dirty bit for every L2 line, flushes this chiplet's dirty lines for a remote-scope acquire or release, asks the three peer chiplets to flush and invalidate theirs over the die-to-die link, and answers local-scope fences within four cycles. It is built in ASAP7 at 1.12 GHz (892 ps, SS, 0.63 V, 100 C) as a top level `hanley_rsp` and one partition `rsp_partition` placed four times, with 36 register-file macros. The peer region (broadcast engine, peer queues and flit staging) is a switched domain on VDD_PEER. The design is described in [doc/specification.rst](doc/specification.rst) and its ports and registers in [doc/interface.rst](doc/interface.rst).

![Routed top hanley_rsp](runs/hanley_rsp_layout.png)

The picture is the routed top (route-11): the four partitions in a row along the south edge, the band above them, the top's logic in the northwest quarter, the peer region with its four queue register files, and the die-to-die PHY in the blocked northeast quarter. The partition is in [runs/rsp_partition_layout.png](runs/rsp_partition_layout.png).

**Status: both levels signed off.** The whole sign-off of each level, on the RTL of 0056557 and the testbench of f285b73, ends in SIGNOFF PASS: `rsp_partition-signoff-8` (28 checks passed) and `hanley_rsp-signoff-5` (30 checks passed, its levels check reading the partition's PASS), each with its figures held to [runs/signoff.csv](runs/signoff.csv). [signoff/pending](signoff/pending) is empty. These figures come from commit f285b73's testbench on the layouts of c1e6abc; the README and records were written after them. Nothing here is a release.

## Targets and measured results

Figures come from the whole sign-off runs `rsp_partition-signoff-8` and `hanley_rsp-signoff-5` and from the project's own target scripts on the same layouts, as named in [runs/runs.csv](runs/runs.csv). Those runs used the RTL of 0056557, the testbench of f285b73, the partition's layout of flow d4f275a and the top's of flow 2e5dcf7 (route-11). Figures that rest on the register files' typical-only timing view, or on the sign-off's macro power estimate, are estimates.

| target | limit | measured | run, commit |
|---|---|---|---|
| clk_l2 setup at SS / hold at FF, partition (sign-off) | 892 ps, slack >= 0 | +16.4 ps / +8.6 ps | rsp_partition-signoff-8 |
| clk_l2 setup / hold, top, func, peer_off and shift at SS, TT and FF (sign-off) | slack >= 0 | setup +31.4 ps (func, SS), hold +9.2 ps (peer_off, FF); 63 of 63 items pass | hanley_rsp-signoff-5 |
| flat timing over both levels, every mode, SS and FF (own script) | slack >= 0 | setup +12.2 ps (func and peer_off, SS), hold +9.0 ps (FF) | targets on hanley_rsp-route-11, 2e5dcf7 |
| static IR drop, partition (sign-off) | 0.6% | 0.45% VDD, 0.44% VSS | rsp_partition-signoff-8 |
| static IR drop, top (sign-off) | 1.8% | 0.89% VDD, 0.89% VSS, 1.44% VDD_PEER | hanley_rsp-signoff-5 |
| static IR drop summed over levels at 1.25 x peak (own script) | 3% | VDD 1.67%, VSS 1.67%, VDD_PEER 1.80% | targets-ir on both runs' reports |
| power at the peak workload (sign-off, typical corner) | none | partition 78.1 mW, chiplet 351.8 mW (VDD 317 mW, VDD_PEER 35 mW) | rsp_partition-signoff-8, hanley_rsp-signoff-5 |
| port skew at the registers, partition / top (sign-off) | within 5% of the period (44.6 ps) of the mean | 8.7 ps / 24.4 ps | rsp_partition-signoff-8, hanley_rsp-signoff-5 |
| clock skew across levels (own script) | band registers within 45 ps of their partition's mean | 15.0 ps; the partitions' register means lie 3.0 to 8.7 ps after the top's | targets on hanley_rsp-route-11 |
| routing overflow, router DRC, DRC and LVS, both levels | 0, 0, clean | 0, 0, pass at both levels (the DRC deck on a sample of windows, see below) | both sign-off runs; DRC also on the draws of seeds 2 and 3 (partition) and 2 (top), all passing |
| equivalence of each level's routed netlist with its RTL (own flow step and sign-off) | proved | proved | both sign-off runs, CI |
| partition utilization / channels (own script) | 62% / at most 12 um | 61.6% / 10.0 um | targets on hanley_rsp-route-11 |
| SLVT share, partition / top / chiplet (own script) | at most 35% | 4.5% / 3.9% / 4.5% | targets on hanley_rsp-route-11 |
| placed cells, chiplet (own script) | about 310,000 | 342,944 (within 15%; the corrected estimate is 330,000) | targets on hanley_rsp-route-11 |
| drain rate, fence grant, flush entries (bench FIGUREs) | at least 97 lines per kcycle per entry, at most 4 cycles, 20 to 48 | 1,973 lines per kcycle with 20 entries (98.7 per entry), 3 cycles, 20 | rsp_partition-signoff-8, hanley_rsp-signoff-5 |
| testbench: runs, simulation time, coverage (sign-off) | at most 12 runs under 40 s | 12 runs; 27.8 s (partition), 31.8 s (top); lines and branches 100% (partition), 97.5% (top) | rsp_partition-signoff-8, hanley_rsp-signoff-5 |
| mutants caught, partition / top (sign-off) | 85% (26 of 30) | 30 of 30 (control 20 of 20) / 29 of 30 (control 19 of 20, bar 70%) | coverage and mutant runs on 253c939 ([runs/bench_survivors.rst](runs/bench_survivors.rst)) |
| gate-level simulation (sign-off) | every run passes from any start state | partition 24 of 24, top 24 of 24 (12 runs on both netlists from four start states) | rsp_partition-signoff-8, hanley_rsp-signoff-5 |
| scan shift through every chain, both levels (own simulation) | every chain | pass, 16 + 19 chains | CI |
| four-state reset and region power cycling (own simulations) | no unknown control output, no unknown past a clamp | pass | CI |
| peer region supply: cells, taps and fill on VDD_PEER (own script) | no miss | 0 misses | CI |

## What is closed and what is open

Closed: the specification, interface and review table; the two protocol models (`make model`, outside CI); the full-size RTL of both levels, frozen at 51aaf7c with one later change to the peer power controller's scan-mode clamps, for a failing gate-level test ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)); the testbench (twelve runs) with the partition's and the top's mutants over their bar, the top's survivors answered by tests where the specification defines a difference at the ports ([runs/bench_survivors.rst](runs/bench_survivors.rst)); constraints of every mode; both levels through synthesis, floorplan, power grid, scan, placement, clock tree, routing, fill and GDS, with the partition's abstract and timing views (one corner a session) and the top's UPF ([upf/hanley_rsp.upf](upf/hanley_rsp.upf)); the equivalence proof of both routed netlists; static IR drop at both levels ([runs/power_grid_ir.rst](runs/power_grid_ir.rst)); the top's clock balance against the partitions ([runs/top_clock_balance.rst](runs/top_clock_balance.rst)); flat timing across both levels; the project's own target scripts ([doc/targets.rst](doc/targets.rst)), with no listed miss in [flow/targets/misses](flow/targets/misses); the scan shift and four-state simulations; the top's own abstract and timing views, the hand-off collection (`make handoff`) and the integration notes ([doc/integration.rst](doc/integration.rst)). The partition's whole sign-off passes (SIGNOFF PASS). The top's whole sign-off passes too (SIGNOFF PASS), with gate-level simulation of every run on both netlists, port skew, DRC, levels, goals and the record of its figures ([runs/signoff_closure.rst](runs/signoff_closure.rst), [runs/bench_survivors.rst](runs/bench_survivors.rst)).

Open, or known weaknesses:
- The top's mutants stand at 29 of 30 (control 19 of 20) with the testbench of 253c939, in a coverage and mutant run of the sign-off. The two survivors change nothing at the ports (a reset synchronizer stage whose only effect is one edge that the specification leaves free, and a collector register rewritten before it is read). Draws 3, 26 and 90 now have directed checks, of which those for draws 3 and 90 rest on cycle offsets measured on this RTL. No whole sign-off, and so no gate-level run, has used that testbench yet. See [runs/bench_survivors.rst](runs/bench_survivors.rst).
- The top's hold slack at FF is +9.2 ps and flat timing's +9.0 ps, thin but positive. Flat setup is +12.2 ps, inside the partitions' walker.
- The chiplet comes to 342,944 placed cells at FLUSH_ENTRIES = 20, 10.6% over the plan's 310,000. The specification gives the measured counts and the corrected estimate.
- The register files have only a typical timing view and their power is the sign-off's macro estimate, so slack through them and the IR figures are estimates.
- The sign-off's DRC deck runs on a sample of windows (51 of 255 in the partition, 490 of 2,450 at the top) and leaves the markers in rules that stock blocks break too unjudged (10 or 11 rules in the partition, 16 at the top), as its notes say. Besides the whole runs' draws, the draws of `--seed 2` and `--seed 3` on the partition and of `--seed 2` on the top passed (`--only drc`, same layouts). Whether the draws overlap was not checked, and no run covered every window.
- The partitions' clock root is placed against the tree's own estimate, with the partitions' insertion delay taken as 250 ps there (flow/hanley_rsp/settings.tcl). That figure was fitted to route-11's flat timing. A much changed top tree would need it measured again, and the clock skew target would show it.
- In scan mode the shift constraints hold `pwr_peer_ack` high, as the test procedure must. Between the acknowledge and the region's first reset edge, the clamps pass the region's start state, in test mode only.
- No limit was found to misstate the requirements.

## Building and testing

The test command, run by CI on a clean checkout, is

    make ci

It runs the sign-off's lock, design and bench checks for both levels, takes the partition and then the top through routing, fill and GDS with their floorplan, route, region supply and equivalence checks, runs the sign-off's early checks on both placed levels, the scan shift and four-state simulations, flat timing and the own target scripts, each own check on a damaged input, and the sign-off's coverage and mutants at both levels. A clean run took 34 minutes on this machine (commit 5db9292). `make signoff` builds both levels from a clean checkout, runs the whole sign-off of each and then every own script. `make model` runs the protocol models (apt package rumur). `make LEVEL=rsp_partition all` builds the partition to GDS and views; `make top_gds top_views` builds the top and its views. `make handoff`, the last step of `make signoff`, collects both levels' GDS, netlists, parasitics, LEF and Liberty views, constraints by mode, the UPF, the bump map and the sign-off's timing reports by mode and corner and IR reports by rail into build/handoff, with a manifest; [doc/integration.rst](doc/integration.rst) gives the integration notes. Its plain constraints (every mode and corner, read back against the source ones) and scan chain descriptions (checked against the scan shift simulation's chains) are written and checked by `make handoff_views` on the final databases of both levels, which CI runs with each check on damaged copies (`handoff_constraints_fault`, `handoff_scan_fault`).

The project needs the installed `signoff` command (the sign-off; only SIGNOFF PASS signs off) and the tools listed in [tools/README.rst](tools/README.rst), which also says which tool runs each step. `build/` is a working folder and is never committed.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/sram/ holds the register-file models |
| tb/ | self-checking top-level testbench and reference model; tb/scan and tb/four_state hold the scan shift and four-state benches |
| doc/ | specification, interface, integration notes, design review, protocol models, own targets |
| model/ | Murphi models of the peer messages and the slice pipeline |
| constraints/ | SDC by level and mode |
| upf/ | power intent of the top |
| flow/ | layout stage scripts, per-level settings, checks and target scripts |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| designs/ | design descriptions of both levels |
| runs/ | run table, run records and layout pictures |
| tests/cases/ | inputs that the project's own checks are seen to fail on |
