run,level,commit,stage reached,setup WNS (ps),setup TNS (ps),hold WNS (ps),overflow,DRC count,area,notes
rsp_partition-synth-1,rsp_partition,309eeba (RTL) / uncommitted (flow),synthesis,+5 (synthesis estimate),not given,not timed,not routed,not routed,"15,607 um2 of cells and macros; 100,147 cells and 8 macros","FLUSH_ENTRIES = 40; 17,701 flops, 2,347 clock gates, SLVT 2.6%"
rsp_partition-place-1,rsp_partition,309eeba (RTL) / uncommitted (flow),detailed placement without setup repair,-143.3,-3991.8,-9.0 (ideal clock),not routed,not routed,"core 183.168 x 164.700 um, 57.6% used","123 failing endpoints, 61 of them walker candidates"
rsp_partition-place-2,rsp_partition,309eeba (RTL) / uncommitted (flow),detailed placement with setup repair,38.6,0.0,-9.0 (ideal clock),not routed,not routed,"core 183.168 x 164.700 um, 57.6% used; 107,764 instances","SLVT 4.8% of cells; floorplan check and early sign-off pass"
rsp_partition-route-1,rsp_partition,a959a82 (RTL) / uncommitted (flow),"GDS, LEF and slow and fast Liberty",+33.6 (flow; slow),0.0,+8.0 (flow; fast),0,0 (router),"core 162.432 x 143.640 um, 61.7% used; 83,419 cells","clock skew 29 ps, latency 257 ps at slow (sign-off); 1,783 clock buffers, 3,453 hold buffers; equivalence passes"
rsp_partition-signoff-1,rsp_partition,a959a82 (RTL) / uncommitted (flow),timing sign-off,+17.8,0.0,+8.9,0,not run,"as above, before port buffers","electrical:port_buffers failed on 39 ports; every other timing check passed"
rsp_partition-signoff-2,rsp_partition,a959a82 (RTL) / uncommitted (flow),whole sign-off,+42.0,0.0,+7.8,0,0,"core 162.432 x 143.640 um; 12,427 um2 of cells","structure:unread_input failed on 105 reserved inputs; no bench named yet"
rsp_partition-signoff-3,rsp_partition,117ee25 (RTL and design description) / uncommitted (flow),whole sign-off,+42.0,0.0,+7.8,0,0,"core 162.432 x 143.640 um; 12,427 um2 of cells","layout, timing and logic pass; bench, coverage, mutants, gatesim, power and ir fail on the workload's own failure at cycle 555"
hanley_rsp-route-1,hanley_rsp,117ee25 (RTL) / flow before d9f4327,detailed route,not extracted,not extracted,not extracted,5 tracks on 5 edges,1378,"die 696.6 x 348.3 um","queue RAM pins against their M4 rails, notch pins against the notch obstruction"
hanley_rsp-route-2,hanley_rsp,117ee25 (RTL) / flow before d9f4327,final and GDS,+42.1,0.0,+10.9 (fast),1 track on 1 edge,0,"die 696.6 x 348.3 um; 35,932 cells","sign-off timing group: all pass but port_buffers (472 ports)"
hanley_rsp-route-3,hanley_rsp,117ee25 (RTL) / flow before d9f4327,final and GDS,+25.8,0.0,+8.2 (fast),1 track on 1 edge,0,"die 696.6 x 348.3 um; 37,576 cells","port buffers and gated-clock buffers; region check 0 misses; sign-off not rerun"
hanley_rsp-route-4,hanley_rsp,117ee25 (RTL) / flow before d9f4327,final and GDS,+38.0,0.0,+5.0 (fast),0,0,"die 696.6 x 348.3 um; 38,046 cells with taps","buffer at every switching port; sign-off timing group: 8 AHB inputs lost their buffer to repair"
hanley_rsp-route-5,hanley_rsp,117ee25 (RTL) / d9f4327 (flow),final and GDS,+21.3,0.0,+6.0 (fast),0,0,"die 696.6 x 348.3 um","port buffers held against repair; sign-off electrical and slack pass in every mode"
hanley_rsp-signoff-1,hanley_rsp,117ee25 (RTL) / d9f4327 (flow),whole sign-off,+32.8,0.0,+7.2,0,0,"die 696.6 x 348.3 um; 22,872 placed cells","layout and timing pass (DRC, LVS, routing, grid, clocks, slack, electrical); structure, equiv and rtl fail on unlisted reserved bits and rewired partition scan inputs; gatesim on early assertions; bench-fed checks open"
hanley_rsp-route-6,hanley_rsp,117ee25 (RTL) / 77b07d3 (flow),final and GDS,+39.9,0.0,+6.2 (fast),0,0,"die 696.6 x 348.3 um","setup repaired in the region-off state too; flat timing at SS +33.6 func, +12.2 peer_off, +616.0 shift"
rsp_partition-signoff-4,rsp_partition,51aaf7c (RTL) / 886395b (flow),whole sign-off,+42.0,0.0,+7.8,0,0,"core 162.432 x 143.640 um","first run with a passing bench: 22 checks pass; power 78.4 mW (61.3 mW in the eight register files); ir fails at 1.44% (VDD) and 1.33% (VSS) at a register file; mutants 13 of 30"
hanley_rsp-signoff-2,hanley_rsp,51aaf7c (RTL) / 886395b (flow),whole sign-off (cut off by a machine stop before it ended),pass (figure lost with the machine),not kept,pass (figure lost),0,not reached,"die 696.6 x 348.3 um","lock, size, structure, design, placement, parasitics, electrical, slack, corners, grid, coverage and power pass (317 mW); ir fails at 8.49% (VDD), 8.90% (VSS) and 10.86% (VDD_PEER) against 1.8%; rtl and equiv stopped on an old list of inserted ports"
rsp_partition-route-2,rsp_partition,51aaf7c (RTL) / uncommitted (flow),"GDS and views, M5 straps every 1.08 um over the register files",+46.1,0.0,+7.9 (fast),0,0 (router),"core 162.432 x 143.640 um","own ir run ir-p1: 0.88% (VDD), 0.92% (VSS) at a register-file clock buffer"
rsp_partition-route-3,rsp_partition,51aaf7c (RTL) / eb3e1c3 (flow),"GDS and views, core M5 straps every 2.7 um",+12.2,0.0,+9.0 (fast),0,0 (router),"core 162.432 x 143.640 um; M5 usage 38.8% at global route","own ir run ir-p2: 0.45% (VDD), 0.44% (VSS); limit 0.6%"
rsp_partition-signoff-5,rsp_partition,51aaf7c (RTL) / eb3e1c3 (flow),whole sign-off,+16.4,0.0,+8.6,0,0,"core 162.432 x 143.640 um; 78.4 mW","26 checks pass, ir among them; mutants open at 13 of 30 with the workload run alone (bench of 26c91db)"
hanley_rsp-route-7,hanley_rsp,51aaf7c (RTL) / uncommitted (flow),"final and GDS, M8 and M9 pairs every 5 um",+31.1,0.0,+14.5 (fast),0,0,"die 696.6 x 348.3 um","own ir run ir-t1 counted the partitions at 0 mW: 3.22% (VDD) at the rail above the partitions, 4.35% (VDD_PEER)"
hanley_rsp-route-8,hanley_rsp,51aaf7c (RTL) / uncommitted (flow),"final and GDS, partition halo 0.1 um, region straps at twice the core's density",+26.6,0.0,+3.4 (fast),0,0,"die 696.6 x 348.3 um","own ir run ir-t2: 3.46% (VDD) and 3.71% (VSS) at the partitions' centres, 2.34% (VDD_PEER); flat timing -19.1 ps in peer_off at SS, then +7.7 ps with a 40 ps region-off repair margin"
hanley_rsp-route-9,hanley_rsp,51aaf7c (RTL) / d4f275a (flow),"final and GDS, region straps at four times the core's density, queue files moved west, partition pins in 20 um pieces",+16.9,0.0,+14.1 (fast),0,0,"die 696.6 x 348.3 um","own ir run ir-t3: 0.89% (VDD), 0.89% (VSS), 1.44% (VDD_PEER), all within 1.8%; flat timing +0.8 ps setup (peer_off, SS), +9.0 ps hold (FF); one band flop 48.6 ps early against its partition's mean (budget 45 ps)"
rsp_partition-signoff-6,rsp_partition,51aaf7c (RTL) / 0d3459f (bench) / d4f275a (flow),whole sign-off,+16.4,0.0,+8.6,0,0,"core 162.432 x 143.640 um; 78.4 mW","26 checks pass (ir 0.45%, mutants 30 of 30, coverage 100%, bench 12 runs in 32.5 s); gatesim fails the scan_override run on both netlists"
hanley_rsp-signoff-3,hanley_rsp,51aaf7c (RTL) / 0d3459f (bench) / d4f275a (flow),"whole sign-off (drc, levels and goals not ended when recorded)",pass (63 of 63 items),0.0,pass,0,not ended,"die 696.6 x 348.3 um; 353 mW","ir 0.89% / 0.89% / 1.44%, mutants 27 of 30, LVS, routing, equiv, rtl, power pass; gatesim fails scan_override; clocks fails port skew 46.1 ps (limit 44.6 ps)"
hanley_rsp-route-10,hanley_rsp,51aaf7c (RTL) / a12453c (flow),"final and GDS, region gate without its pre-tree buffer, partition clock leaves sized and fed to one target",+24.5 (flow; slow),0.0,+10.7 (flow; fast),0,0,"die 696.6 x 348.3 um; 36,870 cells","clocks and timing (--only, ct-s5e): port skew 32.2 ps (limit 44.6), setup +35.7 ps, hold +4.0 ps (FF); targets: flat setup +12.2 ps, hold +9.0 ps, band registers 31.9 ps from their partition's mean (budget 45); see top_clock_balance.rst"
hanley_rsp-route-11,hanley_rsp,0056557 (RTL) / 2e5dcf7 (flow),"final and GDS, the partitions' clock pins on one root buffer with their own tree, shift mode with pwr_peer_ack held",+25.1 (flow; slow),0.0,+10.9 (flow; fast),0,0,"die 696.6 x 348.3 um; cells as route-10 within 0.3%","clocks and timing (--only, ct-s5j): every item passes, setup +31.4 ps, hold +9.2 ps; targets: flat setup +12.2 ps, hold +9.0 ps, partitions 3.0 to 8.7 ps after the top's registers, band registers 15.0 ps from their partition's mean; see top_clock_balance.rst"
rsp_partition-signoff-7,rsp_partition,0056557 (RTL) / 8f25dd1 (bench) / d4f275a (flow),whole sign-off,+16.4,0.0,+8.6,0,0,"core 162.432 x 143.640 um; 78.4 mW","SIGNOFF PASS: 27 checks pass, gatesim 24 of 24 with the scan-mode clamp fix and the shift window in the bench"
hanley_rsp-signoff-4,hanley_rsp,0056557 (RTL) / 8f25dd1 (bench) / 2e5dcf7 (flow),whole sign-off,+31.4,0.0,+9.2,0,0,"die 696.6 x 348.3 um; 352.8 mW","SIGNOFF PASS: 29 checks pass; port skew 24.4 ps, gatesim 24 of 24, ir 0.89% / 0.89% / 1.44%, mutants 27 of 30 (control 14 of 20), DRC on 490 of 2,450 windows, levels and goals pass; see signoff_closure.rst"
rsp_partition-drc-seed2,rsp_partition,0056557 (RTL) / d4f275a (flow),sign-off DRC alone (--only drc --seed 2),not timed,not timed,not timed,0,0,"core 162.432 x 143.640 um","PASS: deck on 51 of 255 windows of another draw, 34,087 markers in 10 stock rules not judged"
rsp_partition-drc-seed3,rsp_partition,0056557 (RTL) / d4f275a (flow),sign-off DRC alone (--only drc --seed 3),not timed,not timed,not timed,0,0,"core 162.432 x 143.640 um","PASS: deck on 51 of 255 windows of another draw, 34,370 markers in 10 stock rules not judged"
hanley_rsp-drc-seed2,hanley_rsp,0056557 (RTL) / 2e5dcf7 (flow),sign-off DRC alone (--only drc --seed 2),not timed,not timed,not timed,0,0,"die 696.6 x 348.3 um","PASS: deck on 490 of 2,450 windows of another draw, 522,544 markers in 16 stock rules not judged"
rsp_partition-signoff-8,rsp_partition,0056557 (RTL) / f285b73 (bench) / d4f275a (flow),whole sign-off,+16.4,0.0,+8.6,0,0,"core 162.432 x 143.640 um; 78.1 mW","SIGNOFF PASS: 28 checks pass, record included; mutants 30 of 30 (control 20 of 20), gatesim 24 of 24, simulation 27.8 s; see bench_survivors.rst"
hanley_rsp-signoff-5,hanley_rsp,0056557 (RTL) / f285b73 (bench) / 2e5dcf7 (flow),whole sign-off,+31.4,0.0,+9.2,0,0,"die 696.6 x 348.3 um; 351.8 mW","SIGNOFF PASS: 30 checks pass, record included; mutants 28 of 30 (control 18 of 20), gatesim 24 of 24, simulation 31.8 s, port skew 24.4 ps, ir 0.89% / 0.89% / 1.44%; see bench_survivors.rst"
hanley_rsp-route-12,hanley_rsp,0056557 (RTL) / 6a84f73 (flow),"final and GDS, rebuilt from the clock tree stage with the partitions' insertion delay read from the partition's layout (247.3 ps)",+18.3 (flow; slow),0.0,+10.7 (flow; fast),0,0,"die 696.6 x 348.3 um; 23,062 placed cells at the top","targets: flat setup +12.2 ps, hold +9.0 ps, partitions 5.8 to 11.0 ps after the top's registers, band registers 18.0 ps from their partition's mean; see partition_clock_root.rst"
hanley_rsp-timing-1,hanley_rsp,0056557 (RTL) / c10aa3b (constraints) / 6a84f73 (flow),sign-off timing alone (--only timing) on route-12,+37.7,0.0,+9.8,0,not run,"die 696.6 x 348.3 um","PASS: 63 of 63 slack items with the shift clocks synchronous; chain 17 hand-over setup +4.79 ns, hold +4.60 ns at FF; see shift_handover.rst"
hanley_rsp-record-1,hanley_rsp,0587c72 (run) / 474dfb4 (record),"sign-off --only exceptions,constrained,slack,placement,routing,power --record on route-12",+37.7,0.0,+9.8,0,0 (router),"cell area 3,237.1 um2; 351.8 mW","12 figures written to runs/signoff.csv, among them 522 excepted endpoints (was 524)"
rsp_partition-release-1,rsp_partition,474dfb4,make signoff SIGNOFF_FLAGS=--release from a fresh clone,+16.4,0.0,+8.6,0,0,"core 162.432 x 143.640 um","SIGNOFF FAIL: gatesim 22 of 24, remote_burst's reach check from start states seed1 and ones; the top was not run; see release_1_0.rst"
rsp_partition-release-2,rsp_partition,4282ae1,make signoff SIGNOFF_FLAGS=--release from a fresh clone,+16.4,0.0,+8.6,0,0,"core 162.432 x 143.640 um, die 23,997.5 um2; 78.1 mW","SIGNOFF PASS (release): 29 checks pass, goals on die_area_um2 and record included; mutants 30 of 30 (control 20 of 20), gatesim 24 of 24, simulation 30.2 s, IR 0.45% / 0.44%, port skew 8.7 ps"
hanley_rsp-release-2,hanley_rsp,4282ae1,make signoff SIGNOFF_FLAGS=--release from a fresh clone,+37.7,0.0,+9.8,0,0,"die 696.6 x 348.3 um, 242,625.8 um2; 351.8 mW","SIGNOFF PASS (release): 30 checks pass, levels, goals on die_area_um2 and record included; mutants 29 of 30 (control 18 of 20), gatesim 24 of 24, simulation 34.4 s, port skew 24.5 ps, IR 0.89% / 0.89% / 1.44%; own targets, simulations and hand-off checks pass; see release_1_0.rst"
eco-spares-1,both,c3aa863,spares on copies of the 1.0 final databases (fill removed; not routed),not timed,not timed,not timed,not routed,not routed,"partition utilization 61.93%","800 spares in the partition, 389 at the top (349 always-on, 40 in the peer region); farthest cell from a cluster 32.5 / 35.5 / 34.5 um; no start cell moved"
eco-top-0,hanley_rsp,acddc35,ECO round with the interlock alone (no spares) on the 1.0 top,+18.3 (flow),0.0,+10.7 (flow),0,0 (router),"6 cells added","hold multiplexer on the id flops: 15 nets touched; sign-off frozen 5 of 5, equiv and rtl against the patched RTL pass, timing checks of a partial run pass"
eco-partition-1,rsp_partition,d0a8ad1,ECO round on the 1.0 partition: spares routed and fill,+12.2 (flow),0.0,+9.0 (flow),0,0 (router),"84,000 cells (800 added), utilization 61.9%","detailed route of the tie nets 2.4 s; views written again: largest change 0.37 ps (slow) and 0.18 ps (fast), pins and size unchanged"
eco-top-1,hanley_rsp,d0a8ad1,ECO round on the 1.0 top: interlock and spares routed and fill,+18.3 (flow),0.0,+10.7 (flow),0,0 (router),"38,036 cells (395 added)","interlock 6 cells, 389 spares; 15 nets touched by the interlock; region supply check passes with the spares; own equivalence against the patched RTL proved"
rsp_partition-release11,rsp_partition,dca9f4e,make signoff SIGNOFF_FLAGS=--release from a fresh clone: 1.0 rebuilt with its checksums and the ECO signed off,+16.4,0.0,+8.6,0,0,"core 162.432 x 143.640 um, die 23,997.5 um2; 78.1 mW; 80,766 cells","SIGNOFF PASS (release): 30 checks pass, frozen on the 1.0 DEF (logic, placement, pins, pin order, outline, clock tree), goals and record included; 749 cells added (sign-off count), 93 nets rerouted; mutants 29 of 30 (survivor 20), control 20 of 20; simulation 32.0 s; IR 0.45% / 0.44%"
hanley_rsp-release11,hanley_rsp,dca9f4e,make signoff SIGNOFF_FLAGS=--release from a fresh clone: 1.0 rebuilt with its checksums and the ECO signed off,+37.7,0.0,+10.1,0,0,"die 696.6 x 348.3 um; 351.7 mW; 23,457 cells","SIGNOFF PASS (release): 31 checks pass, frozen on the 1.0 DEF, levels, goals and record included; 387 cells added (sign-off count), 95 nets rerouted; mutants 29 of 30, control 19 of 20 (draw 90 caught); simulation 34.4 s; IR 0.89% / 0.89% / 1.44%; own targets, simulations and hand-off checks pass; see eco_1_1.rst"
d20-part-mutants,rsp_partition,75af473 (bench patch),"sign-off --only coverage,mutants with older_pass_first",not timed,not timed,not timed,not routed,not routed,-,"coverage 100% of lines and branches; mutants 30 of 30, control 20 of 20 (draw 20 caught by preclean)"
d20-top-mutants,hanley_rsp,75af473 (bench patch),"sign-off --only coverage,mutants with older_pass_first",not timed,not timed,not timed,not routed,not routed,-,"mutants 29 of 30, control 19 of 20; survivors 21 and 106; draw 90 caught by remote_burst, draw 6 by fence_contention"
d20-bench2,hanley_rsp,75af473 (bench patch),"sign-off --only design,bench on a quiet machine",not timed,not timed,not timed,not routed,not routed,-,"12 of 12 pass, 28.3 s of simulator CPU time (39.3 s in d20-bench beside other simulations)"
d20-gatesim-top,hanley_rsp,75af473 (bench patch),sign-off --only gatesim on the ECO netlists of the working build,not timed,not timed,not timed,-,-,-,"24 of 24: twelve runs on the synthesized and final netlists from three random starts and all ones"
d20-gatesim-part,rsp_partition,75af473 (bench patch),sign-off --only gatesim on the ECO netlists of the working build,not timed,not timed,not timed,-,-,-,"24 of 24: twelve runs on the synthesized and final netlists from three random starts and all ones"
grade-profile,rsp_partition_1250 / hanley_rsp_1250,d7b972e (flow) on the 1.1 layouts,"timing of the 1.1 routed layouts at 800 ps, every mode, SS and FF","-79.8 (flat, func)","-95058 (flat, func)","+9.0 (flat, FF)",-,-,1.1's,"5,074 failing endpoints flat; walker candidate clear 17 AND gates, 655 ps"
g1,rsp_partition_1250,5ca3333,GDS and views,+13.4 (flow; slow),0.0,+8.1 (flow; fast),0 after repair's last pass,0 (router),"63.0%; 88,489 cells with taps","800 ps synthesis with the candidate clear constrained; 1,878 tree buffers, 5,173 hold buffers"
g2,rsp_partition_1250,edceaca,GDS and views,+12.8,0.0,+8.8,0,0,"63.2%; 88,712 cells","threshold plan with clock gates moved to LVT before the tree; delay cells for hold; 2,460 tree buffers"
g3,rsp_partition_1250,edceaca (clock gates in RVT),GDS and views,+13.9,0.0,+4.9,0,0,"63.1%; 88,800 cells","3,298 tree buffers with the gates barred from the tree builder"
g4,rsp_partition_1250,5cbeab9,GDS and views,+24.7,0.0,+9.7,0,0,"62.24% on a core 1.08 um taller than 1.1's; 83,047 standard cells","high-effort synthesis, gates sized by the tree builder and held after it; 1,789 tree buffers"
g4-slack,rsp_partition_1250,5cbeab9,"sign-off --only slack,electrical",+23.9 (sign-off),0.0,+9.0 (sign-off),-,-,-,13 of 13 electrical items pass
so-part-rec1,rsp_partition_1250,5cbeab9,whole sign-off --record,+23.9,0.0,+9.0,-,0,"die 24,175 um2","SIGNOFF FAIL on goals alone: die_area_um2 24175, at most 23998; its record rows were not kept"
g5,rsp_partition_1250,e6ce36b (hold margin 5),global route (stopped in detailed route),+13.7 (GR),0.0,+8.6 (GR),-,-,62.47% on 1.1's outline,1.1's outline; LVT flops allowed in repair
g6,rsp_partition_1250,e6ce36b,GDS and views,+9.1,0.0,+8.2,0,0,"62.52%; 85,849 cells with taps",hold margin 3 ps; over the floorplan target
g7,rsp_partition_1250,baedcfb,GDS and views,+22.3,0.0,+9.5,0,0,"61.93%; 82,707 standard cells","BUFx8 as the tree's root cell on every gated net; 2,381 tree buffers in 439 um2"
so-part-rec2,rsp_partition_1250,baedcfb,whole sign-off --record,+26.7 (sign-off),0.0,+9.4 (sign-off),-,0,"61.93%; 82,699 placed cells","SIGNOFF PASS, 28 checks; mutants 30 of 30, control 20 of 20; IR 0.50% / 0.49%; 87.0 mW"
t1,hanley_rsp_1250,edceaca,GDS and views on g2's views,+6.0,0.0,+10.8,0,0,42.5%,1.1's top settings
t2,hanley_rsp_1250,5cbeab9,GDS and views on g4's views,-3.9,-8.6,+16.5,0,0,42.2%,slice inputs into the partitions; the partitions' registers 48 ps before the top's mean
t3,hanley_rsp_1250,5cbeab9 + delay stage ahead of the partitions' root,GDS and views,+7.1,0.0,+12.0,0,0,42.2%,"own targets: flat -3.3 / -15.2 ps (func / peer_off), port skew +46.0 ps"
t4,hanley_rsp_1250,0bb5691,GDS and views,-60.2,-881.9,+19.2,0,0,42.2%,"no BUFx4 in the tree, margins 15 / 60 ps"
t5,hanley_rsp_1250,0bb5691 + func repair after region-off,GDS and views,+0.4,0.0,+17.3,0,0,42.2%,"own targets: flat -24.7 / -32.7 ps, skew -55.1 ps"
t6,hanley_rsp_1250,70e40e0,GDS and views,+9.3,0.0,+11.3,0,0,42.2%,"own targets: flat -0.4 / -22.9 ps, skew +45.9 ps"
t7,hanley_rsp_1250,70e40e0 + whole tree held,GDS and views,-12.3,-21.2,+12.3,0,0,42.2%,holding the tree for repair cost 20 ps of setup
t8,hanley_rsp_1250,70e40e0 + sizing by slew,GDS and views,+8.0,0.0,+8.9,0,0,42.2%,"own targets: flat -2.0 / -1.0 ps, skew +46.6 ps"
t9,hanley_rsp_1250,baedcfb + sizing by span,GDS and views on g7's views,-9.0,-70.2,+11.7,0,0,42.0%,peer link inputs with eleven hold buffers each
t10,hanley_rsp_1250,630b378 without the region gate feed,GDS and views,+6.4,0.0,+7.2,0,0,42.0%,"hold on the global routes alone; own targets: flat -5.8 / -33.2 ps, skew +59.8 / -47.2 ps"
t11,hanley_rsp_1250,region gate fed higher,GDS and views,-7.2,-56.9,+9.1,0,0,42.0%,"own targets: flat -20.5 / -34.3 ps, skew -44.2 ps; gate clock slew 77 ps"
t12,hanley_rsp_1250,"as t11 within the slew bound, region branch BUFx12f",GDS and views,-0.4,-0.4,+3.1,0,0,41.9%,"own targets: flat -19.0 / -44.7 ps, skew -48.0 ps"
t13,hanley_rsp_1250,630b378,GDS and views,-1.5,-1.7,+3.9,0,0,41.9%,"hold margin 10 ps; own targets: flat -18.3 / -46.5 ps, skew -46.7 ps"
t14,hanley_rsp_1250,3df3b0a,GDS and views,+6.4,0.0,+7.2,0,0,42.0%,equal to t10; equivalence passes
ci12-1,both grades,3df3b0a,"make ci on a clean clone, empty HOME",-,-,-,-,-,-,stopped in ci-grade after 79 min: the grade's hand-off chain description stops at 'chain 18 passes OAI22x1_ASAP7_75t_SL'; the 1.0 rebuild matched its checksums and the grade's netlists matched the working build's
so-top-1,hanley_rsp_1250,3df3b0a,"sign-off without DRC, coverage, mutants and gate-level runs",+4.6 (sign-off),0.0,+0.9 (sign-off),-,-,41.95%,"SIGNOFF FAIL on clocks alone (port skew 70.2 ps at SS, 40 ps bar); IR 0.99 / 0.99 / 1.60%; 391.6 mW; 24 checks pass"
ci12-2,both grades,6eee212,"make ci on a clean clone, empty HOME",-,-,-,-,-,-,passed in 85 min; 1.0 rebuilt to its checksums; the grade's chain 18 description failed as its listed miss
t15,hanley_rsp_1250,2911bb9 (repeaters on a straight path),GDS and views,+2.1,0.0,+9.3,0,0,41.9%,"region branch rebuilt, gate fed 3 levels up; one repeater moved 60 um out of the fence; region flops +55.5 ps from the top's register mean (routed, SS)"
t16,hanley_rsp_1250,2911bb9 (no target offset),GDS and views,-5.3,-87.4,+8.4,0,0,41.9%,"repeaters round the region; aimed +7.5 ps by the placement estimate, came +39.4 ps routed"
t17,hanley_rsp_1250,2911bb9,GDS and views,-19.4,-434.7,+14.5,0,0,41.9%,"region flops +16.3 ps from the top's register mean, flit stage -27.9 to +15.0 ps from the flat mean at SS; flat timing -28.7 / -28.1 ps at the sync port, slice inputs -12.3 ps; chain 18 miss gone"
so-top-t17,hanley_rsp_1250,2911bb9,"sign-off, stopped before clocks",-17.3 (sign-off),-,-,-,-,-,"slack FAIL: setup -17.3 ps func and -16.5 ps peer_off at SS, sync_req_data[26] to u_sync_if.req_remote; 13 checks passed; stopped when t18 rewrote the layout"
t18,hanley_rsp_1250,31c5fc5,GDS and views,+6.4,0.0,+7.2,0,0,42.0%,"t14's settings with the rebuild code present and off: the same stage figures and cell count as t14"
t19b,hanley_rsp_1250,"3991d16 (route ECO by the router's own buffer removal, target 10 ps, margin 5 ps)",GDS and views,-10.5,-,+14.4,0,0,-,"t17 with the route ECO: 41 hold buffers out, 19 kept by the router beside port buffers"
so-t19b,hanley_rsp_1250,t19b layout,"sign-off slack, clocks, electrical",-6.7 (sign-off),-,+9.1 (sign-off),-,-,-,"slack FAIL at sync_req_valid to u_sync_if.sync_req_ready; clocks: port skew 33.5 / 24.3 / 19.3 ps at SS / TT / FF, the three pending rows stale"
t19c,hanley_rsp_1250,3991d16 (sizing added),GDS and views,+0.1,0.0,+14.6,0,0,-,"route ECO and sizing of 11 cells"
t19d,hanley_rsp_1250,"3991d16 (own buffer removal, target 20 ps, margin 10 ps)",GDS and views,+10.5,0.0,+14.5,0,0,-,"69 hold buffers out; sign-off slack +13.5 / +6.1 ps (so-t19d-slack); flat +2.1 ps, slice +8.2 ps; port register 43.7 ps from the flat mean"
t20,hanley_rsp_1250,b57d0e8,GDS and views,+6.1,0.0,+16.2,0,0,41.9%,"partitions aimed 12 ps earlier; 64 hold buffers out, 2 cells sized; sign-off slack +7.1 / +8.1 ps (so-t20-slack); every own target passes"
so-top-rec20,hanley_rsp_1250,e7f5f64 (t20),"whole sign-off, --record",+7.1 (sign-off),0.0,+8.1 (sign-off),-,0,-,"SIGNOFF PASS, 29 checks; port skew 33.9 ps at SS; IR 0.99 / 0.99 / 1.61%; 391.8 mW; 89 min"
ci14,both grades,763fdf6,"make ci on a clean clone, empty HOME",-,-,-,-,-,-,"passed in 85 min; 1.0 rebuilt to its checksums; the grade's final netlists, DEF and GDS equal to the working build's"
so-part-rel12,rsp_partition_1250,e7f5f64 (g7),"whole sign-off, --release",+26.7 (sign-off),0.0,+9.4 (sign-off),-,0,61.93%,"SIGNOFF PASS, 29 checks, record 17 of 17; mutants 30 of 30 and 20 of 20; IR 0.50 / 0.49%; 51 min"
so-top-rel12,hanley_rsp_1250,e7f5f64 (t20),"whole sign-off, --release",+7.1 (sign-off),0.0,+8.1 (sign-off),-,0,-,"SIGNOFF PASS, 30 checks, record 19 of 19; 56 min on 14 cores"
ci15,both grades,f8bb840,"make ci on a clean clone, empty HOME",-,-,-,-,-,-,"passed in 95 min beside fresh12; 1.0 rebuilt to its checksums; starts with the free-space check (70 GB free)"
fresh12,both grade levels,2d79a6c (g7 and t20 rebuilt),"make signoff_1250 SIGNOFF_FLAGS=--release on a fresh clone, empty build and HOME",+26.7 / +7.1 (sign-off),0.0,+9.4 / +8.1 (sign-off),-,0,61.93%,"SIGNOFF PASS at both levels (29 and 30 checks, records 17 of 17 and 19 of 19); every own script passes; hand-off collected; layouts and figures equal to so-part-rel12 / so-top-rel12 / t20 targets; 138 min"
p1120a,hanley_rsp (1.12 GHz),d5374e5 flow on the 1.1 RTL,GDS and views,+18.3,0.0,+14.7,0,0,-,"flow check of GRADE=1120 before the peer patches; sign-off slack, clocks and electrical pass (so-1120-a: setup +27.9 / hold +10.8 ps); every own target passes"
p1120b,hanley_rsp (1.12 GHz),64f20e2,GDS and views,+20.7,0.0,+12.4,0,0,-,"patched RTL; route checks, equivalence, region supply with both faults and every own target pass (flat +1.1 ps setup func, +0.6 ps peer_off at SS, +9.0 ps hold at FF); 346,171 cells"
t21,hanley_rsp_1250,04c8910 (t20's settings),GDS and views,-26.4,-420.6,-15.4,0,0,42.0%,"patched RTL; the partitions' root fed two levels up moved the top's register mean from 616.8 to 660.9 ps (placement estimate); slice inputs into the partitions miss setup"
t22a,hanley_rsp_1250,root aimed after the region's branch,GDS and views,-26.8,-,-12.0,0,0,-,the root's own feed still moved the mean
t22,hanley_rsp_1250,partition_target_live,GDS and views,+13.0,0.0,+5.7,0,0,-,"own flat timing hold -1.6 ps at FF on peer_rx_flit into the flit stage"
t23,hanley_rsp_1250,t22 with hold margin 30 ps,GDS and views,+11.5,-,-28.2,0,0,-,"hold repair on the global routes stopped at its buffer limit (6,558 buffers)"
t24,hanley_rsp_1250,d5374e5,GDS and views,+13.0,0.0,+18.3,0,0,42.0%,"route ECO hold repair at 10 ps: 923 hold buffers out, 932 in; sign-off slack, clocks, electrical pass (so-t24: +15.6 / +17.0 ps); own targets pass (flat +8.1 / +9.5 ps); region supply check failed: 930 misses, hold buffers in the region not named under u_peer"
t25,hanley_rsp_1250,26f58b6,GDS and views,+13.0,0.0,+18.3,0,0,42.0%,"t24 with the route ECO's hold buffers joined to the region (310 renamed); region supply check, grade checks and every own target pass; 355,223 cells"
so-part1250-r13,rsp_partition_1250,04c8910 (g7),"whole sign-off, --record",+26.7 (sign-off),0.0,+9.4 (sign-off),-,0,61.93%,"SIGNOFF PASS, 28 checks; peak window 7534 to 9934 ns: 91.2 mW, IR 0.50%; mutants 30 of 30 and 20 of 20; 40 min"
so-parteco-r13,rsp_partition,04c8910 (1.1 ECO layout),"whole sign-off, --record",+16.4 (sign-off),0.0,+8.6 (sign-off),-,0,61.93%,"SIGNOFF PASS, 29 checks, frozen on the 1.0 database among them; peak window 8400 to 11076 ns: 82.6 mW, IR 0.45 / 0.44%; mutants 30 of 30 and 20 of 20; 40 min beside CI"
peer-cases-11,hanley_rsp (bench),04c8910 patches on the 1.1 RTL,testbench runs,-,-,-,-,-,-,"the twelve runs with eco/peer_tb.patch on the 1.1 RTL (the simulator the sign-off uses): power_cycle, remote_burst and fast_peer fail at the new checks, the other nine pass; with eco/peer_rtl.patch all twelve pass"
ci17,both grades,26f58b6,"make ci on a clean clone, empty HOME",-,-,-,-,-,-,"passed in 62 min beside whole sign-off runs; 1.0 rebuilt to its checksums; the 1.12 GHz top and t25 equal to the working build's by final DEF"
so-top1250-r13,hanley_rsp_1250,26f58b6 (t25),"whole sign-off, --record",+15.6 (sign-off),0.0,+17.0 (sign-off),-,0,-,"SIGNOFF PASS, 29 checks; port skew 32.4 ps; peak window: chiplet 409.6 mW, IR 1.04 / 1.01 / 1.62% (VDD_PEER); mutants 28 of 30 and 18 of 20 (survivors 2, 21, 101, 107); coverage 97.7 / 97.8%; 45 min"
t25-own,both levels of 1.25 GHz,26f58b6 (g7 and t25),own scripts and hand-off,-,-,-,-,-,-,"make grade_own grade_handoff: every target passes, IR sum at 1.25 x peak 1.93 / 1.88 / 2.03%; scan shift and four-state runs pass; 81 files handed off"
so-top1120-r13,hanley_rsp,64f20e2 (p1120b),"whole sign-off, --record",-,-,-,-,-,-,"stopped after its clocks check failed: port skew 51.9 ps at SS and 45.7 ps at TT (bar 44.6 ps), u_peer.u_stage.peer_tx_flit[97] late, 51 of 330 port registers over; 17 checks had passed"
p1120c,hanley_rsp (1.12 GHz),region branch rebuilt,GDS and views,-20.0,-,+12.2,0,0,-,"the region's flops at least 53.8 ps after their target from every feed; u_peer.u_bcast.ack_in_slot to u_collector.promo_state misses setup"
p1120d,hanley_rsp (1.12 GHz),all of grade_1250.tcl,GDS and views,+20.3,0.0,+11.0,0,0,-,"own skew target fails: u_peer.u_stage.peer_tx_flit[4] +50.8 ps from the flat mean (bar 44.6 ps); flat setup +12.2 ps"
p1120e,hanley_rsp (1.12 GHz),clock_max_skew 20,GDS and views,+20.7,0.0,+12.4,0,0,-,final DEF equal to p1120b
p1120f,hanley_rsp (1.12 GHz),b92cf40,GDS and views,+20.7,0.0,+12.5,0,0,-,"five tree buffers sized up; own skew target passes (flit stage -33.4 ps from the flat mean); flat setup +0.2 ps, hold +9.0 ps"
so-top1120-r13c,hanley_rsp,b92cf40 (p1120f),"whole sign-off, --record",+20.6 (sign-off),0.0,+8.3 (sign-off),-,0,-,"SIGNOFF PASS, 29 checks; port skew 43.7 ps (bar 44.6 ps); peak window: chiplet 370.3 mW, IR 0.94 / 0.91 / 1.47% (VDD_PEER); mutants 28 of 30 and 18 of 20 (survivors 2, 21, 101, 107); coverage 97.7 / 97.8%; 54 min beside CI"
p1120f-own,both levels of 1.12 GHz,b92cf40 (1.1 partition and p1120f),own scripts and hand-off,-,-,-,-,-,-,"make eco_own eco_handoff: every target passes, IR sum at 1.25 x peak 1.74 / 1.69 / 1.83%; scan shift and four-state runs pass; 85 files handed off"
ci18,both grades,b92cf40,"make ci on a clean clone, empty HOME",-,-,-,-,-,-,"passed in 61 min beside the whole run so-top1120-r13c; 1.0 rebuilt to its checksums; p1120f and t25 equal to the working build's by final DEF"
tb-mut-r13,hanley_rsp (bench),"the patch of d5f4c1d, on the draw of so-top1120-r13c",testbench runs on mutated netlists,-,-,-,-,-,-,"a bench built outside the sign-off from the mutated netlists of its top draw: with the longer power_cycle part, mutants 2 and 101 fail power_cycle at the no-ACK check after a drain time-out; 107 passes every run; all 52 drawn mutants were run again with it, and the twelve runs pass on the patched RTL at 0.8 and 0.892 ns"
peer-cases-11b,hanley_rsp (bench),d5f4c1d patches on the 1.1 RTL,signoff --only bench,-,-,-,-,-,-,"every patch but eco/peer_rtl.patch: 13 of 16 items pass; power_cycle fails at cycle 17073 (ACK to chiplet 1 for slot 0 generation 0 while only REQs given up by a drain time-out were open), remote_burst at 8382 and fast_peer at 9014, each at its new check"
so-top1120-rel,hanley_rsp,d5f4c1d (p1120f),"whole sign-off, --release",+20.6 (sign-off),0.0,+8.3 (sign-off),-,0,-,"SIGNOFF PASS, 30 checks with record; port skew 43.7 ps (bar 44.6 ps); peak window: chiplet 370.3 mW, IR 0.94 / 0.91 / 1.47% (VDD_PEER); mutants 29 of 30 and 19 of 20 (survivors 21, 107; 2 and 101 caught by power_cycle); coverage 97.9 / 98.0%; 53 min beside CI"
so-parteco-rel,rsp_partition,d5f4c1d (1.1 ECO),"whole sign-off, --release",+16.4 (sign-off),0.0,+8.6 (sign-off),-,0,-,"SIGNOFF PASS, 30 checks with frozen and record; peak window 82.6 mW, IR 0.45 / 0.44%; mutants 30 of 30 and 20 of 20; 40 min"
so-part1250-rel,rsp_partition_1250,d5f4c1d (g7),"whole sign-off, --release",+26.7 (sign-off),0.0,+9.4 (sign-off),-,0,-,"SIGNOFF PASS, 29 checks with record; peak window 91.2 mW, IR 0.50 / 0.49%; mutants 30 of 30 and 20 of 20; 46 min"
so-top1250-rel,hanley_rsp_1250,d5f4c1d (t25),"whole sign-off, --release",+15.6 (sign-off),0.0,+17.0 (sign-off),-,0,-,"SIGNOFF PASS, 30 checks with record; port skew 32.4 ps (bar 40 ps); peak window: chiplet 409.6 mW, IR 1.04 / 1.01 / 1.62% (VDD_PEER); mutants 29 of 30 and 19 of 20 (survivors 21, 107; 2 and 101 caught by power_cycle); coverage 97.9 / 98.0%; 51 min"
ci19,both grades,d5f4c1d,"make ci on a clean clone, empty HOME",-,-,-,-,-,-,passed in 60 min beside the whole run so-top1120-rel; 1.0 rebuilt to its checksums; the clone was removed without comparing its layouts with the working build's
p1120f-own-rel,both levels of 1.12 GHz,d5f4c1d (1.1 partition and p1120f),own scripts and hand-off,-,-,-,-,-,-,"make eco_own eco_handoff on the reports of so-parteco-rel and so-top1120-rel: every target passes, IR sum at 1.25 x peak 1.74 / 1.69 / 1.83%, flat setup +0.2 ps; scan shift and four-state runs pass; 85 files handed off"
t25-own-rel,both levels of 1.25 GHz,d5f4c1d (g7 and t25),own scripts and hand-off,-,-,-,-,-,-,"make grade_own grade_handoff on the reports of so-part1250-rel and so-top1250-rel: every target passes, IR sum at 1.25 x peak 1.93 / 1.88 / 2.03%, flat setup +8.1 ps; scan shift and four-state runs pass; 81 files handed off"
