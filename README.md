# Hanley-RSP

Hanley-RSP is the remote-scope promotion controller that sits beside the L2 of one chiplet in a four-chiplet GPU. It keeps one dirty bit for every L2 line, flushes this chiplet's dirty lines for a remote-scope acquire or release, asks the three peer chiplets to flush and invalidate theirs over the die-to-die link, and answers local-scope fences within four cycles. It is built in ASAP7 at 1.12 GHz (892 ps, SS, 0.63 V, 100 C) as a top level `hanley_rsp` and one partition `rsp_partition` placed four times, with 36 register-file macros. The peer region (broadcast engine, peer queues and flit staging) is a switched domain on VDD_PEER. The design is described in [doc/specification.rst](doc/specification.rst) and its ports and registers in [doc/interface.rst](doc/interface.rst).

![Routed top hanley_rsp](runs/hanley_rsp_layout.png)

The picture is the routed top: the four partitions in a row along the south edge, the band above them, the top's logic in the northwest quarter, the peer region with its four queue register files, and the die-to-die PHY in the blocked northeast quarter. The partition is in [runs/rsp_partition_layout.png](runs/rsp_partition_layout.png).

**Status: not signed off.** Both levels are routed to GDS and went through a whole sign-off run in every mode on the frozen RTL (commit 51aaf7c). The partition passes every check but gate-level simulation of one run (scan_override, on both netlists). The top passes layout, LVS, routing, equivalence, RTL and structure checks, timing in every mode and corner, bench, coverage, mutants, power and IR drop; it misses port skew by 1.5 ps and gate-level simulation of the same run, and its DRC, levels and goals checks had not ended when this README was written. Nothing here is a release.

## Targets and measured results

Figures come from the sign-off runs and the project's own target scripts, as named in [runs/runs.csv](runs/runs.csv). The sign-off runs used the RTL of 51aaf7c, the testbench of 0d3459f and the flow of d4f275a; the own targets read the same layouts. Figures that rest on the register files' typical-only timing view, or on the sign-off's macro power estimate, are estimates.

| target | limit | measured | run, commit |
|---|---|---|---|
| clk_l2 setup at SS / hold at FF, partition (sign-off) | 892 ps, slack >= 0 | +16.4 ps / +8.6 ps | rsp_partition-signoff-6, 0d3459f |
| clk_l2 setup at SS / hold at FF, top, every mode (sign-off) | slack >= 0 | every slack item passes (63 of 63, func, peer_off and shift at SS, TT and FF) | hanley_rsp-signoff-3, 0d3459f |
| flat timing over both levels, every mode, SS and FF (own script) | slack >= 0 | setup +0.8 ps (peer_off, SS), hold +9.0 ps (FF) | targets on hanley_rsp-route-9, d4f275a |
| static IR drop, partition (sign-off) | 0.6% | 0.45% VDD, 0.44% VSS | rsp_partition-signoff-6 |
| static IR drop, top (sign-off) | 1.8% | 0.89% VDD, 0.89% VSS, 1.44% VDD_PEER | hanley_rsp-signoff-3 |
| static IR drop summed over levels at 1.25 x peak (own script) | 3% | VDD 1.68%, VSS 1.66%, VDD_PEER 1.80% (summed by hand from the two runs; the script was not run on them) | targets after both runs |
| power at the peak workload (sign-off, typical corner) | none | partition 78.4 mW, chiplet 353 mW (VDD 318 mW, VDD_PEER 35 mW) | rsp_partition-signoff-6, hanley_rsp-signoff-3 |
| clock skew at the registers, partition / top (sign-off) | port registers within 5% or 30 ps of mean | 24.3 ps / port skew 46.1 ps, missed (limit 44.6 ps) | rsp_partition-signoff-6, hanley_rsp-signoff-3 |
| clock skew across levels (own script) | band registers within 45 ps of their partition's mean | missed: 48.6 ps at SS for u_part1's band registers (listed in flow/targets/misses) | targets on hanley_rsp-route-9 |
| routing overflow, router DRC, DRC and LVS, both levels | 0, 0, clean | 0, 0, pass | rsp_partition-signoff-6; top routing and LVS in hanley_rsp-signoff-3, its DRC not finished |
| equivalence of each level's routed netlist with its RTL (own flow step and sign-off) | proved | proved | both sign-off runs, CI |
| partition utilization / channels (own script) | 62% / at most 12 um | 61.6% / 10.0 um | targets on hanley_rsp-route-9 |
| SLVT share, partition / top / chiplet (own script) | at most 35% | 4.5% / 4.4% / 4.5% | targets on hanley_rsp-route-9 |
| placed cells, chiplet (own script) | about 310,000 | 342,037 (within 15%, the plan's estimate was 310,000) | targets on hanley_rsp-route-9 |
| drain rate, fence grant, flush entries (bench FIGUREs) | at least 97 lines per kcycle per entry, at most 4 cycles, 20 to 48 | 1,973 lines per kcycle with 20 entries (98.7 per entry), 3 cycles, 20 | rsp_partition-signoff-6 |
| testbench: runs, simulation time, coverage (sign-off) | at most 12 runs under 40 s | 12 runs, 32.5 s (partition), lines and branches 100% | rsp_partition-signoff-6 |
| mutants caught, partition / top (sign-off) | 85% (26 of 30) | 30 of 30 / 27 of 30 (control 14 of 20) | rsp_partition-signoff-6, hanley_rsp-signoff-3 |
| gate-level simulation (sign-off) | every run passes from any start state | partition: 22 of 24, the scan_override run fails on both netlists; top: 22 of 24, the same run fails on both netlists | rsp_partition-signoff-6, hanley_rsp-signoff-3 |
| scan shift through every chain, both levels (own simulation) | every chain | pass, 16 + 19 chains | CI |
| four-state reset and region power cycling (own simulations) | no unknown control output, no unknown past a clamp | pass | CI |
| peer region supply: cells, taps and fill on VDD_PEER (own script) | no miss | 0 misses | CI |

## What is closed and what is open

Closed: the specification, interface and review table; the two protocol models (`make model`, outside CI); the full-size RTL of both levels, frozen at 51aaf7c ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)); the testbench (twelve runs) with the partition's and the top's mutants at their bar; constraints of every mode; both levels through synthesis, floorplan, power grid, scan, placement, clock tree, routing, fill and GDS, with the partition's abstract and timing views (one corner a session) and the top's UPF ([upf/hanley_rsp.upf](upf/hanley_rsp.upf)); the equivalence proof of both routed netlists; static IR drop at both levels ([runs/power_grid_ir.rst](runs/power_grid_ir.rst)); flat timing across both levels; the project's own target scripts ([doc/targets.rst](doc/targets.rst)); the scan shift and four-state simulations.

Open, each with its figure in [signoff/pending](signoff/pending) or [flow/targets/misses](flow/targets/misses):
- Gate-level simulation of the partition fails the scan_override run. On the routed netlist the run's 40 cycles of scan shift scramble the stitched chains, and the bench's slice checks stay armed until the following reset reaches the slices. On the synthesized netlist it fails from three of four start states, and the cause was not found.
- Gate-level simulation of the top fails the same scan_override run at cycle 159 (an RX credit while peer_link_en is low), on the routed netlist from every start state and on the synthesized one from two of four.
- The top's port skew is 46.1 ps against 44.6 ps, at the peer region's RX stage registers, whose clock comes through the region's clock gate. The region's tree was not rebalanced after its register files moved.
- The top's whole run (hanley_rsp-signoff-3) had not finished its DRC, levels and goals checks when this was written. Its levels check cannot pass while the partition's run fails gatesim.
- The band registers that talk to u_part1 get their clock edge up to 48.6 ps before u_part1's register mean at SS, against the 45 ps budget between levels. u_part1's mean is 6 to 10 ps later than the other partitions'. No clock ECO was made.
- Flat timing closes with +0.8 ps of setup in peer_off at SS, on a collector path behind the clamps, a thin margin.
- The chiplet comes to 342,037 placed cells at FLUSH_ENTRIES = 20, 10% over the plan's 310,000. The specification gives the measured counts and the corrected estimate.
- The register files have only a typical timing view and their power is the sign-off's macro estimate, so slack through them and the IR figures are estimates.
- No limit was found to misstate the requirements.

## Building and testing

The test command, run by CI on a clean checkout, is

    make ci

It runs the sign-off's lock, design and bench checks for both levels, takes the partition and then the top through routing, fill and GDS with their floorplan, route, region supply and equivalence checks, runs the sign-off's early checks on both placed levels, the scan shift and four-state simulations, flat timing and the own target scripts, each own check on a damaged input, and the sign-off's coverage and mutants at both levels. A clean run took 48 minutes on this machine. `make signoff` builds both levels from a clean checkout, runs the whole sign-off of each and then every own script. `make model` runs the protocol models (apt package rumur). `make LEVEL=rsp_partition all` builds the partition to GDS and views; `make top_gds` builds the top.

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
