run,level,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,utilization_pct,cells,note
tile-01,qrd_tile,tree at 14 rotations,3_place,9.6,0,-95.7,0.0987,,4701,48.0,32731,first RTL at 14 micro-rotations; die 101.52 um square
tile-02,qrd_tile,tree at 14 rotations,3_place,43.5,0,-92.2,0.0988,,4568,46.7,31546,gain stages retimed and new SDC; die 101.52 um
tile-02-cts,qrd_tile,tree at 14 rotations,4_cts,,,-120.0,,,,,,stopped in hold repair with 5308 endpoints failing
tile-04,qrd_tile,tree at 14 rotations,3_place,66.2,0,-95.8,0.0993,,4563,53.3,31492,die 95.04 um; chains ordered by clock net
tile-04-cts,qrd_tile,tree at 14 rotations,4_cts,,,-113.8,,,,55,,stopped in hold repair with 4436 endpoints failing
tile-05,qrd_tile,c450136,3_place,28.4,0,-95.6,,,4175,53.1,28999,12 micro-rotations; die 91.584 x 90.72 um; SLVT 20.6%
tile-05-ci,qrd_tile,e9d237d,3_place,11.1,0,-95.7,,,,53.0,28896,clean-clone run at the pinned 6 threads; same RTL as tile-05
top-01,rockling_qrd,working tree,2_floorplan,,,,,,,,,stand-in netlist; rows and taps landed in the channels until the row halo was set to half a channel
top-02,rockling_qrd,working tree,3_place,-35.5,-35.5,-203.8,,,,,,scratch SDC and stand-in tile views; 6642 unconstrained endpoints
top-03,rockling_qrd,working tree,3_place,-254.1,-2630,-214.5,,,5969,72.3,40100,project SDC; scan_out ports of chains 8 to 15 miss the 300 ps func budget
top-04,rockling_qrd,working tree near 07029ee,3_place,-253.1,-1547,-214.5,,,5881,72.4,41152,RTL update; same scan port misses
top-05,rockling_qrd,working tree near 07029ee,4_cts,,,,,,,,,failed: CTS-0056 on bracketed net names in -clk_nets
top-06,rockling_qrd,working tree near 07029ee,3_place,-113.1,-26866,-5.6,,,5880,73.1,41149,real tile views; scan_en at 888.8 ps and two RTL paths (tready -93 ps; score partial products -58 ps)
top-07,rockling_qrd,working tree near 07029ee,4_cts,-288.0,-20560,-49.8,,,,,,untuned trunk; root to tile pin about 400 ps against 245
top-08,rockling_qrd,2219bbd,3_place,18.4,0,-7.6,,,5940,73.2,40941,tready and score paths shortened; scan_en bounded in the flow; func scan budget 100 ps; SLVT 6.0%
tile-06,qrd_tile,working tree near 07029ee,4_cts,2.2,,-95.3,,,,,,stopped in hold repair: repair buffered every scan-enable leaf
tile-07,qrd_tile,working tree near 07029ee,4_cts,-17.7,-5532,-84.8,,,4517,57.5,31199,clock gates fed from the port buffer; scan-enable trunk; HB4 hold cells used up setup
tile-08,qrd_tile,working tree near 07029ee,4_cts,-1.3,-5.1,-63.7,,,,57.4,31778,hold repair with buffers only; landing registers 60 ps short (RSZ-0064); insertion 303.8 ps
tile-09,qrd_tile,07029ee,5_1_grt,-25.9,-9307,-13.5,0,,,57.5,32000,second hold pass met hold but landing registers missed setup by 72 ps after the tree
tile-10,qrd_tile,07029ee,6_final,-31.0,-631,2.4,0,0,4532,57.7,32023,landing registers on a buffer chain from the clock port; routed; insertion 274.5 ps and skew 67.2 ps at SS; SLVT 19.3%; flow WNS is on SE pins only
tile-11,qrd_tile,83f1b6f,5_1_grt,-15.1,-1156,14.4,0,,,,,one buffer per edge for the landing registers and named nets; stopped in detailed routing
tile-12,qrd_tile,working tree near 9968845,4_cts,-50.3,-197.7,-6.4,,,,,,arrays as word registers before synthesis; landing registers 50.3 ps short after five hold buffers under the -100 ps input minimum; stopped
tile-13,qrd_tile,working tree near 9968845,6_final,-18.0,-606.1,-15.0,0,0,4505,57.3,31654,hop minimum split -50 out and -40 in; sign-off: rtl grid ir pass; func setup -17.4 (return outputs) and -11.4 (inside); hold -10.5 on scan_in to SI; clock slew 175 ps at TT on the landing chain
tile-14,qrd_tile,working tree near 5ebbcb5,4_cts,,,,,,,,,landing registers back on the tree; stopped for tile-15
tile-15,qrd_tile,5ebbcb5,6_final,-54.4,-5401.9,-8.7,0,0,,57.3,31704,landing chain removed; scan_in multicycle; setup margin 20; flow WNS and hold on SE pins only; sign-off before the ECO: func setup -6.9 ps inside the tile only
tile-15-eco,qrd_tile,dffd8d3,6_final,,,,,,,,,SLVT swap of 26 cells on the routed tile-15: register-to-register setup -6.9 to +16.5 ps at SS; hold 7.3 ps at FF (flow view in func mode)
top-09,rockling_qrd,working tree near 9968845,4_cts,,,,,,,,,SLVT trunk with repeaters; one half 100 ps late (long-wire repair and an index error)
top-10,rockling_qrd,working tree near 9968845,4_cts,,,,,,,,,balanced trunk (tile pins 222 to 230 ps at SS); bank clocks on register leaves 150 ps late: 5934 hold buffers
top-11,rockling_qrd,working tree near 9968845,5_1_grt,-62.6,,,,,,,,bank clock buffers (2820 hold buffers); ingest tready -62.6 ps; global route did not converge (packed west half)
top-12,rockling_qrd,5ebbcb5,3_place,,,,,,,,,placement spread at density 0.35; stopped when the tile's ECO changed its views
top-13,rockling_qrd,9772011,6_final,-139.8,,-7.4,517,0,,,45756,first routed top against tile-15's views; sign-off figures (SS setup on ingest ports; TT hold); global route overflow 517 beside u_bank1 cleared by detailed routing; nets renamed apart from instances in the final stage
top-14,rockling_qrd,1b5e5cc,6_final,-30.5,-816.7,3.9,171,0,6479,72.5,46529,landing registers beside their pins; band over the banks 2.16 um wider; bank straps; sign-off figures (SS setup in the score unit; FF hold); IR 0.61%; port skew 20.1 ps
tile-16,qrd_tile,3788e64,6_final,3.1,,8.9,,0,4503,57.3,31558,make signoff from an empty build folder; tile rebuilt from the RTL with armed checks; ECO 19 cells to SLVT; SIGNOFF PASS
top-15,rockling_qrd,3788e64,6_final,21.0,,-3.3,38,2,6482,72.5,46556,make signoff from an empty build folder against tile-16 views written without loads; setup margin 30 ps and slew margin 20%; early leaves at 75 ps; array skew 99.2 ps
tile-17,qrd_tile,bf80863,6_final,9.9,,8.1,0,0,4506,60.2,31632,locked outline 89.424 x 88.56 um (7919.4 um2); extraction with cut resistances; register-to-register setup +18.0 ps before the ECO so no swap; sign-off without --record: every check passes but record (tile-16's figures recorded)
top-16,rockling_qrd,bf80863 less the input-hold hook,5_1_grt,30.3,,-32.6,0,,,,,tile-17 views; clock nets from M5; M6 global-route adjustment 0.10; chains restitched by clock leaf (3618 to 848 hops between leaves); stopped after global routing: u_ingest.land_tvalid hold -32.6 ps at SS left by repair
top-16b,rockling_qrd,bf80863 (be0a6ee eco_hold.tcl in the final stage),6_final,11.8,,4.0,0,0,6354,72.2,44773,top-16 again from global routing with the input-hold hook (3 buffers); final stage: trunk Vt balance (10 swaps) then 58 data-path Vt swaps; sign-off without --record: timing routing and DRC clean; levels and record need the recording make signoff; 1482 hold buffers
top-16c,rockling_qrd,be0a6ee,6_final,1.9,,2.0,0,,,,,top-16b's placement and tree; global routing again with the derate-patched tile views and the fixed hook; ECO read setup -4.7 and hold -23.0 ps before and +1.9 and +2.0 ps after 106 swaps; not judged by sign-off
ms-bf80863,both,bf80863,5_1_grt,10.2,,,154,,,,,clean make signoff: tile rebuilt (tile-17 again) then the top stopped in global routing (EST-0005 in grt_post.tcl after a route left with congestion); first global route overflow 154 over bank 1
top-17,rockling_qrd,5ef1868 with clock buffers held after the tree (not kept),5_1_grt,,,,0,,,,,test of the trunk layer guess: every clock buffer FIRM after the tree; clock_trunk2_2_net's guides still 24 pieces on M4; stopped after global routing
tile-18,qrd_tile,c0d8f86,6_final,9.9,,8.1,,0,4506,60.2,31632,clean make signoff of c0d8f86 from an empty build folder; the same layout as tile-17; SIGNOFF PASS
top-18,rockling_qrd,c0d8f86,6_final,21.5,,4.8,0,0,6351,72.2,44721,clean make signoff of c0d8f86; SIGNOFF PASS; first global route without overflow; tile pins 205.9 to 220.1 ps at SS; own checks pass but flat timing (256 endpoints over 10 ps against the views of c0d8f86)
tile-19,qrd_tile,971c2af,6_final,9.9,,8.1,,0,4506,60.2,31632,release run: clean make signoff of 971c2af; the same layout again; views with check arcs by input transition; SIGNOFF PASS
top-19,rockling_qrd,971c2af,6_final,26.2,,3.2,96,0,6362,72.2,44826,release run; SIGNOFF PASS; first global route overflow 96 over bank 1 (M6 90) and detailed route clean; hold ECO: 2 trunk and 9 data-path Vt swaps; tile pins 211.5 to 218.5 ps at SS; array skew 99.7 ps at SS
grt-19a,rockling_qrd,971c2af with an M6 region adjustment of 0 over each bank (not kept),5_1_grt,,,,108,,,,,trial on top-19's 4_cts.odb: the global router counted M6 over the banks at twice its tracks (usage -94.7%) and overflowed more (108 against 96 in the same session without it)
top-20a,rockling_qrd,4adbe2c (flow) from top-19's 4_cts.odb,6_final,27.6,,3.0,96,0,,,,trial of the leaf step after global routing: 141 leaf buffers; array skew 83.8 ps at SS and 63.3 ps at FF (check-clock-top); flat timing passes; figures from the final stage's own report before sign-off
tile-20,qrd_tile,4adbe2c,6_final,9.9,,8.1,,0,4506,60.2,31632,release run of release 1.1: clean make signoff of 4adbe2c; the same layout as tile-17 to tile-19; SIGNOFF PASS with --record and with --release
top-20,rockling_qrd,4adbe2c,6_final,22.6,,8.4,96,0,6381,72.2,45005,release run of release 1.1; SIGNOFF PASS with --record and with --release; the same layout as top-20a; 141 leaf buffers after global routing; array skew 83.8 ps at SS and 63.3 ps at FF; sign-off clock skew 76.7 ps and clock slew 27.2 ps; every own check passes in the run
tile-21,qrd_tile,d91960d,6_final,9.9,,8.1,,0,4506,60.2,31632,release run of d91960d: the same layout as tile-20 byte for byte; SIGNOFF PASS with --record (27 checks); views with measured clock-to-output tables
top-21,rockling_qrd,d91960d,6_final,-15.0,,-7.7,0,0,,72.2,,release run of d91960d (not released): the trunk split in two halves after detailed routing (west 39 to 58 ps late by coupling beside clock_repeater_0_net); u_tile1 pin at 261.4 ps against 245; figures from flat timing (func SS setup and FF hold); top sign-off stopped; every own check and make handoff passed; first global route without overflow
top-21a,rockling_qrd,aa1330e (flow) from top-21's 4_cts.odb,6_final,25.4,,7.1,0,0,6357,72.2,44799,trial of the trunk spacing rule: tile pins 171.8 to 191.4 ps before the final Vt balance; SIGNOFF PASS (29 checks; without --record and without the lock beside it); check-clock-top array skew 85.3 ps at SS and 61.1 ps at FF; tile pins up to 216.6 ps; flat timing within 4.0 ps
tile-22,qrd_tile,5c564b7,6_final,9.9,,8.1,,0,4506,60.2,31632,release run of release 1.2: clean make signoff of 5c564b7; the same layout as tile-20 and tile-21 byte for byte; SIGNOFF PASS with --record and with --release; views with measured clock-to-output tables
top-22,rockling_qrd,5c564b7,6_final,25.4,,7.1,0,0,6357,72.2,44799,release run of release 1.2; SIGNOFF PASS with --record and with --release; 6_final.odb and 6_final.v equal to top-21a's byte for byte; trunk spacing rule; array skew 85.3 ps at SS and 61.1 ps at FF; tile pins 199.3 to 216.6 ps at SS; sign-off clock skew 79.8 ps and clock slew 34.6 ps; first global route without overflow; every own check passes in the run
tile-23,qrd_tile,fc50411,6_final,-3.4,,11.7,,0,4461.8,59.6,32021,trial of the power changes (tree from BUFx4/8/12f; gates on write-back and direction registers): sign-off 3.498 mW against 3.6; setup -3.4 ps on chain_in_r_valid to u_chain_link.r after the final ECO swapped 16 clock buffers to SLVT; SE slew 341 ps at FF on one BUFx24 net; insertion 296 ps at SS at the tree stage; views written for trial top-23
top-23a,rockling_qrd,40f9689 (flow) with the bank gates alone in the RTL and release 1.2's tile views,5_1_grt,14.6,,-2.9,192,,,,,trial of the bank clock gates in the tree step: ICGx5 gates on each bank's own buffer; bank pins 18 to 27 ps ahead of their tile's flops at SS; gate enables +251 ps setup and +83 ps hold; overflow over bank 1 and hold -2.9 ps at s_axis_tready at FF; not routed
top-23,rockling_qrd,40f9689 with tile-23's views,5_1_grt,-13.1,,-4.5,0,,,,,trial of the whole gated RTL: the norm gate's 1152 registers at 520 to 539 ps at SS against about 480 for the rest; the rounds after global routing put 790 leaf buffers on the array; stopped in detailed routing
tile-24,qrd_tile,40f9689,6_final,6.4,,11.9,,0,4474.9,59.8,32064,tile of the make signoff of 40f9689 (stopped before the top's tree step); the ECO leaves clock buffers alone (9 swaps) and repair keeps a slew margin; sign-off run by hand on its build: every check passes but record (power 3.4755 mW against release 1.2's recorded 4.2467); clock skew 54.1 ps; views for top-25 and top-26
top-24,rockling_qrd,49241ac from top-23's placement with tile-23's views,5_1_grt,-61.9,,6.2,0,,,,,deep gates moved up their branch (12 moves): clock pins 418.8 to 488.6 ps at SS and 34 leaf buffers after global routing; the norm update (subtract_energy to norms) 61.9 ps short; stopped in detailed routing
top-25,rockling_qrd,49241ac from the placement of the make signoff of 40f9689 with tile-24's views,5_1_grt,-32.0,,,0,,,,,10 deep-gate moves; clock pins 417.5 to 486.3 ps at SS and 2 leaf buffers after global routing; the norm update 32.0 ps short; stopped in detailed routing
top-26,rockling_qrd,40bc3a1 (flow) from the placement of the make signoff of 40f9689 with tile-24's views,6_final,5.0,,4.7,0,0,6411.6,72.2,45068,deep gates lifted unless setup into them gets worse (6 moves; norm and sum gates kept); routed clean; sign-off by hand: 53.96 mW (own cells 3.94 mW; banks 6.21; tiles 43.80); fails on slew at 5 pins (406 ps at SS) and on the record only; port skew 43.5 ps; array skew 94.4 ps at SS; flat timing 14 endpoints over 10 ps at return_in_data[0]
top-26e,rockling_qrd,14a77fb (final stage) on top-26's 6_1_fill.odb with tile-24's views,6_final,5.0,,6.7,,,,,,trial of the routed ECO alone: hold paths under 8 ps to a slower Vt (6 swaps: hold 4.7 to 8.1 ps at FF) then setup paths under 10 ps to a faster Vt where hold keeps 8 ps (4 swaps: setup unchanged at 5.0 ps; the worst path is SLVT throughout; hold 6.7 ps); not signed off
top-27,rockling_qrd,14a77fb (flow) from top-26's placement with tile-24's views,5_1_grt,-31.8,,9.6,0,,,,,deep-gate rule allowing changes under 1 ps: sum gate moved twice (8 moves); repair after global routing splits wires over 120 um (216 buffers in 191 nets); the norm update 33.7 ps short after the first repair and 31.8 ps after the second (top-26: 26.0 and 21.0); stopped in detailed routing
top-27c,rockling_qrd,14a77fb (flow) without the long-wire rule from top-27's tree,5_1_grt,-33.8,,6.4,,,,,,isolates the long-wire rule: the first repair after global routing ends 33.8 ps short on the norm update (33.7 with the rule); stopped after that repair
top-28,rockling_qrd,83cc71d (flow) from top-26's tree with tile-24's views,6_final,5.9,,6.3,0,0,,72,,"top-26's tree through the global-route stage with the long-wire rule (218 buffers in 195 nets; norm update 21.2 ps short after the second repair, as top-26's 21.0) and the routed ECO: setup -12.6 ps at SS before it, then 4 hold swaps (hold 8.9 ps) and 21 setup swaps (setup +5.9 ps, hold +6.3 ps); 0 router markers; no pin over the slew limit at SS in an sta session with the flow's final SPEF; not signed off"
tile-25,qrd_tile,83cc71d,6_final,6.4,,11.9,,0,4474.9,59.8,32064,run of make signoff of 83cc71d from an empty build folder on a clean checkout; views equal to tile-24's; SIGNOFF PASS with --record: 3.4755 mW on the workload (goal 3.6); clock skew 54.1 ps; IR 0.15%; every own check passes
top-29,rockling_qrd,83cc71d,6_final,6.0,,6.3,0,0,6454.5,,45248,run of make signoff of 83cc71d (placement equal to top-26's; global route as top-28's): the routed ECO took setup from -12.4 to +6.0 ps (21 faster-Vt swaps) and hold to +6.3 ps; sign-off with --record FAILS on port skew only (46.0 ps against 44.4 at u_result.spare_valid at SS); 53.96 mW on the workload (goal 100) and 3.948 mW in the top's own cells (goal 9.5); slew 0 pins over (worst 297.9 ps); clock skew 76.4 ps; clock slew 52.8 ps; IR 0.27%; array skew 98.9 ps at SS and 55.0 at FF; tile pins at most 219.6 ps; every own check passes (flat timing with the stitched nets within 3.9 ps); make handoff passes
top-29p,rockling_qrd,d88055a with a port-skew step in the routed ECO (not kept) on top-29's 6_1_fill.odb,6_final,6.0,,6.3,,,,,,"first port-skew step: 254 port registers (sign-off 259) at mean 406.5 ps at SS in the flow's session with the earliest 24.4 ps ahead and the latest 38.5 ps behind, where sign-off reads mean 428.2 ps and u_result.spare_valid 46.0 ps ahead; no swap made; step not kept"
top-30,rockling_qrd,4dbae46 (final stage) on top-29's 6_1_fill.odb with tile-24's views,6_final,6.0,,6.3,,,,,,port-register step in the routed ECO with sign-off's reference (mean over all 6816 registers at 428.2 ps at SS after the other swaps; u_result.spare_valid 46.0 ps ahead): 6 clock drivers a Vt slower; signoff --only clocks and timing passes: port skew 33.9 ps at SS (u_sequencer.state[2]); 24.2 at TT; 18.2 at FF; clock slew 52.8 ps; setup +6.0 and hold +6.3 ps unchanged
tile-26,qrd_tile,4dbae46,6_final,6.4,,11.9,,0,4474.9,59.8,32064,release run of release 1.3 (make signoff of 4dbae46 from an empty build folder on a clean checkout); views and netlist equal to tile-25; SIGNOFF PASS with --record and --release: 3.4755 mW on the workload (goal 3.6); clock skew 54.1 ps; port skew 27.3 ps; IR 0.15%; every own check passes
top-31,rockling_qrd,4dbae46,6_final,5.6,,6.3,0,0,6454.5,72.3,45248,"release run of release 1.3: netlist and places after the tree as top-29, four late clock buffers numbered differently (tree hook sorted pins by address); detailed routing differed (setup -9.5 ps at SS before the routed ECO; top-29 -12.4); ECO: 24 faster-Vt swaps for setup and the port-register step (6 clock drivers to a slower Vt); SIGNOFF PASS with --record and --release: 53.96 mW on the workload (goal 100; tiles 27.80 and banks 22.21 of it); 3.947 mW in the own cells (goal 9.5); port skew 33.9 ps; clock skew 76.1 ps; clock slew 52.8 ps; slew worst 297.9 ps; IR 0.27%; array skew 98.6 ps at SS and 55.0 at FF; tile pins 200.9 to 219.6 ps; every own check passes; make handoff passes"
eco-trial,rockling_qrd,stand-in change on a copy of top-31,5_1_grt,,,,,,,,,"ECO stage with a stand-in change (32-bit register into the core, one compare): 96 flops, 496 patch cells and 85 repair cells added, 94 removed, 830 nets to route (249 with wires); detailed route stopped over the memory budget at 20% of the first pass (glibc allocator, 19.9 GB)"
eco-1,rockling_qrd,norm floor patch (eco/rtl.patch) on a copy of top-31,5_2_route,,,,,,,,,"101 flops, 548 patch cells and 27 repair cells added, 127 removed, 906 nets to route (331 with wires); detailed route stopped after 47 min in its third pass with DRT-1231 on a net the patch did not touch"
eco-2,rockling_qrd,norm floor patch on a copy of top-31 with the DRT-1231 retry and rebuilt nets,5_2_route,,,,,514,,,,"4 threads; router markers by pass 2979, 716, 666, 546, 530, 520, 514; stopped in the ninth pass; shorts of kept M2 wires with new cells and clock leaves routed again next to the rails"
eco-3,rockling_qrd,eco-2's global route at 8 threads,5_2_route,,,,,497,,,,"same markers as eco-2 pass for pass, then on: 2979, 716, 666, 546, 530, 520, 514, 513, 507, 502, 499, 497; about 2.5 min a pass from the third; stopped in the thirteenth pass by DRT-1231 on the SE pin of u_ingest.g_stage[1].u_stage.entries[1][2], another net the patch did not touch, and the run ended there"
eco-4,rockling_qrd,eco-2's global route with the non-default rule taken off the 105 kept nets that had one,5_2_route,,,,,242,,,,"7 threads; markers by pass 2794, 452, 409, 304, 289, 279, 267, 267, 267, 253, 253, 250, 246, 242, 242; stopped"
eco-5,rockling_qrd,eco-2's patch with the rule off kept nets and eco-2's 132 kept nets near new cells routed again,6_final,-294.1,,5.1,,0,,,,"6 threads for the route (20.5 min, markers 2618, 190, 104, 10, 6, 6, 0), 8 for the final steps; flow figures: setup -294.1 ps at SS on ahb_hwdata[19] to ahb_hrdata[0] (a base gate reused by its random-pattern value adds a path from an AHB input), hold +5.1 ps at FF; 575 cells added, 127 removed, 15 resized, 0 moved; 568 nets rerouted, 106 outside the changed set (trunk clock nets among them); slew up to 338.6 ps at new scan pins"
eco-6,rockling_qrd,patch with reuse by structure only on a copy of top-31 and eco-2's 132 kept nets,5_2_route,,,,,42,,,,"7 threads; 585 cells added (59 base gates reused), 148 removed, 913 nets changed; markers by pass 2636, 230, 188, 84, 53, 53, 42, 42, 42, 42; stopped: eco-2's kept-net list no longer matches the new cells' places"
eco-7,rockling_qrd,stage with kept nets over new cells found by the wires' shapes and every kept net held during the detailed route; copy of top-31,6_final,4.3,,6.3,,,,,,"8 threads; 442 kept nets over new cells, 1382 nets routed (770 with wires removed); first route stopped at its end with DRT-0300 (stored access points on held pins), then held route clean in 4.6 min (1329, 213, 109, 5, 1, 1, 0); 612 cells added, 148 removed, 22 resized, 0 moved, 0 nets rerouted outside the routed set; sign-off --only logic,layout,timing,goals,levels: routing fails on 50 corner-spacing and end-of-line misses between new and held wires, the rest passes (setup +4.26 ps, hold +6.32 ps)"
eco-8,rockling_qrd,eco-7's held route and an open round with the tree's rule off every net,6_final,,,,,0,,,,"8 threads; open round 32, 32, 32, 32, 0 markers in 15.1 min; the 105 nets with the rule written back without it (TAPER wires in the same places): 102 nets counted as rerouted outside the set"
eco-9,rockling_qrd,clock nets left out of the nets over new cells; obstructions for the rule's spacing around held nets from M4 up; open round with the rule off,6_final,3.2,,6.3,,0,,,,"8 threads; 423 kept nets over new cells, 914 obstructions; held round 1166, 141, 67, 9, 9, 0 in 6.2 min; open round 11, 11, 11, 11, 0 in 14.1 min; setup -103.1 ps at SS before the routed ECO (compare into u_score.partial_meets_floor), +3.17 ps after it (u_score.score[51])"
eco-10,rockling_qrd,eco-9's held route and an open round holding the 105 nets with the rule and their obstructions,5_2_route,,,,,,,,,"8 threads; 601 markers at 80% of the first pass (kept plain nets beside the trunk against the obstructions); stopped"
eco-11,rockling_qrd,the stage as committed: setup and hold repair on the legalized places; open round holding the 105 nets with the rule; setup step for capturing flops; copy of top-31,6_final,6.6,,6.3,,0,,,,"8 threads; 421 kept nets over new cells, 1361 nets routed (749 with wires removed); held round 1192, 174, 87, 9, 9, 0 in 5.9 min; open round 15, 15, 15, 0 in 14.7 min; setup step 3 flops to SLVT; routed ECO 2 hold and 23 setup swaps; 612 cells added, 148 removed, 20 resized, 0 moved; 740 nets rerouted, none outside the routed set"
eco-12,rockling_qrd,eco-9's route with the setup step,6_final,5.9,,6.3,,,,,,"4 threads for the final steps; setup step 4 flops to SLVT (u_score.partial_meets_floor, u_sequencer.state[1], u_score.score[51] and [50]); routed ECO 29 setup swaps"
top-32,rockling_qrd,30035fd (base top only; tile-26's views),6_final,2.9,,5.8,,,,,,"rebuild of the base top with the tree hook's pins sorted by name; 8 threads, 84 min; netlist equal to top-31's but for source paths, 3_place.odb byte-equal, 4_cts.odb differs (late buffers numbered by name); every component of the final DEF has top-31's name and place, 12 another Vt; wires differ; flow figures: setup -14.9 ps at SS and hold +2.1 ps at FF before the routed ECO, +2.9 and +5.8 ps after it (21 setup swaps), worst path u_score.quad[19] to u_score.score[51] with every data cell at SLVT"
eco-13,rockling_qrd,the ECO stage of 887d07f on top-32,6_final,4.7,,5.8,,0,,,,"8 threads; 421 kept nets over new cells, 1361 nets routed; held round 1258, 179, 91, 6, 6, 0 in 5.9 min; open round clean; 612 cells added, 148 removed, 21 resized, 0 moved; 784 nets rerouted, 44 of them outside the routed set (neighbours that the open round moved); setup step 4 flops to SLVT (u_score.score[51] at +1.92 ps before it); check-eco-frozen-table passes on the rebuilt base"
eco-14,rockling_qrd,eco-13's routed database with a setup step that also gave leaf buffers a slower Vt,6_final,10.3,,5.8,,0,,,,"8 threads for the final steps; 2 leaf buffers of u_score.scan_clk to RVT (u_score.score[51] +4.72 to +13.12 ps before the routed ECO); sign-off --only clocks,slack,electrical,frozen: frozen fails on clock_tree (the two buffers are base tree cells), slack and electrical pass; the leaf swaps were taken out of the stage"
eco-15,rockling_qrd,the ECO stage as committed on top-32,6_final,4.7,,5.8,,0,,,,"8 threads; attempt 1: held round clean, open round 12, 12, 12, 4 (x7), 7, 1, 1, 1 in 13.9 min with clknet_leaf_41_u_score.u_weight_gate.gated_clk short against new flop u_ahb_regs.config_floor[19]; that net routed again; attempt 2: held round 1252, 164, 96, 11, 9, 9, 0 in 5.5 min, open round 8, 8, 8, 0 in 12.9 min; setup step 4 flops to SLVT; routed ECO 2 hold and 23 setup swaps; 612 cells added, 148 removed, 0 moved; 743 nets rerouted, 1 outside the routed set; check-eco-frozen-table passes"
tile-27,qrd_tile,17e8473,6_final,6.4,,11.9,,0,4474.9,59.8,32064,"release run of release 1.4 (make signoff of 17e8473 from an empty build folder on a clean checkout); views, netlist and LEF equal to tile-26 (GDS and SPEF differ only in their dates); SIGNOFF PASS with --record and --release: 3.4755 mW on the workload (goal 3.6); clock skew 54.1 ps; port skew 27.3 ps; IR 0.15%"
top-33,rockling_qrd,17e8473,6_final,2.9,,5.8,0,0,6454.5,72.3,45248,"release run of release 1.4 (base top: release 1.3 rebuilt with the sorted tree hook); 2_floorplan.odb to 4_cts.odb, route guides, 5_2_route.odb, 6_final.odb, DEF and netlist byte-equal to top-32 (5_1_grt.odb differs in bytes); flow: setup -14.9 ps before the routed ECO, 21 setup and 4 hold swaps, port step 6 swaps; SIGNOFF PASS with --record and --release: setup +2.88 ps at SS (under the +5 ps kept), hold +5.81 ps; 61.40 mW on the workload with every tile at 4.4066 mW (own cells 3.94); clock skew 77.0 ps; port skew 33.7 ps; clock slew 52.4 ps; IR 0.27%"
eco-16,rockling_qrd,17e8473 (ECO stage on top-33),6_final,4.7,,5.8,,0,6530.2,72.3,45712,"release run of release 1.4 (the ECO'd top); every database from the patch to 6_final.odb byte-equal to eco-15; attempt 1: held round 1258, 179, 91, 6, 6, 0 in 5.1 min, open round 12, 12, 12, 4 (x7), 7, 1, 1, 1 in 13.3 min with 1 marker on kept net clknet_leaf_41_u_score.u_weight_gate.gated_clk, routed again; attempt 2: held round 1252, 164, 96, 11, 9, 9, 0 in 5.1 min, open round 8, 8, 8, 0 in 12.6 min; setup step 4 flops to SLVT; routed ECO 2 hold and 23 setup swaps, port step none; 612 cells added, 148 removed, 21 resized, 0 moved, 1503 nets rerouted; SIGNOFF PASS with --record and --release: setup +4.68 ps (under the +5 ps kept), hold +5.81 ps; 61.56 mW (own cells 4.10); clock skew 75.0 ps; port skew 29.9 ps; clock slew 52.4 ps; IR 0.28%; array skew 97.2 ps at SS and 55.1 at FF; every own check passes; make handoff passes"
tile-28,qrd_tile,39c2faa,6_final,6.4,,11.9,,0,4474.9,59.8,32064,"steps of make signoff on a clean checkout from an empty build folder (runs/reports/make_signoff_steps_eco17.txt); SIGNOFF PASS with --record and --release, and --record left runs/signoff.csv unchanged, so every recorded figure equals tile-27's; power-positions: u_tile1 4.4065 mW"
top-34,rockling_qrd,39c2faa,6_final,2.9,,5.8,0,0,6454.5,72.3,45248,"base top of the same steps; the flow printed top-33's figures (setup -14.9 ps before the routed ECO, 4 hold and 21 setup swaps, setup 2.9 ps, port step the same clock drivers); SIGNOFF PASS with --record (runs/signoff.csv unchanged) and --release"
eco-17,rockling_qrd,b074268 (ECO stage with the reset-crossing fix on top-34; layout at 39c2faa),6_final,4.6,,5.8,,0,6529.2,72.3,45700,"patch: 258 sinks changed, 569 cells with 101 registers, 152 removed, 75 base gates reused; attempt 1: held round clean, open round 7 markers in 23.9 min (kept net clknet_leaf_41_u_score.u_weight_gate.gated_clk short against u_ahb_regs.config_floor[16], bank0_rdata[41]/[62], net _05191_), 2 kept nets routed again; attempt 2: held round clean in 5.7 min, open round clean in 17.7 min; setup step 6 flops to SLVT; routed ECO 7 hold and 18 setup swaps, port step none; SIGNOFF FAIL with --record: equiv and rtl (u_ahb_regs.config_users[0..3] next state differs from the patched RTL: the stage kept the base's cone, equal over its random patterns; equiv also 3 ingest registers merged under other names), every other check passes: setup +4.58 ps, hold +5.81 ps, 61.56 mW (own 4.10), clock skew 75.8 ps, port skew 29.6 ps, IR 0.29%, frozen 0 changes, 604 added, 152 removed, 28 resized, 0 moved, 1575 nets rerouted, coverage 100% and 99.06%, mutants 28 of 30 and 16 of 20; own checks and make handoff pass (array skew 96.6 ps at SS); --release stopped"
eco-18,rockling_qrd,bd292a8 (ECO stage with the cone proof on top-34; sign-off at d05c02a),6_final,4.6,,5.8,,0,6528.1,72.3,45689,"patch: 2471 cone pairs proved, 4 not proved and changed (load of u_ahb_regs.config_users[0..3]), 262 sinks changed, 578 cells with 101 registers, 171 removed, 75 base gates reused, 86 merged registers written under the base's names (1_2_yosys_named.v); attempt 1: open round 10 markers with 3 kept nets, routed again; attempt 2 clean (held round 6.2 min, open rounds 21.9 and 19.6 min); setup step 5 flops to SLVT; routed ECO 7 hold and 27 setup swaps, port step none; SIGNOFF PASS with --record (30 checks; equiv 6933 of 6933 in 580 s, rtl 7759 of 7759): setup +4.60 ps (under the +5 ps kept), hold +5.81 ps; 61.56 mW (own cells 4.10); clock skew 76.3 ps; port skew 30.0 ps; IR 0.28%; 612 added, 171 removed, 33 resized, 0 moved, 1599 nets rerouted; check-gatesim-eco 48 of 48; own checks and make handoff pass (array skew 97.2 ps at SS, 55.1 at FF; SLVT 9.7%)"
tile-29,qrd_tile,bcc3618,6_final,6.4,,11.9,,0,4474.9,59.8,32064,"release run of release 1.5 (make signoff of bcc3618 from an empty build folder on a clean checkout); every database from 1_synth.odb to 6_final.odb byte-equal to tile-28; SIGNOFF PASS with --record (runs/signoff.csv rows unchanged) and --release: setup +6.39 ps (output return_out_data[28]), hold +11.93 ps, 3.4755 mW; clock skew 54.1 ps; port skew 27.3 ps; IR 0.15%"
top-35,rockling_qrd,bcc3618,6_final,2.9,,5.8,0,0,6454.5,72.3,45248,"base top of the release run of release 1.5; every database byte-equal to top-34 but 5_1_grt.odb (differs in bytes); SIGNOFF PASS with --record (runs/signoff.csv rows unchanged) and --release: setup +2.88 ps, hold +5.81 ps, 61.40 mW (own cells 3.94), clock skew 77.0 ps, port skew 33.7 ps, IR 0.27%"
eco-19,rockling_qrd,bcc3618 (ECO stage on top-35),6_final,4.6,,5.8,,0,6528.1,72.3,45689,"ECO'd top of the release run of release 1.5; every database from the patch to 6_final.odb byte-equal to eco-18; SIGNOFF PASS with --record (30 checks) and --release (31): setup +4.60 ps, hold +5.81 ps, 61.558 mW (own cells 4.098), clock skew 76.3 ps, port skew 30.0 ps, clock slew 52.4 ps, IR 0.28%; 612 added, 171 removed, 33 resized, 0 moved, 1599 nets rerouted; lines 100%, branches 99.06%, mutants 28 of 30 and 16 of 20; own checks and make handoff pass (flat timing 65472 endpoints within 10 ps); check-gatesim-eco (script of d05c02a, run after make signoff) 48 of 48"
