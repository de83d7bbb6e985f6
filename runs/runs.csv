run,level,commit,stage reached,setup WNS (ps),setup TNS (ps),hold WNS (ps),overflow,DRC count,area,notes
rsp_partition-synth-1,rsp_partition,309eeba (RTL) / uncommitted (flow),synthesis,+5 (synthesis estimate),not given,not timed,not routed,not routed,"15,607 um2 of cells and macros; 100,147 cells and 8 macros","FLUSH_ENTRIES = 40; 17,701 flops, 2,347 clock gates, SLVT 2.6%"
rsp_partition-place-1,rsp_partition,309eeba (RTL) / uncommitted (flow),detailed placement without setup repair,-143.3,-3991.8,-9.0 (ideal clock),not routed,not routed,"core 183.168 x 164.700 um, 57.6% used","123 failing endpoints, 61 of them walker candidates"
rsp_partition-place-2,rsp_partition,309eeba (RTL) / uncommitted (flow),detailed placement with setup repair,38.6,0.0,-9.0 (ideal clock),not routed,not routed,"core 183.168 x 164.700 um, 57.6% used; 107,764 instances","SLVT 4.8% of cells; floorplan check and early sign-off pass"
