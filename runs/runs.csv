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
