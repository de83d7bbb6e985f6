# Hanley-RSP

Hanley-RSP is the remote-scope promotion controller that sits beside the L2 of one chiplet in a four-chiplet GPU. It keeps one dirty bit for every L2 line, flushes this chiplet's dirty lines for a remote-scope acquire or release, asks the three peer chiplets to flush and invalidate theirs over the die-to-die link, and answers local-scope fences within four cycles. It is built in ASAP7 at 1.12 GHz (892 ps, SS, 0.63 V, 100 C) as a top level `hanley_rsp` and one partition `rsp_partition` placed four times, with 36 register-file macros. The design is described in [doc/specification.rst](doc/specification.rst) and its ports and registers in [doc/interface.rst](doc/interface.rst).

![Routed partition rsp_partition](runs/rsp_partition_layout.png)

The picture is the routed partition (eight slice columns, register files in back-to-back pairs at the north edge), from the run recorded in [runs/rsp_partition_first_route.rst](runs/rsp_partition_first_route.rst).

**Status: not signed off.** The partition is routed to GDS and passes the sign-off's timing, clock, routing, DRC, LVS and equivalence checks, but the testbench does not pass yet, so every check fed by it is open. The top level is placed; its routing and sign-off are open. Nothing here is a release.

## Targets and measured results

Figures come from the flow's reports and the sign-off runs named in [runs/runs.csv](runs/runs.csv). Figures that rest on the register files' typical-only timing view are estimates.

| target | limit | measured | run, commit |
|---|---|---|---|
| clk_l2 period, partition, setup at SS (sign-off) | 892 ps, slack >= 0 | +42.0 ps (estimate: register-file paths) | rsp_partition-signoff-3, RTL 117ee25 |
| hold at FF, partition (sign-off) | slack >= 0 | +7.8 ps | rsp_partition-signoff-3 |
| partition clock skew / latency (sign-off, slow) | port registers within 5% or 30 ps of mean | 29.2 ps skew, 257 ps mean latency | rsp_partition-signoff-3 |
| partition routing: overflow, router DRC | 0, 0 | 0, 0 | rsp_partition-route-1 |
| partition DRC and LVS (sign-off) | clean | pass | rsp_partition-signoff-3 |
| partition equivalence (routed netlist against RTL) | proved | proved | rsp_partition-route-1 |
| partition utilization | 62% | 61.7% | rsp_partition-route-1 |
| SLVT share, partition | at most 35% | 5.2% | rsp_partition-route-1 |
| placed cells, chiplet | about 310,000 | 4 x 83,419 + 13,738 = 347,414 | rsp_partition-route-1; top placement of the CI run on commit e003195 |
| FLUSH_ENTRIES | 20 to 48 | 20 | commit a959a82 |
| drain rate per entry (bench) | at least 97 | open: bench does not pass | |
| local fence grant (bench) | at most 4 cycles | open: bench does not pass | |
| static IR drop, partition / top | 0.6% / 1.8% at peak | open: no workload activity | |
| top placed setup at SS (ideal clocks) | WNS no worse than -45 ps | -52.0 ps (TNS -90.4 ps), hold -6.6 ps | top placement of the CI run on commit e003195 |
| top level routing, IR, DRC, LVS | as the partition | open: top placed, not routed | |

## What is closed and what is open

Closed: the specification, interface and review table; the two protocol models (`make model`, outside CI); the full-size RTL of both levels; constraints of every mode; the partition through synthesis, floorplan, power grid, scan, placement, clock tree, routing, fill, GDS, abstract and timing views; the equivalence proof of the routed partition; the top's floorplan (L-shaped outline, notch, band, peer region on VDD_PEER with two bump sites inside it), power grid and placement.

Open, each with its figure in [signoff/pending](signoff/pending):
- The testbench in `tb/` does not pass yet, so bench, coverage, mutants, gate-level simulation, power and IR drop are open at both levels.
- The chiplet comes to about 348,000 placed cells at FLUSH_ENTRIES = 20, the low end of its range, against the 310,000 of the plan. The specification gives the measured counts and the corrected estimate.
- The top level is not routed, so its sign-off, flat timing across the levels, the scan shift simulation and the four-state power-off simulation are not run.

## Building and testing

The test command, run by CI on a clean checkout, is

    make ci

It runs the sign-off's lock, design and bench checks for both levels, takes the partition through routing with its floorplan, route and equivalence checks, places the top, and runs the sign-off's early checks on both placed levels. `make model` runs the protocol models (apt package rumur). `make LEVEL=rsp_partition all` builds the partition to GDS and views; `make top_place` places the top.

The project needs the installed `signoff` command (the sign-off; only SIGNOFF PASS signs off) and the tools listed in [tools/README.rst](tools/README.rst), which also says which tool runs each step. `build/` is a working folder and is never committed.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/sram/ holds the register-file models |
| tb/ | self-checking top-level testbench and reference model |
| doc/ | specification, interface, design review, protocol models |
| model/ | Murphi models of the peer messages and the slice pipeline |
| constraints/ | SDC by level and mode |
| flow/ | layout stage scripts, per-level settings and checks |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| designs/ | design descriptions of both levels |
| runs/ | run table, run records and layout pictures |
| tests/cases/ | inputs that the project's own checks are seen to fail on |
