run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
tile-place-01,2026-12-20,scp_tile,place,-89.1,-38632,,,,4623,"default adder map, 88 um outline; ripple carry in the splitter (tile-place-01.rst)"
tile-place-02,2026-12-20,scp_tile,place,0.0,0.0,,,,4595,"Kogge-Stone adders; 88 um outline at 63.0% utilization (tile-outline.rst)"
tile-trial-94,2026-12-20,scp_tile,place,0.0,0.0,,,,4604,"94 um outline trial at 55.0% utilization (tile-outline.rst)"
tile-place-03,2026-12-20,scp_tile,place,0.0,0.0,,,,4490,"88 um core in a 90.16 um outline, 58.6% utilization, 28486 cells"
top-place-01,2026-12-20,scp_top,place,-25.2,-91.6,,,,10305,"18308 flops; chains at 3000 flops; column pitch off the M5 tracks (top-place-01.rst)"
top-place-02,2026-12-20,scp_top,place,-12.9,-32.4,,,,7691,"576 unconstrained slice registers behind tied tile outputs (top-place-02.rst)"
top-place-03,2026-12-20,scp_top,place,-34.4,-84.7,,,,7694,"90.16 um tiles; legalizer reach; chains at 3000 flops, 45851 cells (top-place-03.rst)"
tile-place-04,2026-12-20,scp_tile,place,0.0,0.0,,,,3901,"CACHE_ENTRIES 8, 24611 cells, 51.0% on the 88 um core; buffers of global placement got their supplies (check_global)"
top-place-04,2026-12-20,scp_top,place,-170.5,-1691.4,,,,7711,"44-bit scan ports, chains at 1500 flops; one reset synchronizer gates every edge port (top-place-04.rst)"
top-place-05,2026-12-20,scp_top,place,-31.3,-55.6,,,,7715,"a synchronizer for each edge port, merged back into one by synthesis (top-place-05.rst)"
tile-place-05,2026-12-20,scp_tile,place,0.0,0.0,,,,4034,"CACHE_ENTRIES 9, 25282 cells, 52.7% on the 88 um core (tile-place-05.rst)"
top-place-06,2026-12-20,scp_top,place,0.0,0.0,,,,7705,"port synchronizers kept apart in synthesis; 45846 cells, 13073 scan flops (top-place-06.rst)"
tile-cts-01,2026-12-21,scp_tile,cts,0.0,0.0,0.0,,,4741,"4929 hold buffers, 61.9% of the core before routing (tile-cts-02.rst)"
tile-cts-02,2026-12-21,scp_tile,cts,0.0,0.0,0.0,,,4535,"chains restitched by clock leaf net; 1219 hold buffers, 59.2% (tile-cts-02.rst)"
tile-grt-01,2026-12-21,scp_tile,global route,-10.7,-118.5,0.0,0,,4540,"no overflow; 246333 um of wire; 59.3%"
tile-route-01,2026-12-21,scp_tile,detailed route,,,,0,2864,4540,"density 0.70; stopped in pass 3 after 55 min; scan_en unbuffered (tile-route-01.rst)"
tile-cts-03,2026-12-21,scp_tile,cts,0.0,0.0,0.0,,,4537,"placement density 0.60: 11 bins of 313 at 80% or more, against 41"
top-cts-01,2026-12-21,scp_top,cts,,,-886.5,,,,"stock tree against the placement-time tile view; stopped in hold repair (top-cts-01.rst)"
tile-cts-04,2026-12-21,scp_tile,cts,0.0,0.0,0.0,,,4642,"density 0.60 and scan_en buffered (427 buffers); 2049 hold buffers; 29600 cells, 60.6% (RTL freeze trial)"
tile-grt-02,2026-12-21,scp_tile,global route,-11.3,-188.8,0.0,0,,4648,"no overflow; 60.6%"
top-place-07,2026-12-21,scp_top,place,-57.8,-57.8,,,,7722,"chains grouped by clock net; 45961 cells, 59.1%; reset synchronizer to stc_ready[0] over a long wire"
tile-cts-05,2026-12-21,scp_tile,cts,0.0,0.0,0.0,,,4645,"one free site beside every cell in legalization; 29617 cells, 60.6%"
tile-grt-03,2026-12-21,scp_tile,global route,,,,,,4653,"M2 0.5 M3 0.35 above 0.25: first route clear after 13 rounds, incremental route after repair ran 25 min without an end, fresh route after repair not clear after 60 rounds; stopped"
tile-grt-04,2026-12-21,scp_tile,global route,-22.2,-48.6,0.0,0,,4653,"M2 0.45 M3 0.3 above 0.2, routed again from scratch after repair; clear after 21 rounds; 29730 cells, 60.7%"
top-place-08,2026-12-21,scp_top,place,-35.6,-35.6,,,,7730,"one free site beside every cell; early tile views from tile-grt-03's repaired database; 46104 cells, 59.1%"
top-cts-02,2026-12-21,scp_top,cts,,,,,,,"H-tree; one free site beside every cell: 175 cells unplaced after hold repair (DPL-0036), stopped (top-cts-03.rst)"
top-cts-03,2026-12-21,scp_top,cts,-300.2,-2893.7,0.0,,,9390,"H-tree, no padding; tile pins 268.5 ps, spread 1.7 ps; 11057 hold buffers; 60955 cells, 60.3% (top-cts-03.rst)"
tile-route-03,2026-12-21,scp_tile,detailed route,,,,0,2682,4653,"from tile-grt-04; passes of 37 and 59 min left 12374 and 2682 violations; stopped in the third (tile-route-03.rst)"
top-grt-01,2026-12-21,scp_top,global route,,,,,,9390,"M2 0.5 M3 0.4 above 0.2; overflow not cleared after 15 rounds in 50 min; stopped (tile-route-03.rst)"
top-grt-02,2026-12-21,scp_top,global route,,,,,,9390,"M2 0.3 M3 0.25 above 0.15, side run; overflow not cleared after 9 rounds; stopped"
top-grt-03,2026-12-21,scp_top,global route,,,,57606,,9390,"10 rounds, overflow allowed, non-default rules off 356 nets, no repair; most overflow over the tiles, where the abstract's obstruction also covers the pins (tile-route-03.rst)"
tile-route-04,2026-12-21,scp_tile,detailed route,,,,0,2682,4653,"passes 0 and 1 in 1 h 29 min, 12374 then 2682 violations; the filler stage matched no master (DPL-0039) and the database was lost"
top-route-01,2026-12-21,scp_top,detailed route,,,,57606,,9390,"first pass stopped at 50% with 89341 violations after 36 min, since its filler stage would have failed as the tile's did"
tile-route-05,2026-12-21,scp_tile,detailed route,0.0,0.0,-28.0,0,12374,4687,"first pass of the router only (TILE_DRT_END_ITER 0), fillers, GDS and views; flow report with extraction; 60.72% utilization, aspect 1.000 (tile-route-05.png, signoff run scp_tile)"
top-place-09,2026-12-21,scp_top,place,,,,,,,"hard blockages in the outer channels and the die margins beyond 24 um of the spine; 217 cells not legalized within 60 um (DPL-0036), APB and port logic that global placement left at the blocked margins; stopped (top-grt-04.rst)"
top-place-10,2026-12-21,scp_top,place,,,,,,,"blockages only in the channels between columns 0 and 1 and 2 and 3; 70 cells not legalized within 60 um (DPL-0036)"
top-place-11,2026-12-21,scp_top,place,,,,,,,"legalization reach 150 um: all cells placed, but 1968 end caps in the blocked channel rows failed the placement check (DPL-0033)"
top-place-12,2026-12-21,scp_top,place,-50.6,-84.7,0.0,,,7795,"rows cut and hard blockages in the channels between columns 0 and 1 and 2 and 3, die edge to 24 um from the spine; reach 150 um; routed tile views (tile-route-05); 46456 cells, 59.1% (top-place-12.png, top-grt-04.rst)"
top-grt-04,2026-12-21,scp_top,global route,-672.5,-33239.5,-140.2,44398,,9843,"from top-place-12; tree and repair: 16803 hold buffers, 66878 cells; 10 rounds; overflow at the channels' pin zones and inside the tiles near the pins (top-grt-04.rst)"
top-grt-05,2026-12-21,scp_top,global route,-672.5,-33239.5,-140.2,44245,,9843,"top-grt-04's tree database with the abstract's pin strips opened on M4 and M5; 10 rounds; overflow unchanged (top-grt-04.rst)"
tile-route-06,2026-12-21,scp_tile,detailed route,-49.2,,,0,0,4653,"from tile-grt-04, router to convergence: 0 violations after 7 passes in 3 h 19 min on 7 threads; sign-off: routing and lvs clean, setup -49.2 ps on 36 input-port endpoints, one slew miss (tile-route-06.rst, tile-route-06.png)"
top-route-02,2026-12-21,scp_top,detailed route,,,,44245,138544,9843,"from top-grt-05, router's first pass only (51 min, 8 threads, 22.9 GB peak); shorts on every layer from the global route's overflow, most on M6, M4, M5 and M3"
top-signoff-01,2026-12-21,scp_top,sign-off,,,,,138544,9843,"signoff run on top-route-02: first start stopped on a net and buffer of one name; second stopped by the out-of-memory killer (40.7 GB) in the layout checks; structure, grid, crossings failed before it (top-route-02.rst)"
flat-01,2026-12-21,cluster,flat timing,-636.4,,-112.7,,,,"make flat-timing on top-route-02 and tile-route-05, func SS; FF setup -434.7, hold -75.4 (top-route-02.rst)"
top-signoff-02,2026-12-21,scp_top,sign-off,,,,,138544,9843,"second start on top-route-02 with the supply pins joined as the final stage now does, alone, -j 4, own --out: grid passes; structure and crossings open as listed"
top-signoff-03,2026-12-21,scp_top,sign-off,,,,,138544,9843,"signoff run on top-route-02, -j 4, with a tile ECO session of 14 GB beside it: the out-of-memory killer stopped the sign-off process at 36.8 GB after equiv; restarted alone as top-signoff-04"
tile-eco-00,2026-12-21,scp_tile,eco,,,,,,,"tile-route-06 repaired by resizing, buffering and hold repair, then incremental routing: incremental global route did not end in 15 minutes; with congestion allowed, 91 nets to route and 518,395 router violations half way through the first pass; stopped (tile-eco-01.rst)"
top-signoff-04,2026-12-21,scp_top,sign-off,,,,,138544,9843,"signoff run on top-route-02, -j 4, alone but for small tile sessions (under 4 GB): structure, crossings, grid, placement, design, size and equiv pass with the new entries; the out-of-memory killer stopped the sign-off process at 48.0 GB after about 20 minutes (top-signoff-04.rst)"
top-grt-06,2026-12-21,scp_top,global route,,,,28005,,9843,"top-grt-05's tree database, adjustments M3 0.15, M5 0.05, M7 0.05 (others as before), 10 rounds: overflow 28,005 against 44,245, left in the outer channels' pin zones and on the horizontal layers across the SRAM groups (top-grt-06.rst)"
top-grt-07,2026-12-21,scp_top,global route,,,,29060,,9843,"as top-grt-06, with the spine's M3 and M5 held back to 0.4 and 0.2 by region: 29,060 (top-grt-06.rst)"
tile-eco-01,2026-12-21,scp_tile,eco,3.3,0.0,4.3,0,0,4653,"tile-route-06 with 672 cells swapped to SLVT on paths within 25 ps of the setup limit and on the one slew net; no wire changed; flow figures with extraction read into both corners (tile-eco-01.rst)"
tile-signoff-04,2026-12-21,scp_tile,sign-off,3.1,0.0,4.3,0,0,4653,"signoff run --record on tile-eco-01: SIGNOFF PASS, 27 checks; power 7.144 mW, IR 0.213% VDD and 0.241% VSS, SLVT 2.8% (tile-eco-01.rst)"
top-place-13,2026-12-21,scp_top,place,-221.8,-1703.6,,,,7873,"tile-eco-01's views; pitch 100.128 um (9.968 um channels), middle channel's upper half blocked, APB pins within 9 um above it; 46,749 cells, 59.1% (top-route-03.rst)"
top-cts-04,2026-12-21,scp_top,cts,-294.8,-9593.9,0.0,,,9372,"H-tree, tile pins 304.8 ps, spread 1.3 ps; hold repair with HB1xp67 to HB4xp67: 6,583 hold cells; 56,943 cells, 60.2% (top-route-03.rst)"
top-grt-08,2026-12-21,scp_top,global route,-506.4,-29609.7,-69.6,9846,,9372,"adjustments M2 0.5 M3 0.15 M4 0.2 M5 0.05 M6 0.1 M7 0.05, 10 rounds, 25 min: overflow 9,846, horizontal over the SRAM groups and vertical at the outer channels' top-row mouths (top-route-03.rst)"
top-build-03,2026-12-21,scp_top,detailed route,,,,9846,,9372,"stopped in pin access: no access point for g_tile[0] and g_tile[4] cap_data[0] (DRT-0073), with the abstract's strips open; tiles then moved to the 100.08 um pitch in the global-routed database, same stop (top-route-03.rst)"
top-route-03,2026-12-21,scp_top,detailed route,-374.2,-33795.7,-106.9,9846,39112,9372,"from top-grt-08 with the tiles at the 100.08 um pitch and blocked whole on M4 and M5 for the router; first pass only, 35 min on 8 threads, 21.6 GB peak; final report with extraction in both corners (top-route-03.rst)"
top-signoff-05,2026-12-21,scp_top,sign-off,-373.0,,-106.9,,39112,9372,"signoff run --record on top-route-03, alone, under 16 GB; stopped after 66 min with routing and drc still in their windows: lvs 1,234 shorts, electrical 1,156 slew pins, slack as listed; crossings mended after (top-signoff-05.rst)"
flat-02,2026-12-21,cluster,flat timing,-374.3,,-101.5,,,,"four sessions on top-route-03 and tile-signoff-04: func SS setup -374.3, hold -101.5; func FF -206.6 and -106.9; shift SS passes; shift FF hold -12.2 (top-signoff-05.rst)"
top-place-14,2026-12-21,scp_top,place,0.0,0.0,0.0,,,7630,"edge slices held in the die-edge strips during global placement (a fault in the row search put them all in the spine's rows, level with no pin); 4 threads; against top-place-13's -221.8 ps (top-route-04.rst)"
top-place-15,2026-12-21,scp_top,place,0.0,0.0,0.0,,,7940,"edge slices level with their own pins, tile-side slices in the spine beside their tile's pin edge, 9,776 registers and gates held; 48,546 cells; 4 threads (top-route-04.rst)"
top-signoff-06,2026-12-21,scp_top,sign-off,-373.0,,-106.9,,39112,9372,"signoff run -j 10 --record on top-route-03 to its end in 95 min: FAIL, 21 passed; failed macros, routing, ir (2.42% VDD), drc, clocks (port skew 173.8 ps); open lvs, slack, electrical; make ir-instances 3.022% for the top's own cells (top-signoff-06.rst)"
top-grt-09,2026-12-22,scp_top,global route,-234.8,-37493.9,-95.4,49767,,9427,"placed as top-place-15, run again on the denser M8 and M9 meshes, 4 threads: tile-side slices packed tight at the channel mouths left overflow there and over the spine's top edge at the centre (9,846 in top-grt-08); worst paths scan_in to tile 6 and u_regs address decode; no descriptor output path among them (top-route-04.rst)"
top-place-17,2026-12-22,scp_top,place,0.0,0.0,0.0,,,7895,"tile-side slices at half density in the spine above their tiles, clear of the channel mouths; each tile's scan pins below its column; denser M8 and M9 meshes; 48,474 cells; 8 threads (top-route-04.rst, runs/top-place-17.png)"
top-grt-10,2026-12-22,scp_top,global route,-273.2,-18714.0,-144.0,45798,,9250,"top-place-17 through the tree, 8 threads: overflow now horizontal (M4 23,691, M6 14,464, M2 7,256) across the SRAM groups at the spine's centre, 2,000 to 2,500 a 25 um bin there against about 900 in top-grt-08; vertical overflow 387 (top-route-04.rst)"
top-grt-11,2026-12-22,scp_top,global route,-165.1,-23629.5,-58.4,24073,,,"top-grt-10's tree with lower horizontal adjustments (M2 0.4, M4 0.1, M6 0.0), 8 threads: M4 11,734, M6 8,851, M2 3,361, vertical 127; still across the SRAM groups (top-route-04.rst)"
top-grt-12,2026-12-22,scp_top,global route,-115.2,-4894.4,-116.1,10369,,,"edge slices alone held (TOP_EDGE_SLICES=edge), scan pins below the columns, denser M8 and M9 meshes; placement met setup with 47,293 cells; M4 3,901, M6 4,496, vertical 1,195; tile-side slices free again, one slice's registers up to 106 um apart (top-route-04.rst)"
top-route-04,2026-12-22,scp_top,detailed route,-136.1,-4079.6,-135.2,10369,7912,9228,"from top-grt-12, router's first pass and three repair passes (end iteration 3), 14 threads, 105 min, 23.6 GB: 31,357, 13,725, 10,155, 7,912 violations (39,112 after the first pass alone in top-route-03); final report worst setup u_regs address decode; not signed off (top-route-04.rst)"
tile-grt-05,2026-12-22,scp_tile,global route,,,,12,,,"89.37 um tile (323-row core): the reroute after repair with 30 rounds kept 12 overflow; the flow's rounds went to 100"
tile-grt-06,2026-12-22,scp_tile,global route,,,-33.2,,,,"89.37 um tile: hold -33.2 ps on 10 u_ingress queue_id endpoints after the reroute (clock detour at the capsule corner); 143 hold buffers with margin and a second route from scratch did not converge (non-default rule drop loop); stopped"
tile-grt-07,2026-12-22,scp_tile,global route,-25.3,,0.0,0,,,"89.37 um tile: first reroute converged at round 70 of 100; hold repaired incrementally on the routed guides (18 buffers); WNS includes the 10 ps port margin; 29,695 cells, 61.5%"
tile-route-07,2026-12-22,scp_tile,detailed route,,,,0,11,,"from tile-grt-07, 10 threads: 13,922, 3,077, 2,581, 303, 105, 104, 50, 11, 11 violations after passes 0 to 8 in about 100 min; lost with its machine before the ECO stage"
top-grt-13,2026-12-22,scp_top,global route,,,,2953,,,"SRAM groups east (C1), tile abstract open on M6 (C2), on tile-eco-01's views: 2,953 overflow in the west strip, where the held completion-entry slices packed"
top-place-18,2026-12-22,scp_top,place,,,,,,,"completion-entry slices free: the tree stage stopped on a constraint file that was edited while it read it; rerun as top-place-20"
top-place-19,2026-12-22,scp_top,place,,,,,,,"APB logic in the north margin's rows: the legalizer could not place the tree's buffers there (DPL-0036); north margin rows removed"
top-place-20,2026-12-22,scp_top,place,,,,,,,"C1 and C2 on tile-eco-01's views, north margin and channels without rows, tie cells beside their loads, a buffer on each of the 2,240 tile outputs, repeaters every 150 um; 42,832 cells"
top-cts-05,2026-12-22,scp_top,cts,,,,,,,"from top-place-20: 50,196 cells with 1,039 hold buffers, against 6,583 in top-cts-04"
top-grt-14,2026-12-22,scp_top,global route,-122.6,,-87.8,227,,,"from top-cts-05, 10 rounds: overflow at x 275 to 300 um over SRAM group 0's column; worst setup u_regs address to tile 5's counter gate enable with 280 ps of clock skew; SRAM cuts 45.3, 43.4, 41.0, 24.0% (make check-top-cuts); every one-slice stream run at least +193.3 ps at SS (make top-stream-runs), the reason for C3"
top-grt-15,2026-12-22,scp_top,global route,-246.2,,-158.4,1,,,"top-grt-14's tree with 30 rounds: overflow 1, but detours: u_regs address to read data -246.2, the spine reset to tile 3 -190.8, tile 5's storage completions -115.7"
top-ir-01,2026-12-22,scp_top,ir,,,,,,,"signoff run --only ir on top-route-04: VDD 1.039%, VSS 1.045% (limit 1.6%), pass; make ir-instances at 1.25 times peak power: tiles 0.765 to 1.049%, top's own cells 1.299 and 1.307%, all within 3%"
tile-route-08,2026-12-22,scp_tile,detailed route,-55.6,-1402.6,-3.9,0,0,4680,"89.37 um tile rebuilt from synthesis in an empty folder, 10 threads: global route as tile-grt-07, router to 0 violations after 9 passes in 2 h 35 min; 61.54% (own check); extracted: 137 slew pins (one net, a BUFx5 on 51 loads over 201 um, 729 ps), hold -3.9 ps on two scan links; ECO mended setup (+3.5 ps, 1,064 swaps) but not slew or hold, so the stage failed (tile-route-08.rst)"
top-place-21,2026-12-22,scp_top,place,0.0,0.0,0.0,,,6753,"one slice a stream (C3), on the early views of tile-route-08's build: 42,841 cells, 57.4%, 8 threads (top-grt-16.rst)"
top-cts-06,2026-12-22,scp_top,cts,0.0,0.0,0.0,,,,"from top-place-21: 49,724 cells with 68 hold buffers (top-grt-16.rst)"
top-grt-16,2026-12-22,scp_top,global route,-21.0,-81.4,-51.3,54,,7896,"from top-cts-06, 10 rounds: overflow 54 (43 on M6); worst u_regs address to read data; SRAM cuts 43.7, 41.7, 40.7, 23.8%; stream runs all at least +96.6 ps; not detailed-routed (top-grt-16.rst)"
tile-grt-08,2026-12-22,scp_tile,global route,-57.0,-5088.6,-8.4,118,,,"89.37 um tile from synthesis with fanout 24 and 5 ps hold margin at global route, 10 threads: the incremental route after hold repair dropped the tree's rules net by net (seven in ten minutes, stopped); with the rules off before routing, the route from scratch cleared its overflow (61 rounds) with hold -8.4 ps, and after 42 hold cells the incremental route ended congested, and a route from scratch in a session of its own left 118 overflow at the capsule and miss-response pins' corner; routability-driven placement inflated nothing there. The flow now lowers the tile's layer adjustments by five points"
top-grt-17,2026-12-22,scp_top,global route,-24.7,-35.1,0.0,0,,7906,"one slice a stream on the early views of tile-grt-08's build, 5 threads; M6 adjustment 0.0 (was 0.1), 30 rounds: overflow 0 at the first route, then setup and hold repair (249 hold buffers), a route from scratch with 0 overflow; 91 pins over the slew limit, 27 of them on synthesis's test_mode fan-out, which no stage had repaired"
top-route-05,2026-12-22,scp_top,detailed route,-4.6,-4.6,-33.6,0,0,7906,"detailed route of top-grt-17 on the early views, 5 threads: 10 passes, 20,304 to 0 router violations in 77 min, 23.2 GB; extracted: setup -4.6 ps, hold -33.6 ps at FF on 66 scan inputs behind other tiles' gated clocks (+15.7 ps at global route on the worst), 100 slew pins (top-route-05.rst)"
top-grt-18,2026-12-22,scp_top,global route,-59.3,-94.4,-0.3,0,,7925,"top-cts of top-grt-17 with test_mode free in electrical repair, repair at global route without the wire-length cap, and the second route in a session of its own: overflow 0; tile 0's miss_req_ready on 49.8 fF of wire behind a BUFx24, 610 ps of slew; the flow keeps the wire-length cap at global route since"
tile-route-09,2026-12-22,scp_tile,detailed route,6.5,0.0,1.7,0,0,4639,"89.37 um tile from synthesis, 10 threads, flow of this commit: tree rules off, adjustments M2 0.40 M3 0.25 M4 0.15 M5 0.15, slews repaired 20% under the limit; global route -23.5 ps (10 ps port margin), hold over 5 ps; router 11,725 to 0 in 6 passes, 12 min 42 s, 12.5 GB; ECO 1,213 SLVT swaps: -31.6 to +6.5 ps with the port margin, hold 5.5 to 1.7 ps at FF; 61.43%, aspect 1.000 (own check); SLVT 4.6% (tile-route-09.rst)"
eco-hold-01,2026-12-22,scp_top,eco,,,-33.6,,,,"a hold ECO on the routed database (delay cells, incremental global route, detailed route in the same session), tried on a copy of top-route-05: extraction in the same session broke the wires' encoding (the router laid out 1.36 million violations on the tile's copy); with extraction in a session of its own it routed the tile's one new cell clean in two passes, but on the top the router stopped at a scan input left with no access point (DRT-1231), twice, also with the wires of every net on the 744 cells beside the 80 new ones taken off; not in the flow"
tile-signoff-05,2026-12-22,scp_tile,sign-off,16.9,,1.7,,0,4639,"signoff run signoff/scp_tile.toml -j 4 --record on tile-route-09: SIGNOFF PASS, 27 checks; setup +16.9 ps at SS (dsc_ready to dsc_data[66]_reg), hold +1.7 ps at FF (an internal path), 7.07 mW, IR 0.363% VDD and 0.267% VSS against 0.8%, die 7,987 um2 against the 7,990 goal; about 14 minutes"
top-place-22,2026-12-22,scp_top,place,0.0,0.0,,,,,"one slice a stream, on tile-route-09's views, 8 threads: 42,811 cells, 57.4% (top-grt-19.rst)"
top-cts-07,2026-12-22,scp_top,cts,0.0,0.0,0.0,,,,"from top-place-22: 1,418 repair buffers (slews 20% under the limit, test_mode free), 771 hold buffers, 50,701 cells (top-grt-19.rst)"
top-grt-19,2026-12-22,scp_top,global route,-6.7,-20.9,-1.9,0,,,"from top-cts-07, 30 rounds, repair at global route and a second route from scratch after 80 hold cells: overflow 0, 51,672 cells; SRAM cuts 40.9, 40.4, 37.4, 21.9%; stream runs at least +191.6 ps; worst congestion bin 91% (top-grt-19.rst)"
top-route-06,2026-12-22,scp_top,detailed route,39.0,0.0,-12.2,0,0,8127,"detailed route of top-grt-19 on tile-route-09's views, 8 threads: 9 passes, 21,384, 3,608, 2,870, 244, 38, 17, 16, 16, 0 in 53 min, 24.0 GB; ECO: 154 cells to SLVT, setup -0.9 to +39.0 ps, hold -12.2 ps at FF on 23 scan inputs behind other tiles' gated clocks left open, 100 slew pins left (tile 3's completion entries into their slice the worst, 471 ps); final and GDS written; no sign-off run"
top-signoff-07,2026-12-22,scp_top,sign-off,,,-12.2,,,,"signoff run --only slack,electrical,routing -j 5 on top-route-06 (own --out, not recorded): slack fails on hold alone (-12.2 ps at FF on 22 of 21,724 endpoints, -5.8 ps at SS on scan_in[37] to a tile 7 slice's SI, -2.4 ps at TT), setup met at every corner and mode, and the setup, output-setup and capacitance pending rows have nothing left under them; electrical fails on 96 slew pins at SS (0.471 ns worst); routing open under its pending row: 4,592 M4 and 4,538 M5 end-of-line keep-out violations between the top's wires at the tile pins and the tile's abstract, 5 of 7 items pass"
top-signoff-08,2026-12-23,scp_top,sign-off,39.0,,-12.2,,0,8127,"signoff run -j 6 on top-route-06 (own --out, not recorded), 85 min: FAIL, 21 passed; drc and lvs failed only on their stale pending rows (the deck's 219,818 markers in 270 windows all lie in 17 rules that stock blocks break too; no short), clocks: port skew within its limit, clock slew 141.8 ps at TT on the 20 registers of a cloned APB setup gate that drove them straight; ir passes; levels wants the tile's own run on its GDS; routing, slack (hold -12.2 ps at FF) and electrical (96 slew pins) open as in top-signoff-07; macros open since the tile's abstract was rewritten during the run"
top-signoff-09,2026-12-23,scp_top,sign-off,,,,,,,"signoff run --only routing -j 4 on top-route-06's DEF read into a scratch database with the tile abstract that clears its own metal round each pin (own --out, not recorded): routing 6 of 6 pass, the 9,130 end-of-line keep-out violations at the tile pins gone with no wire changed"
scan-shift-top-01,2026-12-23,scp_top,scan shift,,,,,,,"make scan-shift-top on top-route-06's final database (own folder): 42 chains, 53,521 flops (9,673 of them the top's own), 1,467 shifts, PASS, about 25 minutes"
tile-signoff-06,2026-12-23,scp_tile,sign-off,16.9,,1.7,,0,4639,"signoff run signoff/scp_tile.toml -j 4 --record on the tile of tile-route-09, whose flow files changed since only where the tile's stages do not reach them (the top's block outputs, clock gates and scan links): SIGNOFF PASS, 27 checks, the same figures as tile-signoff-05; about 14 minutes"
top-place-23,2026-12-23,scp_top,place,0.0,0.0,,,,,"as top-place-22 with the tile abstract that clears its own metal round each pin, 188 repeaters at most 75 um apart on the tile's tied outputs and a fanout cap of 24, 8 threads: 43,428 cells, 57.4% (top-grt-20.rst)"
top-cts-08,2026-12-23,scp_top,cts,0.0,0.0,0.0,,,,"from top-place-23, with a BUFx12 below the one cloned clock gate that drove its registers straight: 1,528 repair buffers, 3,953 hold buffers on 4,431 endpoints at +0.5% area (771 at +0.6% in top-cts-07, on about as many endpoints; the cause of the difference in cell choice not read), 51,114 cells (top-grt-20.rst)"
top-grt-20,2026-12-23,scp_top,global route,-31.3,-49.8,-5.7,0,,,"from top-cts-08; hold repair on the new routes to 10 ps, and 25 ps on 1,414 registers with a scan input from another clock leaf, a port or a tile: 197 endpoints, 35 hold buffers; second route from scratch: overflow 0, 52,776 cells; worst setup -31.3 ps in the register block (address_q to acknowledge_read_data); SRAM cuts 41.4, 43.0, 37.5, 22.0% (make check-top-cuts); a margin of 25 ps on every register was tried first and stopped: 11,408 endpoints under it, its repair not ended after 20 minutes (top-grt-20.rst)"
top-route-07,2026-12-23,scp_top,detailed route,27.6,0.0,-6.4,0,0,8141,"detailed route of top-grt-20, 8 threads: 21,556 to 0 in 9 passes, 52.5 min, 24.1 GB peak; ECO 202 cells to SLVT: setup -22.7 to +27.6 ps, hold -6.4 ps at FF left open, 27 to 15 slew pins (the worst 425.9 ps at g_merge[1] tile_data[374]_reg/D); whole top from the floorplan in about 1 h 50 min"
top-signoff-10,2026-12-23,scp_top,sign-off,26.6,,-6.4,,0,8141,"signoff run signoff/scp_top.toml -j 11 --record on top-route-07, about 48 min: FAIL, 24 passed (drc, lvs, ir 0.820% VDD and 0.895% VSS, power 97.9 mW, levels among them); clocks failed on port skew (76.3 ps at SS against 53.3 ps, 6 registers) and clock slew (79.2 ps at TT, 3 pins); macros and routing failed only on stale pending rows; open: hold -6.4 ps at FF on 3 endpoints, 15 slew pins (top-route-07.rst)"
scan-shift-top-02,2026-12-23,scp_top,scan shift,,,,,,,"make scan-shift-top on top-route-07: 42 chains, 53,521 flops, 1,467 shifts, PASS"
top-ir-02,2026-12-23,scp_top,ir,,,,,,,"make ir-instances on top-signoff-10 and tile-signoff-06: every instance within 3% at 1.25 x workload power, tile 0 the worst at 1.232% VDD, the top's own cells 1.025% VDD and 1.119% VSS"
flat-03,2026-12-23,scp_top,flat timing,-71.3,,-6.4,,,,"make flat-timing on top-signoff-10 and tile-signoff-06: func SS setup -71.3 ps (tile 0's miss_req_ns[3] to u_miss_arbiter.u_sram_gate ENA, round trip -54.3 ps), func FF hold -6.4 ps and -1.1 ps on scan_in[11] into tile 2; the top alone on the tile's view reads +26.6 ps setup"
handoff-02,2026-12-23,both,hand-off,,,,,,,"make handoff on tile-route-09 (tile-signoff-06) and top-route-07 (top-signoff-10): every view and report built, SPEFs from sign-off's extraction; level timing as sign-off; flat timing func SS setup -71.3 ps, func and shift FF hold -6.4 ps, shift SS passes; IR table every instance within 3%; make handoff-excerpt rewrote the excerpt"
tile-release-01,2026-12-23,scp_tile,sign-off,16.9,,1.7,,0,4639,"signoff run signoff/scp_tile.toml -j 4 --release (own --out) on tile-route-09: SIGNOFF PASS, 28 checks, the release bars included"
tile-views-02,2026-12-23,scp_tile,views,,,,,,,"make tile-abstract on tile-route-09 with the extraction read back as SPEF: clock pin 8.37 fF (2.32 before), clock arc 215.6 ps at SS (166.1 before); the clock pin to miss_req_ns[3] reads 542 ps on sign-off's SPEF and 419 ps without wires, the old view's basis"
top-place-24,2026-12-23,scp_top,place,0.0,0.0,,,,6803,"column pitch 99.36 um, tile views with extracted wires, 8 threads: 43,507 cells, 57.4% (top-grt-21.rst)"
top-cts-09,2026-12-23,scp_top,cts,-38.8,-68.6,0.0,,,7898,"a BUFx12 beside each tile's clock pin: tile pins within 1.6 ps at SS; 1,565 repair buffers, 3,418 hold buffers (3,953 in top-cts-08); setup -38.8 ps at scan_out[40] (top-grt-21.rst)"
top-grt-21,2026-12-23,scp_top,global route,-20.9,-141.7,5.4,0,,8290,"cross-leaf hold margin on the timer's pins (1,434 registers), slew repaired on the second route (42 nets, 360 buffers), third route from scratch: overflow 0, 53,526 cells; SRAM cuts 41.5/39.7/37.3/21.9% (top-grt-21.rst)"
top-route-08,2026-12-23,scp_top,detailed route,-53.7,-53.7,-32.3,0,0,8290,"detailed route of top-grt-21, 8 threads: 12 passes, 21,596, 3,416, 2,983, 619, 445, 245, 143, 69, 48, 45, 1, 1, 0 in 49.5 min at 23.9 GB; ECO 380 SLVT swaps, setup -68.8 to -53.7 ps (scan_out[40]), slew 4 to 0 pins; floorplan to GDS 2 h 5 min (top-route-08.rst)"
top-signoff-11,2026-12-23,scp_top,sign-off,-53.6,,-32.5,,0,8290,"signoff run signoff/scp_top.toml -j 10 --record on top-route-08, 45 min: FAIL, 26 passed incl. drc, lvs, ir (0.848% VDD, 0.897% VSS), power 98.5 mW; slack: output setup -53.6 ps at SS (scan_out[40]), hold -32.5 ps SS, -17.7 TT on 2, -13.8 FF on 24; clocks open: port skew 166.3 ps, clock slew 62.9 ps; electrical failed only on its stale slew row (top-route-08.rst)"
scan-shift-top-03,2026-12-23,scp_top,scan shift,,,,,,,"make scan-shift-top on top-route-08: 42 chains, 53,521 flops, 1,467 shifts, PASS"
top-ir-03,2026-12-23,scp_top,ir,,,,,,,"make ir-instances on top-signoff-11 and tile-signoff-06: every instance within 3% at 1.25 x workload power, tile 0 the worst at 1.206% VDD, the top's own cells 1.059% VDD and 1.121% VSS"
flat-04,2026-12-23,scp_top,flat timing,-76.0,,-53.3,,,,"make flat-timing on top-signoff-11 and tile-signoff-06: func SS setup -76.0 ps (u_regs.write_data_q[14] to scan_out[40]), hold -53.3 ps SS and -23.1 ps FF (scan_in[37] to g_merge[1] tile_data[491] SI), FF hold -13.5 and -14.1 ps from tile 2's and tile 6's completion outputs into their slices; every tile boundary meets setup by 35.5 ps or more at SS (tile 0's miss path -71.3 ps in flat-03); shift as func"
handoff-03,2026-12-23,both,hand-off,,,,,,,"make handoff on tile-route-09 (tile-signoff-06) and top-route-08 (top-signoff-11): every view and report built, SPEFs from sign-off's extraction; level timing of the top func SS setup -56.8 ps, hold -29.7 ps, FF hold -13.8 ps; flat timing as flat-04; IR table every instance within 3%; make handoff-excerpt rewrote the excerpt"
tile-arrivals-01,2026-12-23,scp_tile,views,,,,,,,"make tile-output-arrivals on tile-route-09, one corner a session: early over late arrival at the 208 timed outputs 0.808 to 0.885 at SS, 0.822 to 0.885 at TT, 0.834 to 0.885 at FF, lowest on miss_req_valid at each; the top's SDCs take 0.80 as the early derate of the view's arcs"
tile-signoff-07,2026-12-23,scp_tile,sign-off,16.1,,2.3,,0,4639,"make signoff-tile in a clean clone of b9eb9a9 with an empty build folder (nice 10, beside the top's build): the tile rebuilt from its RTL and SIGNOFF PASS, 27 checks; same cells and area as tile-signoff-06, wire 221,364 um against 221,308 um, setup +16.1 ps, hold +2.3 ps; about 70 minutes"
top-place-25,2026-12-23,scp_top,place,0.0,0.0,,,,6803,"flow of b9eb9a9 (the SDC's early derate on the tile's arcs): 43,507 cells, 57.4%, as top-place-24 (top-route-09.rst)"
top-cts-10,2026-12-23,scp_top,cts,0.0,0.0,0.0,,,7934,"each clone of a clock gate on its own column's register trees: the two clones of the register block's capture gate moved 74 and 100 um from a tree net, no clone among the late groups (the latest 20.8 ps over its target, 101 ps in top-cts-09); 1,565 repair buffers, 1,011 hold buffers (3,418 in top-cts-09); 50,979 cells (top-route-09.rst)"
top-grt-22,2026-12-23,scp_top,global route,-49.0,-141.5,-5.8,0,,8349,"flow of b9eb9a9: overflow 0, 54,164 cells; setup -49.0 ps from tile 0's miss_req_ns[3] to the miss arbiter's SRAM gate enable and -42.4 ps from u_regs.address_q[3] to acknowledge_read_data[27]; hold -5.8 ps after the third route (top-route-09.rst)"
top-route-09,2026-12-23,scp_top,detailed route,25.3,0.0,-42.2,0,0,8349,"detailed route of top-grt-22, 8 threads: 28 passes, 21,676, 4,004, 3,233, 595, 278, 158, 96, 59, 59, 16, 11, 11, 5, 5, 5, 5, 4, 4, 4, 4, 4, 2, 1, 1, 1, 1, 1, 0 in 62 min at 24.4 GB; ECO 168 SLVT swaps, setup -43.8 to +25.3 ps, hold -42.2 ps and 5 slew, 1 capacitance pins left (top-route-09.rst)"
top-signoff-12,2026-12-23,scp_top,sign-off,25.3,,-40.7,,0,8349,"signoff run signoff/scp_top.toml -j 10 --record on top-route-09, about 50 min: FAIL, 26 passed incl. setup and output setup at every corner and mode, drc, lvs, ir (0.844% VDD, 0.874% VSS), power 98.7 mW, clock slew (53.4 ps); hold -40.7 ps SS on 1, -31.0 TT on 2, -27.5 FF on 103 (scan_in[37] the worst); port skew 94.0 ps on 5 registers (u_regs.address_q[11]); slew 5 pins, capacitance 1 pin; stale pending rows for output setup and clock slew (top-route-09.rst)"
scan-shift-top-04,2026-12-23,scp_top,scan shift,,,,,,,"make scan-shift-top on top-route-09: 42 chains, 53,521 flops, 1,467 shifts, PASS"
top-ir-04,2026-12-23,scp_top,ir,,,,,,,"make ir-instances on top-signoff-12 and tile-signoff-06: every instance within 3% at 1.25 x workload power, tile 0 the worst at 1.206% VDD, the top's own cells 1.056% VDD and 1.092% VSS"
flat-05,2026-12-23,scp_top,flat timing,7.8,,-62.8,,,,"make flat-timing on top-signoff-12 and tile-signoff-06: every tile boundary meets setup and hold in func and shift at SS and FF (tile outputs' hold at FF 19.2 ps or more, -14.1 ps in flat-04; round trip setup at SS 27.9 ps or more); the top alone: setup +7.8 ps at SS, hold -62.8 ps SS and -38.7 ps FF on scan_in[37] into g_merge[1] tile_data[491] SI"
handoff-04,2026-12-23,both,hand-off,,,,,,,"make handoff on tile-route-09 (tile-signoff-06) and top-route-09 (top-signoff-12): every view and report built, SPEFs from sign-off's extraction; level timing of the top func SS setup +25.3 ps, hold -40.9 ps, FF hold -27.6 ps on 104 endpoints; flat timing as flat-05; IR table every instance within 3%; make handoff-excerpt rewrote the excerpt"
eco-hold-02,2026-12-23,scp_top,eco,,,4.2,,,8371,"flow/scripts/eco_hold.tcl on a copy of top-route-09's 7_3_eco.odb, 4 threads, margin 5 ps, then final.tcl: repair_design on the extraction (73 buffers, 7 resized, wire-load estimates for the changed nets, EST-0027) and 161 hold cells; 241 cells and 3,090 nets rerouted, 8,595 router violations after pass 0, 0 after pass 30 (about 110 min, 24.2 GB); signoff run --only slack,electrical,clocks in its own folder, not a sign-off: slack passes at every corner and mode (setup +11.1 ps, hold +19.3 ps SS, +10.6 TT, +4.2 FF in func), port skew unchanged (94.3 ps); electrical worse: 21 slew pins at SS (0.541 ns) and 4 capacitance pins (5 and 1 before); not in the flow (top-route-09.rst)"
top-cts-11,2026-12-23,scp_top,cts,0.0,0.0,0.0,,,7910,"flow of 93c5e06: the capture gate and the APB setup gate (45 registers over 445 um each) split into parts of at most 60 um before the tree, 4 copies each; no clone by the builder; clk registers behind gates 560.5 to 607.2 ps at SS (mean 576.5 ps); 383 delay buffers ahead of register groups; 3,581 hold buffers (1,011 in top-cts-10); 50,757 cells (top-route-10.rst)"
top-grt-23,2026-12-23,scp_top,global route,-9.9,-56.3,-4.2,0,,8304,"flow of 93c5e06: overflow 0 after the third route, 53,657 cells, setup -9.9 ps and hold -4.2 ps (-49.0 and -5.8 ps in top-grt-22) (top-route-10.rst)"
top-route-10,2026-12-23,scp_top,detailed route,26.6,0.0,-17.7,0,,8304,"detailed route of top-grt-23, 8 threads: 22,410 to 0 in 16 passes (76 min, 24.5 GB); setup ECO 120 SLVT swaps, setup +26.6 ps, hold -17.7 ps, 4 slew pins left; hold ECO round 1 (12 threads): 79 repair buffers, 6 midway repeaters, 38 hold cells, 2,128 nets rerouted, stopped at DRT-1231 in pass 2, then on a retry after taking off 4 nets' wires stuck at 974 violations with passes of 0 s, stopped; no sign-off (top-route-10.rst)"
tile-route-10,2026-12-24,scp_tile,detailed route,6.5,0.0,1.7,0,0,4639,"make in an empty build folder on commit 3b47160's tile flow (unchanged since tile-route-09), 10 threads: 30,101 cells, the same cell count and cell area as tile-route-09, and sign-off reads the same wire length (2.2131e5 um); floorplan to views and GDS 24.8 min"
tile-signoff-08,2026-12-24,scp_tile,sign-off,16.9,,1.7,,0,4639,"signoff run signoff/scp_tile.toml -j 4 --record on tile-route-10: SIGNOFF PASS, 27 checks; every recorded figure equal to tile-signoff-05 (setup +16.9 ps at SS, hold +1.7 ps at FF, 7.07 mW, wire 2.2131e5 um); about 7 minutes"
scan-shift-tile-01,2026-12-24,scp_tile,scan shift,,,,,,,"make scan-shift-tile on tile-route-10: 4 chains, 5,481 flops, 1,467 shifts, PASS; make check-tile-utilization: 61.43% at aspect 1.000, PASS"
top-route-11,2026-12-24,scp_top,detailed route,26.1,0.0,5.1,0,0,8315,"make of the top's stages in an empty build folder on the flow of ea40655, tile-route-10's views, 8 threads (12 for the ECO rounds): tree and global route as top-cts-11 and top-grt-23 cell for cell; router 22,133 to 1 M2 spacing marker at tile 7's abstract in 52 passes (66.5 min); setup ECO 118 SLVT swaps, +25.0 ps, hold -20.1 ps; hold ECO round 1: 84 repair buffers, 6 midway repeaters, 38 hold cells, 3,107 nets routed again, 12,365 to 0 in 13 passes (42 min); round 2 from hold -1.5 ps: 1 buffer, 1 repeater, 4 hold cells, 303 nets, 1,656 to 0 in 14 passes (41 min); 53,791 cells; slack figures from top-signoff-13 (top-route-11.rst)"
top-signoff-13,2026-12-24,scp_top,sign-off,26.1,,5.1,,0,8315,"signoff run signoff/scp_top.toml -j 12 --record on top-route-11: SIGNOFF FAIL, 26 passed; setup, output setup and hold met at every corner in both modes, slew and capacitance met, failing only on the stale pending rows for hold, slew and capacitance (removed); clocks open on port skew 91.4 ps at SS against 53.3 ps on 1 of 4,001 (g_merge[1].u_merge.tile_data[366]_reg); drc, lvs, ir 0.82%/0.91%, power 98.2 mW, routing, macros pass; about 48 min"
scan-shift-top-05,2026-12-24,scp_top,scan shift,,,,,,,"make scan-shift-top on top-route-11: 42 chains, 53,521 flops, 1,467 shifts, PASS; check-slvt 0.47% top, 3.83% cluster; check-top-channels 9.990 um, no cell; check-top-cuts 41.5, 41.0, 37.3, 21.9%"
top-ir-05,2026-12-24,scp_top,ir,,,,,,,"make ir-instances on top-signoff-13 and tile-signoff-08: every instance within 3% at 1.25 x workload power, tile 0 the worst at 1.205% VDD, the top's own cells 1.021% VDD and 1.138% VSS"
flat-06,2026-12-24,scp_top,flat timing,25.9,,1.4,,,,"make flat-timing on top-signoff-13 and tile-signoff-08, func SS and func FF sessions only (stopped before the shift sessions for time): no violating endpoint; cluster setup +25.9 ps at SS (tile 4's stc slice to scan_out[38]), hold +15.0 ps at SS and +1.4 ps at FF (dsc_ready[2] into tile 2's descriptor slice); every tile boundary's hold at FF +20.9 ps or more"
top-route-12,2026-12-24,scp_top,detailed route,11.4,0.0,6.7,0,0,8315,"flow of 0185840 on top-route-11's setup ECO database (tree, routes and setup ECO unchanged), 12 threads: clock ECO in both hold rounds moves 6 gates in round 1 (tile 6's completion slice gate 99.8 ps late to -4.6 ps) and 1 in round 2 (tile 2's, 50.0 ps); round 1: 84 repair buffers, 6 repeaters, 28 hold cells, 2,808 nets, 12,178 to 0 in 22 passes (55 min); round 2 from hold +2.0 ps and setup +14.4 ps: 3 buffers, 5 hold cells, 280 nets, 1,432 to 0 in 12 passes (42 min); 53,782 cells; slack figures from top-signoff-14 (top-route-12.rst)"
top-signoff-14,2026-12-24,scp_top,sign-off,11.4,,6.7,,0,8315,"signoff run signoff/scp_top.toml -j 12 --record on top-route-12: SIGNOFF FAIL, 28 passed, clocks failing only on its pending port skew row (removed); port skew 34.5 ps SS, 23.4 ps TT, 17.4 ps FF against 53.3 ps; setup +11.4 ps at SS, hold +6.7 ps at FF, slew and capacitance met, clock slew 43.9 ps; drc, lvs, ir 0.836%/0.935%, power 98.2 mW, routing, macros pass; about 32 min"
tile-release-02,2026-12-24,scp_tile,sign-off,16.9,,1.7,,0,4639,"signoff run signoff/scp_tile.toml -j 3 --release (own --out) on tile-route-10: SIGNOFF PASS, 28 checks, the release bars included; every figure equal to tile-signoff-08"
scan-shift-top-06,2026-12-24,scp_top,scan shift,,,,,,,"make scan-shift-top on top-route-12: 42 chains, 53,521 flops, 1,467 shifts, PASS; check-slvt 0.47% top, 3.83% cluster; check-top-channels 9.990 um, no cell; check-top-cuts 41.5, 41.0, 37.3, 21.9% (global route unchanged)"
flat-07,2026-12-24,scp_top,flat timing,11.4,,1.7,,,,"make flat-timing-func_SS, -func_FF, -shift_SS, -shift_FF in parallel, on top-signoff-14 and tile-signoff-08: all four sessions pass; cluster setup +11.4 ps at SS, hold +15.0 ps at SS and +1.7 ps at FF; every tile boundary's setup at SS +42.0 ps or more, hold at FF +21.8 ps or more"
top-ir-06,2026-12-24,scp_top,ir,,,,,,,"make ir-instances on top-signoff-14 and tile-signoff-08: every instance within 3% at 1.25 x workload power, tile 0 the worst at 1.205% VDD, the top's own cells 1.045% VDD and 1.169% VSS"
top-release-01,2026-12-24,scp_top,sign-off,11.4,,6.7,,0,8315,"signoff run signoff/scp_top.toml -j 12 --release (own --out) on top-route-12 with the pending list empty: SIGNOFF PASS, 30 checks, the release bars included; figures equal to top-signoff-14; about 45 min beside the hand-off and make ir-instances"
handoff-05,2026-12-24,both,hand-off,,,,,,,"make handoff on tile-route-10 (tile-signoff-08) and top-route-12 (top-signoff-14): every view and report built, SPEFs from sign-off's extraction; level timing of the top func SS setup +11.4 ps, hold +17.4 ps, FF hold +6.5 ps, no violating endpoint in either mode; flat timing as flat-07, all four sessions passed; IR table every instance within 3%; make handoff-excerpt rewrote the excerpt"
tile-route-11,2026-12-24,scp_tile,detailed route,16.6,0.0,1.5,0,0,4639,"make -k -j3 signoff in a clean clone of e5ff50a with an empty build folder, 10 threads: 30,101 cells, cell area as tile-route-10, sign-off's wire 2.2127e5 um against 2.2131e5 um; floorplan to views and GDS about 29 min"
tile-signoff-09,2026-12-24,scp_tile,sign-off,16.6,,1.5,,0,4639,"signoff run signoff/scp_tile.toml -j 12 from make signoff on tile-route-11, run in both invocations of make (e5ff50a and f3332ab) with the same figures: SIGNOFF PASS, 27 checks; setup +16.6 ps at SS, hold +1.5 ps at FF, 7.07 mW"
top-route-13,2026-12-24,scp_top,detailed route,,,,0,0,8286,"make -k -j3 signoff in a clean clone with an empty build folder, RTL of 55aedbd (ingress slices reset from their ports' synchronizers), 8 threads (12 for the hold rounds): global route overflow 0, setup -92.0 ps (register block address registers to acknowledge_read_data, launch clock 138 ps late on the estimate); router 21,590 to 0 in 11 passes (61 min); setup ECO 119 SLVT swaps, -64.0 to +27.8 ps; hold round 1 moved tile 6's completion slice gate (63.4 ps late), 81 buffers, 11 repeaters, 21 hold cells, 2,566 nets, 10,621 to 0 (41 min); round 2 89 nets, 398 to 0 (30 min); round 3 on the shift SDC (f3332ab), 1 hold cell on presetn, 43 nets (35 min); 53,717 cells; round 4 (b17bf7d, functional SDC, after top-signoff-16) gave the APB finish gate ICGx1 to ICGx2 for apb_prdata[24]_reg/CLK at 62.88 ps TT, 27 nets, 148 to 0 in 4 passes, no hold cell (34 min); slack figures in top-signoff-17 (top-route-13.rst)"
top-signoff-15,2026-12-24,scp_top,sign-off,,,-15.9,,,8286,"signoff run signoff/scp_top.toml -j 12 from make signoff on top-route-13 before its third hold round, stopped after the slack check: slack failed hold/shift on presetn to u_apb_reset_sync.stage1_n_reg/D alone, -13.9 ps SS, -7.0 ps TT, -15.9 ps FF (21,776 other shift endpoints met); the flow's functional SDC gives the reset pins no hold check"
top-signoff-16,2026-12-24,scp_top,sign-off,17.2,,5.2,,0,8287,"signoff run signoff/scp_top.toml -j 12 from make signoff on top-route-13 after its third hold round: SIGNOFF FAIL, 27 passed; clocks fails on slew, 62.88 ps at TT against 60 ps at apb_prdata[24]_reg/CLK in both modes (1 of 9,689 pins); record fails on excepted_endpoints, 451 against 453 recorded; setup +17.2 ps at SS (g_merge[1] first_q to tile 6's completion slice gate enable), hold +5.2 ps at FF, presetn into its synchronizer +17.2 ps at FF in shift; port skew 38.2, 27.5 and 20.8 ps at SS, TT and FF against 53.3 ps; ir 0.806% VDD, 0.831% VSS; 98.45 mW; drc, lvs, bench, mutants, coverage, gatesim, routing pass; about 47 min"
top-ir-07,2026-12-24,scp_top,ir,,,,,,,"make ir-instances on top-signoff-16 and tile-signoff-09: every instance within 3% at 1.25 x workload power, tile 0 the worst at 1.206% VDD, the top's own cells 1.007% VDD and 1.039% VSS"
scan-shift-top-07,2026-12-24,scp_top,scan shift,,,,,,,"make scan-shift-top (and scan-shift-tile) on top-route-13 and tile-route-11 in the clean clone: 42 chains, 53,537 flops, 1,467 shifts, PASS; tile 4 chains, 5,481 flops, PASS; check-slvt 4.50% tile, 0.43% top, 3.76% cluster; check-top-channels 9.990 um, no cell; check-top-cuts 41.4, 38.7, 36.6, 21.2%; check-tile-utilization 61.43%"
flat-08,2026-12-24,scp_top,flat timing,17.2,,1.5,,,,"make flat-timing on top-signoff-16 and tile-signoff-09: all four sessions pass; cluster setup +17.2 ps at SS, hold +15.0 ps at SS and +1.5 ps at FF; every tile boundary's setup at SS +31.9 ps or more, hold at FF +28.8 ps or more"
tile-release-03,2026-12-25,scp_tile,sign-off,16.6,,1.5,,0,4639,"signoff run signoff/scp_tile.toml -j 3 --release (own --out) on tile-route-11 in the clean clone: SIGNOFF PASS, 28 checks, the release bars included; every figure equal to tile-signoff-09"
top-signoff-17,2026-12-25,scp_top,sign-off,16.9,,5.2,,0,8287,"signoff run signoff/scp_top.toml -j 12 --record on top-route-13 after its fourth hold round, in the clean clone: SIGNOFF PASS, 29 checks, record written; clock slew 46.18 ps at TT (apb_prdata[24]_reg/CLK, 62.88 ps before); port skew 38.2, 27.5 and 20.8 ps at SS, TT and FF against 53.3 ps; setup +16.9 ps at SS (g_merge[1] first_q to tile 6's completion slice gate enable), hold +5.2 ps at FF; ir 0.806% VDD, 0.831% VSS; 98.45 mW; drc, lvs, mutants 30 of 30, gatesim, routing pass; excepted endpoints 451; about 46 min"
scan-shift-top-08,2026-12-25,scp_top,scan shift,,,,,,,"make scan-shift-top (and scan-shift-tile, scan-shift-fails) on top-route-13 after its fourth hold round and tile-route-11: 42 chains, 53,537 flops, 1,467 shifts, PASS, the top's nine clk chains 1,059 to 1,075 flops, all inverting; tile 4 chains, 5,481 flops, PASS; check-slvt 4.50% tile, 0.43% top, 3.76% cluster; check-top-channels 9.990 um, no cell; check-top-cuts 41.4, 38.7, 36.6, 21.2%; check-tile-utilization 61.43%; check-xprop-tile and -top pass; check-own-fails: every case rejected (eco-fails on its hold stop, 897a7cd)"
flat-09,2026-12-25,scp_top,flat timing,16.9,,1.5,,,,"make flat-timing on top-signoff-17 and tile-signoff-09: all four sessions pass; cluster setup +16.9 ps at SS, hold +15.0 ps at SS and +1.5 ps at FF; every tile boundary's setup at SS +34.0 ps or more, hold at FF +27.5 ps or more (tile inputs' hold at FF 0.1 to 1.4 ps under flat-08, the cause not read out)"
top-ir-08,2026-12-25,scp_top,ir,,,,,,,"make ir-instances on top-signoff-17 and tile-signoff-09: every instance within 3% at 1.25 x workload power, tile 0 the worst at 1.206% VDD, the top's own cells 1.007% VDD and 1.039% VSS"
top-release-02,2026-12-25,scp_top,sign-off,16.9,,5.2,,0,8287,"signoff run signoff/scp_top.toml -j 8 --release (own --out) on top-route-13 after its fourth hold round, in the clean clone, with the pending list empty: SIGNOFF PASS, 30 checks, the release bars and the record included; figures equal to top-signoff-17; about 65 min beside the own checks and the hand-off"
handoff-06,2026-12-25,both,hand-off,,,,,,,"make -j2 handoff on tile-route-11 (tile-signoff-09) and top-route-13 (top-signoff-17) in the clean clone: every view and report built, SPEFs from sign-off's extraction; level timing of the top func SS setup +16.9 ps, hold +15.0 ps, FF hold +5.2 ps, no violating endpoint in either mode; flat timing all four sessions passed (cluster shift SS hold +12.4 ps on rst_n into its synchronizer); IR table every instance within 3%; make handoff-excerpt rewrote the excerpt"
