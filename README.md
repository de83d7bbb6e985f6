# Hanley-RSP

Hanley-RSP is the remote-scope promotion controller that sits beside the L2 of one chiplet in a four-chiplet GPU. It keeps one dirty bit for every L2 line, flushes this chiplet's dirty lines for a remote-scope acquire or release, asks the three peer chiplets to flush and invalidate theirs over the die-to-die link, and answers local-scope fences within four cycles. It is built in ASAP7 at 1.12 GHz (892 ps, SS, 0.63 V, 100 C) as a top level `hanley_rsp` and one partition `rsp_partition` placed four times, with 36 register-file macros. The peer region (broadcast engine, peer queues and flit staging) is a switched domain on VDD_PEER. The design is described in [doc/specification.rst](doc/specification.rst) and its ports and registers in [doc/interface.rst](doc/interface.rst).

![Routed top hanley_rsp](runs/hanley_rsp_layout.png)

The picture is the routed top: the four partitions in a row along the south edge, the band above them, the top's logic in the northwest quarter, the peer region with its four queue register files at the notch, and the die-to-die PHY in the blocked northeast quarter ([runs/hanley_rsp_first_route.rst](runs/hanley_rsp_first_route.rst)).

**Status: not signed off.** Both levels are routed to GDS. The partition passes every sign-off check but those fed by the testbench; the top passes layout, DRC, LVS and timing in every mode. The testbench, the checks it feeds (coverage, mutants, gate-level simulation, power, IR) and the top's logic checks are open. Nothing here is a release.

## Targets and measured results

Figures come from the flow's reports, the sign-off runs and the project's own target scripts, as named in [runs/runs.csv](runs/runs.csv). Figures that rest on the register files' typical-only timing view are estimates.

| target | limit | measured | run, commit |
|---|---|---|---|
| clk_l2 setup at SS, partition (sign-off) | 892 ps, slack >= 0 | +42.0 ps (estimate: register-file paths) | rsp_partition-signoff-3, RTL 117ee25 |
| hold at FF, partition (sign-off) | slack >= 0 | +7.8 ps | rsp_partition-signoff-3 |
| clk_l2 setup at SS / hold at FF, top, every mode (sign-off) | slack >= 0 | +32.8 ps / +7.2 ps | hanley_rsp-signoff-1, flow d9f4327 |
| flat timing over both levels, every mode, SS and FF (own script) | slack >= 0 | setup +12.2 ps (peer_off, SS), hold +8.0 ps (FF) | hanley_rsp-route-6, flow 77b07d3 |
| clock skew, partition / top (sign-off) | port registers within 5% or 30 ps of mean | 29.2 ps / 59.6 ps skew, port skew 36.5 ps | rsp_partition-signoff-3, hanley_rsp-signoff-1 |
| routing overflow, router DRC, both levels | 0, 0 | 0, 0 | rsp_partition-route-1, hanley_rsp-route-6 |
| DRC and LVS (sign-off), both levels | clean | pass | rsp_partition-signoff-3, hanley_rsp-signoff-1 |
| equivalence of the routed partition with its RTL | proved | proved | rsp_partition-route-1 |
| partition utilization / channels (own script) | 62% / at most 12 um | 61.7% / 10.0 um | targets on hanley_rsp-route-5 |
| SLVT share, partition / top / chiplet (own script) | at most 35% | 5.4% / 4.2% / 5.3% | targets on hanley_rsp-route-5 |
| placed cells, chiplet (own script) | about 310,000 | 4 x 80,185 + 22,872 = 343,612 | targets on hanley_rsp-route-5 |
| FLUSH_ENTRIES | 20 to 48 | 20 | commit a959a82 |
| peer region supply: cells, taps and fill on VDD_PEER (own script) | no miss | 0 misses, 3,609 cells and 4 macros | hanley_rsp-route-6 |
| drain rate per flush entry, fence grant (bench) | at least 97 lines per kcycle, at most 4 cycles | open: testbench not yet passing on the landed RTL | |
| static IR drop, summed over levels | 3% at 1.25 x peak | open: needs the workload for power | |
| scan shift through every chain, both levels (own simulation) | every chain | pass, 16 + 19 chains | CI |
| four-state reset and region power cycling (own simulations) | no unknown control output, no unknown past a clamp | pass | CI |

## What is closed and what is open

Closed: the specification, interface and review table; the two protocol models (`make model`, outside CI); the full-size RTL of both levels; constraints of every mode; both levels through synthesis, floorplan, power grid, scan, placement, clock tree, routing, fill and GDS, with the partition's abstract and timing views (one corner a session) and the top's UPF ([upf/hanley_rsp.upf](upf/hanley_rsp.upf)); the equivalence proof of the routed partition; flat timing across both levels; the project's own target scripts ([doc/targets.rst](doc/targets.rst)); the scan shift and four-state simulations.

Open, each with its figure in [signoff/pending](signoff/pending):
- The testbench in `tb/` does not pass on the landed RTL, so bench, coverage, mutants, gate-level simulation, power and IR drop are open at both levels, mutants are not in CI, and the IR sum over levels is not measured.
- The top's sign-off structure, equiv and rtl checks failed on its first run for lists that are now in its configuration; the run has not been repeated.
- The own equivalence check of the top's netlist is not in the flow.
- The chiplet comes to about 344,000 placed cells at FLUSH_ENTRIES = 20, the low end of its range, against the 310,000 of the plan. The specification gives the measured counts and the corrected estimate.
- RTL freeze is not declared.

## Building and testing

The test command, run by CI on a clean checkout, is

    make ci

It runs the sign-off's lock, design and bench checks for both levels, takes the partition and then the top through routing, fill and GDS with their floorplan, route, region supply and equivalence checks, runs the sign-off's early checks on both placed levels, the scan shift and four-state simulations, flat timing and the own target scripts, and each own check on a damaged input. `make signoff` builds both levels from a clean checkout, runs the whole sign-off of each and then every own script. `make model` runs the protocol models (apt package rumur). `make LEVEL=rsp_partition all` builds the partition to GDS and views; `make top_gds` builds the top.

The project needs the installed `signoff` command (the sign-off; only SIGNOFF PASS signs off) and the tools listed in [tools/README.rst](tools/README.rst), which also says which tool runs each step. `build/` is a working folder and is never committed.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/sram/ holds the register-file models |
| tb/ | self-checking top-level testbench and reference model; tb/scan and tb/four_state hold the scan shift and four-state benches |
| doc/ | specification, interface, design review, protocol models, own targets |
| model/ | Murphi models of the peer messages and the slice pipeline |
| constraints/ | SDC by level and mode |
| upf/ | power intent of the top |
| flow/ | layout stage scripts, per-level settings, checks and target scripts |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| designs/ | design descriptions of both levels |
| runs/ | run table, run records and layout pictures |
| tests/cases/ | inputs that the project's own checks are seen to fail on |
