run,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,utilization_pct,hold_within_5ps,data_nets_70_90ps,slvt_pct,flops,note
slice-1,rmu_slice,place,-221.2,-382258.5,1.4,not run,n/a at placement,3176.9,23101,53.1,12,4,17.6,3087,first slice RTL; repair_design only at placement
slice-2,rmu_slice,place,-5.3,-57.5,5.2,0,n/a at placement,2891.5,20458,49.6,0,2,18.0,3089,slice RTL of 01:02; setup repair at placement (worst 10%)
walker-1,rmu_walker,place,46.0,0.0,-12.1,0,n/a at placement,3451.0,24735,47.2,320,13,16.0,3314,first walker RTL; core 114.2 x 90.7 at growth 1.45
slice-3,rmu_slice,place,7.6,0.0,2.2,0,n/a at placement,2840.7,19977,48.9,1,5,11.5,3089,core 178.2 x 98.0 for a 2.2:1 top; RTL of 01:28
walker-2,rmu_walker,place,30.1,0.0,-12.2,0,n/a at placement,3437.8,24663,50.5,376,15,16.0,3314,"core 98.6 x 98.0, growth 1.32"
slice-4,rmu_slice,place,11.2,0.0,-1.4,0,n/a at placement,2425.5,16987,49.7,12,4,11.0,2592,scan enable tree at stitch; slice RTL with clock gates
walker-3,rmu_walker,place,-0.4,-0.4,-13.3,0,n/a at placement,3065.5,19387,52.2,420,22,10.6,3641,scan enable tree at stitch; walker RTL with clock gates
slice-5,rmu_slice,place,57.1,0.0,-0.6,0,n/a at placement,2149.3,14936,49.9,5,8,10.0,2381,scan_en and test_mode timed from the clock edge
walker-4,rmu_walker,place,42.8,0.0,-13.3,0,n/a at placement,3066.5,19395,52.2,418,24,10.6,3641,scan_en and test_mode timed from the clock edge
top-2,rmu_top,place,-4.7,not recorded,not judged,congestion 1.11 at the placement report,n/a at placement,80910 (with partitions),about 38600,70 (with partitions),not recorded,not recorded,not recorded,11466,"24 scan chains, scan enable tree; partitions as placed views with 20 search-table entries"
slice-6,rmu_slice,place,41.5,0.0,-0.9,0,n/a at placement,2154.7,14955,50.0,11,11,9.2,2381,committed RTL of 06:00; json file list; final of this session
walker-5,rmu_walker,place,92.0,0.0,-13.0,0,n/a at placement,3068.2,19479,52.3,360,28,9.7,3641,committed RTL of 06:00 (41-bit line address); final of this session
top-3,rmu_top,place,-2.2,-3.6,-2.0,68200,n/a at placement,8228.3,47883,70.9,65,194,5.6,11461,"top cells only; 12 chains of its own flops, soft blockages in the channels; ptw_ port buffers detour across the walker"
top-4,rmu_top,place,-4.7,-7.9,1.5,309,n/a at placement,8193.4,47407,70.8,81,225,5.6,11461,top cells only; walker 6 um in from the east edge over a strip of port buffers
slice-7,rmu_slice,final,met (no setup miss after the tree),0.0,-2.3 (signoff FF),0,0,not recorded,not recorded,not recorded,not recorded,not recorded,not recorded,2381,first routed slice; signoff failed on scan enable names and SRAM clock slew
walker-6,rmu_walker,cts (failed),not recorded,not recorded,-52.7 at the stop,not run,not run,not recorded,not recorded,not recorded,2366 below 10 ps,not recorded,not recorded,3641,RSZ-0060 after 4271 hold buffers; scan_in[0] had no port buffer
walker-7,rmu_walker,route (stopped),1.7 after the tree,0.0,5.0 after the tree,112 (failed GRT),not run,not recorded,not recorded,not recorded,not recorded,not recorded,not recorded,3641,global route overflow at the south-east corner; 3327 hold buffers
walker-8,rmu_walker,route (stopped),not recorded,not recorded,not recorded,0 (GRT passed),stopped in DRT,not recorded,not recorded,not recorded,not recorded,not recorded,not recorded,3641,pins 12 um clear of the south-east corner; stopped for the fixes of slice-7
slice-8,rmu_slice,final (GDS),no setup miss after the tree,0.0,met in the flow (margin 8 ps),0,0,2361.1,18623,50.8,"2 (FF, signoff parasitics)","13 (SS, signoff parasitics)",7.6,2381,own clock drivers at the SRAMs and the port; 631 hold buffers (2.1% of cell area)
walker-9,rmu_walker,final (GDS),no setup miss after the tree,0.0,met in the flow (margin 8 ps),0,0,3553.1,25600,57.5,"13 (FF, signoff parasitics)","80 (SS, signoff parasitics)",7.8,3641,4048 hold buffers (8.3% of cell area); no signoff run yet
top-5,rmu_top,place (trial),not recorded,not recorded,not recorded,not recorded,n/a at placement,not recorded,not recorded,65.1 (with partitions),not recorded,not recorded,not recorded,11461,"trial on the placed views of slice-6 and walker-5; 2.2:1 outline, floorplan check passes"
walker-10,rmu_walker,signoff (walker-9 layout),-3.7,-3.7,-1.0,n/a,0 (signoff),3520.7,24489,57.5,13,80,8.1,3641,"first full signoff run: structure (reserved entry bits, now allowed), slack (one setup and one hold path) and record failed"
walker-11,rmu_walker,signoff (walker-9 layout),-3.7,-3.7,-1.0,n/a,0 (signoff),3520.7,24489,57.5,13,80,8.1,3641,"full signoff run with --record: SIGNOFF OPEN, slack on the pending list"
walker-eco-1,rmu_walker,ECO (stopped),-3.7 before,,-1.0 before,n/a,stopped in detailed routing,,,,,,,,ECO from a loaded database; the router routed every net again; taken out of the flow
slice-eco-1,rmu_slice,route with ECO (copy),15.5,,4.1,n/a,0,,,,,,,,"ECO in the router session on a copy of the slice: 5 clock drivers upsized, 2 hold buffers; not used for the slice"
top-6,rmu_top,cts (stopped),-263 (trial),,-802 (trial),n/a,n/a,,,,,,,11461,"on the routed partitions; DPL-0036 after the tree, then 12,474 hold endpoints; AXI clock and H-tree detours found"
top-7,rmu_top,place (stopped),,,,,,,,,,,,,stopped: its make began routing the slice again (a new file among the route inputs)
top-8,rmu_top,route (stopped in global routing),-59.7 (after the tree),,met in the flow (margin 8 ps),9826 at pass 20 (spine 7931),not routed,,,,,,,,"clock trunk by hand; 10,892 hold buffers in the tree step; spine overflow"
top-9,rmu_top,route (stopped in global routing),-66.3 (after the tree),,met in the flow (margin 8 ps),1451 at pass 20 (east strip and over the walker),not routed,,,,,,,,"56 um spine: spine overflow gone; 9,946 hold buffers; east strip and AXI ports overflow"
top-10,rmu_top,"route (global routing failed, GRT-0116)",-42.9 (after the tree),,"-223.1 (flow, AXI scan path, both corners loaded)",266 (AXI ports at the walker north-west corner),not routed,,,,,,,,16 um east strip: east-strip overflow gone
top-11,rmu_top,"route (global routing failed, GRT-0116)",-187.3 (after the tree),,met in the flow (margin 8 ps; AXI clock at the slow latency at FF),122 (AXI nets at the walker's north corners),not routed,,,,,,,,"AXI pins on M7 over the walker, their cells below it; M7 over a partition full to the global router (probe)"
walker-eco-2,rmu_walker,route with ECO (copy),2.5 (own extraction),,4.9 (own extraction; -1.0 before),0,0,,,,,,,,"ECO in the router session on a copy of the walker, four cores: 1 Vt swap, 13 hold buffers; not used yet"
top-12,rmu_top,route and final (0 router violations),"-9.9 (signoff, SS)",,"-27.5 (signoff, FF; 540 endpoints)",0,0 (router; signoff drc passes),9313.1,56935,56.9,859 (FF),514 (SS),5.2,,"routed and GDS; AXI pins above the east strip; flow without the AXI clock; complete signoff run: 22 checks pass; gate simulation, power and IR fail in the simulator build (run gatesim-1)"
gatesim-1,rmu_top,gate simulation of the final netlist (investigation),,,,,,,,,,,,,"signoff's Verilator build leaves the top's logic from bench inputs unevaluated; -fno-life passes 24 of 24 in the own check"
top-eco-1,rmu_top,route with ECO (copy),"-360.4 after the ECO, -25.6 before (own extraction, slow)",-57331.3,"+0.9 after the ECO, -27.5 before (own extraction, fast)",0,0 (router),,,,,,,,"ECO in the router session on a copy: 297 slew buffers (HB1xp67 among them: the session lacked the dont-use list), 348 hold buffers, 9 clock buffers upsized; not used"
slice-9,rmu_slice,final (GDS) and signoff,"+26.3 (signoff, SS)",,"+3.0 (signoff, FF)",0,"0 (router); signoff routing, drc and lvs fail: patches dropped by the ECO's extraction",2290.4,16151,52.0,not recorded,not recorded,8.7,2381,"core 156.49 um for 52%; 669 hold buffers (2.13%); ECO upsized 4 clock buffers; die 15,753 um2; IR 0.64%, 54.6 mW"
walker-12,rmu_walker,final (GDS),"+36.0 (ECO extraction, SS)",,"+5.2 (ECO extraction, FF)",0,0 (router),3457.1,23139,53.3,not recorded,not recorded,8.6,3641,"core 93.64 um for 54%; scan chains by clock gate: 2,391 hold buffers (5.05%, 4,048 in walker-9); not signed off (patches dropped as in slice-9)"
gatesim-2,rmu_top,"signoff gatesim, power, ir on the layout of top-12",,,,,,,,,,,,,"west sender calls the scoreboard first: gatesim 24 of 24, power 56.97 mW; IR 3.19% VDD, 5.15% VSS at the register files"
flat-2,rmu_top,"flat timing and port-register skew (own scripts, A0 layouts)","-33.8 (flat, func SS)",,"-27.5 (flat, FF; 831 endpoints in func)",,,,,,,,,,"one SPEF joined across the partition edges: 0 loaded nets without parasitics (4,406 before); port-register skew 126.2 ps at SS on the top, slice 8.0 ps, walker 23.7 ps"
handoff-1,all,"hand-off views of the A0 layouts (slice-8, walker-9, top-12)",,,,,,,,,,,,,"36 files with a MANIFEST; partition views read up to 43.6 ps better than flat timing across their edges"
top-13,rmu_top,"route (stopped in global routing)","+10.2 (after the tree)",,"met in the flow (margin 8 ps)","400 at pass 25 (spine over the egress queues)",not routed,,,,,,,,"clock groups balanced from 131.5 to 21.9 ps with 21 delay stages; 934 hold buffers in the tree step (6,044 in top-12); chains by clock gate overflowed the spine"
b0-trial-1,rmu_slice,"B0 ECO to GDS (trial, A0 layout of slice-8)","+11.8 (signoff, SS)",0.0,"+4.0 (signoff, FF, 10 ps uncertainty)",n/a,0 (router; signoff drc passes),2297.4,,,,0 over 70 ps,,,"58 slew and 35 hold buffers, 7 resized (5 Vt swaps after routing): 0.62% of instances; the walker's round was stopped in detailed routing"
slice-10,rmu_slice,final (GDS) and signoff,"+26.3 (signoff, SS)",,"+3.0 (signoff, FF)",0,0 (router; signoff routing and drc pass),2290.4,16151,52.0,"6 (FF, signoff parasitics)","7 (SS, signoff parasitics)",8.7,2381,"as slice-9 with the ECO's extraction in a session of its own: SIGNOFF PASS (29 checks); die 15,753 um2"
b0-1,rmu_slice,"B0 ECO to GDS and signoff (A0 layout of slice-10)","+26.3 (signoff, SS)",,"+1.3 (signoff, FF, 10 ps uncertainty)",n/a,0 (router; signoff routing and drc pass),,,,,0 over 70 ps (worst 68.8),,,"SIGNOFF PASS rmu_slice_b0; 71 of 16,155 instances changed (0.44%): 65 hold and slew buffers, 6 resized"
walker-13,rmu_walker,final (GDS) and signoff,"+37.2 (signoff, SS)",,"+5.2 (signoff, FF)",0,0 (router; signoff routing and drc pass),3457.1,23139,53.3,"0 (FF, signoff parasitics)","101 (SS, signoff parasitics)",8.6,3641,"SIGNOFF FAIL on electrical only: 3 pins over 90 ps on two port nets (ptw_req_line[11] 109.3 ps); die 9,490 um2"
walker-14,rmu_walker,final (GDS) and signoff,"+39.6 (signoff, SS)",,"+5.2 (signoff, FF)",0,0 (router; signoff routing and drc pass),3458.6,23154,53.3,"0 (FF, signoff parasitics)","92 (SS, signoff parasitics)",8.5,3641,"as walker-13 with the routing ECO's slew step (15 buffers half-way along nets over 81 ps on the extraction): SIGNOFF PASS (28 checks); die 9,490 um2"
slice-11,rmu_slice,final (GDS) and signoff,"+26.3 (signoff, SS)",,"+3.0 (signoff, FF)",0,0 (router; signoff routing and drc pass),2290.4,16151,52.0,"6 (FF, signoff parasitics)","7 (SS, signoff parasitics)",8.7,2381,"route stage again with the ECO's slew step, which found no net over 81 ps on the extraction: every figure as slice-10; SIGNOFF PASS (28 checks)"
b0-2,rmu_slice,"B0 ECO to GDS and signoff (A0 layout of slice-11), with the slew step by the extraction","+26.4 (signoff, SS)",,"+1.3 (signoff, FF, 10 ps uncertainty)",n/a,0 (router; signoff routing and drc pass),2302.3,,,,0 over 70 ps (worst 67.7),,,"SIGNOFF PASS rmu_slice_b0; 132 of 16,155 instances changed (0.82%): 129 added, 3 resized; signoff frozen: 2 moved, 283 nets rerouted"
b0-2,rmu_walker,"B0 ECO round (A0 layout of walker-14), stopped in detailed routing",,,,n/a,"1,654 after ten passes (not converging)",,,,,"92 over 70 ps before the round",,,"598 cells changed in the round (2.6%): 288 repair_design buffers, 128 slew-step buffers, hold buffers; no database written"
top-14,rmu_top,final (GDS) and signoff,"+0.1 (signoff, SS)",,"-6.0 (signoff, FF, 15 endpoints)",0,0 (router; signoff routing and drc pass),9360.1,57826,56.5,"49 (FF, signoff parasitics)","286 (SS, signoff parasitics); 90 pins over 90 ps (signoff)",5.0,,"SIGNOFF FAIL: hold at FF (15 endpoints), electrical (90 pins), IR 4.16%/3.78%; port skew, TT clock slew, output hold and setup now met; partitions of slice-11 and walker-14 in signoff; die 147,516 um2"
flat-3,all,"flat timing on one joined SPEF (slice-11, walker-14, top-14)","-7.5 (func, SS)",,"-6.0 (FF, both modes)",n/a,n/a,,,,,,,,"every loaded net annotated; setup at u_slice2/sd_ack/SI behind a long top scan net; walker hold -1.1 ps inside the hierarchy"
handoff-2,all,"hand-off A0 and partition views against flat timing (slice-11, walker-14, top-14)",,,,n/a,n/a,,,,,,,,"36 files, MANIFEST check passes; views read up to 52.1 ps better than flat (slice input setup at SS)"
b0-guides-trial,rmu_slice,"B0 round with the guides of untouched nets cleared before detailed routing (scratch, two cores, A0 layout of slice-10)",,,,n/a,"34 after seven passes (stopped)",,,,,,,,"untouched nets kept their wires (118,338 um against 118,116) but each pass cost as much as a full one (16.4 CPU-min against 18.5); not used (run b0-2, its record)"
ir-probe-1,rmu_top,"IR probe of the grid on the floorplan (partitions power at the bump points, scripts/probes/ir_partitions.tcl)",,,,n/a,n/a,,,,,,,,top-14 grid 4.14% VDD; partitions own M7 with the 12.5 um mesh 3.03%/3.28%; 4 um mesh 1.37%/1.45% (taken for top-15)
b0-3,rmu_walker,"B0 round without repair_design, slew step at 66.5 ps (walker-14)",,,"-2.2 before (own extraction, FF)",n/a,"2,111 after five passes (stopped, no database)",,,,,,,,"295 slew buffers and 155 hold buffers, 451 cells changed; routing stalled as in b0-2"
b0-4,rmu_walker,"B0 round, slew step at 70 ps, hold to 2 ps (walker-14)",,,,n/a,stopped: DRT-1231 on u_response.line_data[342] SE pin,,,,,,,,"137 cells changed; the DRT-1231 handler read no pin from the Tcl error, which holds only the message number"
b0-5,rmu_walker,B0 round to GDS and signoff (walker-14),"+37.1 (signoff, SS)",,"+2.2 (signoff, FF, 10 ps uncertainty)",n/a,"0 (router, 17 passes)",,23156,,,,,,"151 of 23,156 instances changed (0.65%); SIGNOFF FAIL on electrical only: 23 pins of six register-driven nets at 70.1 to 70.6 ps (limit 70)"
top-15,rmu_top,"route (stopped in the routing ECO; no final, no signoff)","-137.5 before the ECO, -123.4 after its repair (own extraction, SS; u_slice1/scan_in[0])",,"-0.5 before the ECO, +5.0 after its repair (own extraction, FF)",0 first route; 7 GCells by 1 after repair (carried into detailed routing),"0 (router, 13 passes, 184 min)",,,,,,,,"partitions own M7 grids and a 4 um M8/M9 mesh (probe ir-probe-1), channel mouths open to buffers, clock port relay, routing ECO at the top; the scan ports buffers in the mouth drive the blocked channel, hence the setup miss"
b0-6,rmu_walker,B0 round with the slew step at 68.6 ps (walker-14); stopped in detailed routing,,,,n/a,"27 after about 35 passes (stopped, no database)",,,,,,,,"186 cells changed, 372 nets rerouted; converged far slower than b0-5 (5099, 2224, 1815, 1068 ...)"
b0-7,rmu_walker,B0 round to GDS and signoff (walker-14),"+37.1 (signoff, SS)",,"+2.2 (signoff, FF, 10 ps uncertainty)",n/a,"0 (router, 17 passes); signoff drc pass",,23156,,,,,,"173 of 23,156 instances changed (0.75%: 136 added, 37 resized); touch-up swapped 39 drivers, 22 of them registers; worst data slew 69.73 ps (signoff); SIGNOFF PASS rmu_walker_b0"
b0-8,rmu_slice,"B0 round to GDS and signoff (slice-11), current B0 scripts","+26.4 (signoff, SS)",,"+1.3 (signoff, FF, 10 ps uncertainty)",n/a,"0 (router, 6 passes); signoff drc pass",,16155,,,,,,"132 of 16,155 instances changed (0.82%: 129 added, 3 resized), as in b0-2; worst data slew 67.7 ps; SIGNOFF PASS rmu_slice_b0"
flat-4,rmu_top,"flat timing (slice-11, walker-14, top-16)","-43.8 (func, SS, u_slice2 scan input flop)",,"-2.2 (func, FF, inside the walker)",n/a,,,,,,,,,"one SPEF joined across the partition edges, 2,733 nets joined, 0 loaded nets without parasitics; top own hold +2.8 ps"
top-16,rmu_top,"flow to GDS and signoff (slice-11, walker-14)","-20.8 (signoff, SS; 2 endpoints, u_slice2/scan_in[2])",,"+2.8 (signoff, FF)",0 (first route and after repair),"0 (router, 8 passes, 90.4 min at 12 cores; ECO 6 passes); signoff drc pass",9363.1,57788,56.5,5,293,5.3,,"SIGNOFF OPEN: setup and 34 slew pins over 90 ps (scan output, irq and AXI ports) listed; IR 1.41%/1.45%, port skew 47.2 ps, power 275.4 mW; west slices scan ports in the west strip, channel mouths for the clock port buffer only"
handoff-3,rmu_top,"hand-off A0 and partition views against flat timing (slice-11, walker-14, top-16)",,,,n/a,,,,,,,,,"36 files present; 24 comparisons, largest difference 41.7 ps (walker input setup at SS), view better in 20"
channel-probe-1,rmu_top,design probe on the final layout of top-16 (placement parasitics),"-106.7 before, +49.6 after at the u_slice2/3 scan inputs (estimates)",,,n/a,,,,,,,,,124 stacked chain buffers of the middle channel scan nets removed and the nets rebuffered with 40; scan_out port slew still 249 ps with no buffer in the channel
top-17,rmu_top,"closure ECO on the routed database of top-16 (flow-rmu_top-eco), 127.4 min; final stage; signoff --only slack,electrical","+14.8 (signoff slack check alone, SS; -20.8 in top-16)",,"+4.2 (signoff slack check alone, FF)",n/a,"router: 25318, 4752, 3891, 153, 24, 12, 12, then 0 after one stubborn-tile pass (every net routed again from its guides)",,,,,,,,"partial signoff: slack met (only the stale pending row failed, removed), 10 slew pins over 90 ps at SS (worst scan_out[23] 190.3 ps, top chain ports in the middle channel); 124 stacked chain buffers of 16 channel scan nets replaced by repeaters every 50 um (34 new cells in the channels), 100 repeaters in all, 2 clock buffers upsized and one added; eight earlier starts stopped (segfault, GRT-0703, EST-0104, channel halo, DRT-1231 three times); full signoff not run"
top-18,rmu_top,"closure ECO again on the routed database of top-16 (repeaters in order, every channel port net, strip paths), 126.0 min; final stage 7.9 min; full signoff","+0.6 (signoff, SS, output scan_out[8]; +18.1 internal)",,"+3.2 (signoff, FF)",n/a,"router: 24908, 4772, 3892, 184, 12, 7, 7, 0 (every net routed again from its guides); signoff drc pass",9367.3,57795,56.5,7,303,5.2,,"SIGNOFF PASS (29 passed); worst data slew 87.2 ps at SS, IR 1.41%/1.45%, port skew 46.9 ps at SS, 275.4 mW; 124 repeaters (56 new cells in the channels, none moved over 5 um by legalisation); own checks: cell mix, channels (11.90 um), cell count (145,553), scan 32/32 and IR split (2.006%/2.091%) pass; clock slew fails (64.5 ps at SS at the clock port buffer at the channel north end)"
flat-5,rmu_top,"flat timing on one joined SPEF (slice-11, walker-14, top-18)","+0.5 (func SS, scan_out[8])",,"-3.2 (FF, walker registers behind ptw_rsp_data; top own +3.2)",n/a,,,,,,,,,"FAIL on hold only: 53 endpoints in func and 31 in shift at FF at the walker's response registers (u_response.line_data) on paths from the top's ptw_rsp_data ports, whose budget counts from a top register clocked 60 ps earlier; setup met (flat-4: -43.8 ps)"
b0-9,rmu_top,"B0 round on top-18, two starts, no database","+2.0 (round estimate after repair, second start)",,"+1.0 (round estimate after repair, second start)",n/a,"not routed (second start killed by the OOM killer 7.6 min into the first pass, 27.7 GB, beside the A0 signoff run)",,,,,,,,"first start at 5% slew and 5 ps hold margins: 620 slew buffers and 1267 hold buffers, 1905 changed cells, over 3% (about 1,730), stopped; second at 2% and 1 ps: 377 slew and 32 hold buffers, 16 resized, 423 changed (0.7%)"
handoff-4,rmu_top,"hand-off A0 and partition views against flat timing (slice-11, walker-14, top-18)",,,,n/a,,,,,,,,,"36 files present; 24 comparisons, largest difference 40.9 ps (walker input setup at SS), view better in 23"
closure-trial-1,rmu_top,"closure ECO with RMU_CLOSURE_TRIAL=1 in its own work folder, stopped after global routing (record: top-18)","-73.3 (global-route estimates, every net; not a layout figure)",,-34.4 (global-route estimates with the clock nets estimated; not a layout figure),n/a,,,,,,,,,"0 of 147 repeaters moved over 5 um by legalisation, 0 data nets over 81 ps on global-route estimates; showed the east-channel chain ports routed 220 um through the spine, hence the mouth rule of top-18"
slew-probe-1,rmu_top,"design probe on the final layout of top-17 with signoff SS parasitics (record: top-17, The ten pins)",,,,n/a,,,,,,,,,"the ten pins over 90 ps read with net, driver and places; traced to reversed repeaters on port-driven nets, the halo rule on scan_out[22] to [25], and repeaters moved off partitions"
b0-10,rmu_top,"B0 round to GDS and signoff (top-18, B0 partitions of b0-8 and b0-7), every signal net routed again","-2.9 (signoff, SS, output scan_out[11]; +3.2 inside on the round extraction)",,"-1.0 (signoff, FF, 10 ps uncertainty, 4 endpoints)",n/a,"0 (router, 9 passes, 130.8 min); signoff drc pass",,57802,,,,,,"522 of 57,802 instances changed (0.90%: 437 added, 85 resized); first start (only changed nets routed again) stopped after DRT-1231 three times; SIGNOFF FAIL rmu_top_b0 on slack and electrical (74 pins over 70 ps at SS, worst 89.5 ps); own B0 checks: clock slew 64.4 ps and flat timing (hold -7.5 ps, setup -3.1 ps) miss, the rest pass"
handoff-5,rmu_top,"hand-off B0 and partition views against flat timing under the B0 constraints (b0-8, b0-7, b0-10; record: b0-10)",,,,n/a,,,,,,,,,"42 files present; 24 comparisons, largest difference 40.9 ps (walker input setup at SS), view better in 23; walker input hold at FF +2.0 ps in the view, -7.5 ps flat"
xcheck-1,rmu_top,"four-state simulation of the RTL after reset (make -f scripts/targets/targets.mk check-x, Icarus, at commit 9e16109)",,,,n/a,,,,,,,,,"PASS: 0 unknown samples of the control outputs in 1200 cycles; 8 headers translated, 8 table lines read"
b0-11,rmu_slice,"B0 round to GDS and signoff on slice-11 (constraints after the extraction, new nets estimated, input port nets over 56 ps buffered; commit 1c141d2)","+27.4 (signoff, SS)",,"+5.0 (signoff, FF, 10 ps uncertainty)",n/a,signoff drc pass,,16336,,,,8.6,,"SIGNOFF PASS rmu_slice_b0; 188 of 16,155 instances changed (1.16%: 185 added, 3 resized); worst data slew 68.4 ps at SS; earlier starts routed fill_entry[54] to 72.0 ps; own B0 checks pass (clock slew 55.9 ps, port skew 11.4 ps)"
b0-11,rmu_walker,"B0 round to GDS and signoff on walker-14 (constraints after the extraction, new nets estimated; commit ed3637b)","+25.5 (signoff, SS)",,"+1.9 (signoff, FF, 10 ps uncertainty)",n/a,"0 (router, 13 passes); signoff drc pass",,23251,,,,8.6,,"SIGNOFF PASS rmu_walker_b0; 128 of 23,156 instances changed (0.55%: 97 added, 31 resized); worst data slew 69.27 ps at SS; own B0 checks pass (clock slew 52.8 ps, port skew 12.5 ps)"
top-19,rmu_top,"closure ECO again (commit ed3637b): clock port buffer in the mouth with a repeater, walker input hold with 15 ps pin uncertainty, constraints read after the extraction; final; signoff","+13.4 (signoff, SS, output scan_out[9]; +19.8 inside)",,"+3.8 (signoff, FF)",n/a,"0 (router, 8 passes, 107.1 min); signoff drc pass",9393.8,58169,56.6,5,304,5.2,,"SIGNOFF PASS rmu_top; worst data slew 87.2 ps, IR 1.41/1.45%, port skew 47.6 ps, 275.4 mW; 381 hold buffers at the walker inputs; own checks pass (clock slew 55.6 ps, IR split 2.001/2.091%, scan 32/32, channels, cell count 145,927); flat timing fails on setup (flat-6)"
flat-6,rmu_top,"flat timing on the layouts of slice-11, walker-14 and top-19 (record: top-19)","-11.9 (func SS, u_walker/u_read.ptw_req_line[26] from ptw_req_ready; 3 endpoints)",,"+3.8 (FF, both modes)",n/a,,,,,,,,,FAIL: hold now met (flat-5: -3.2 ps); setup misses behind a hold buffer that the closure ECO put on ptw_req_ready under the walker pin uncertainty
handoff-6,rmu_top,"hand-off A0 and partition views against flat timing (slice-11, walker-14, top-19)",,,,n/a,,,,,,,,,"36 files present; 24 comparisons, largest difference 40.8 ps (walker input setup at SS), view better in all 24; walker input hold at FF +15.1 ps in the view, +6.6 ps flat"
closure-trial-2,rmu_top,"closure ECO trial (RMU_CLOSURE_TRIAL=1, own work folder) with the clock port buffer at the port x (record: top-19)",,,,n/a,,,,,,,,,legalisation moved the clock port buffer back 101.7 um (inside a partition halo); clock port buffer input 109.7 ps on global-route estimates; not a layout figure
closure-trial-3,rmu_top,closure ECO trial with the constraints read after the extraction and the buffer on the channel middle line (record: top-19),,,,n/a,,,,,,,,,"a first start stopped on the SDC overwriting the script variable core; then 0 of 121 repeaters moved over 5 um, relay input 63.4 ps on global-route estimates (hence the half-way repeater); not a layout figure"
top-19-start-1,rmu_top,closure ECO full start at commit ed3637b before its last fix (record: top-19),,,,n/a,,,,,,,,,stopped after legalisation: insert_buffer made the repeater name unique and the script looked it up by the requested name; no database
top-19-start-2,rmu_top,closure ECO full start (record: top-19),,,,n/a,,,,,,,,,"killed by the kernel OOM killer 49.6 min in, router pass 2, 28.7 GB, with the partitions B0 rounds and probes beside it; no database"
b0-11-slice-start-1,rmu_slice,B0 round on slice-11 before the port-net step (record: b0-11),,,,n/a,,,,,,,,,"149 cells changed; fill_entry[54] routed to 72.0 ps (59.3 ps on the A0 extraction), which the touch-up cannot mend; not signed off"
b0-11-slice-start-3,rmu_slice,B0 round on slice-11 with input port nets buffered from 60 ps (record: b0-11),,,,n/a,,,,,,,,,186 cells changed; fill_entry[54] at 72.0 ps again; hence 56 ps; not signed off
top-20,rmu_top,closure ECO again (commit 6382f6e): hold margin of 10 ps on the ptw_rsp input ports alone (minimum input delay) in place of the walker clock pin uncertainty; final; signoff,"+13.3 (signoff, SS, output scan_out[9]; +19.1 inside)",,"+4.5 (signoff, FF)",n/a,"0 (router, 8 passes, 115.8 min); signoff drc pass",9393.7,58168,56.6,3,302,5.2,,"SIGNOFF PASS rmu_top; worst data slew 87.2 ps, IR 1.41/1.45%, port skew 47.4 ps, 275.4 mW; 380 hold buffers from the closure repair, none added on ptw_req_ready; own checks pass (clock slew 55.7 ps, cell mix, scan 32/32, channels 11.90 um, IR split 2.001/2.091%, cell count 145,926); flat timing passes (flat-7)"
flat-7,rmu_top,"flat timing on the layouts of slice-11, walker-14 and top-20 (record: top-20)","+13.1 (func SS, scan_out[9])",,"+2.2 (FF, func; u_walker/u_read.sent_valid)",n/a,,,,,,,,,"PASS in both modes at SS and FF; 2,733 nets joined, 0 loaded nets without parasitics; flat-6 missed setup by 11.9 ps at u_read.ptw_req_line[26], now +14.5 ps"
handoff-7,rmu_top,"hand-off A0 and partition views against flat timing (slice-11, walker-14, top-20)",,,,n/a,,,,,,,,,"36 files present; 24 comparisons, largest difference 40.7 ps (walker input setup at SS), view better in all 24; walker input hold at FF +10.4 ps in the view, +2.2 ps flat; walker input setup at SS +55.2 view, +14.5 flat"
b0-12,rmu_slice,"B0 round again on slice-11 (commit 6382f6e, round script changed for the top only); signoff again","+27.4 (signoff, SS)",,"+5.0 (signoff, FF, 10 ps uncertainty)",n/a,signoff drc pass,,16336,,,,8.6,,"SIGNOFF PASS rmu_slice_b0; same 6_final.odb as b0-11 (SHA-256); 188 of 16,155 instances changed (1.16%); worst data slew 68.4 ps"
b0-12,rmu_walker,"B0 round again on walker-14 (commit 6382f6e, B0_PORT_SLEW 56 ps); signoff again","+25.5 (signoff, SS)",,"+1.9 (signoff, FF, 10 ps uncertainty)",n/a,signoff drc pass,,23251,,,,8.6,,"SIGNOFF PASS rmu_walker_b0; same 6_final.odb as b0-11 (SHA-256); 128 of 23,156 instances changed (0.55%); worst data slew 69.27 ps"
b0-12,rmu_top,"B0 round on top-20 (commit 6382f6e): hold margin of 12 ps on the ptw_rsp ports, every signal net routed again; touch-up; final; signoff","+3.4 (signoff, SS; outputs +14.1)",,"+0.5 (signoff, FF, 10 ps uncertainty)",n/a,"0 (router, 10 passes, 172.9 min); signoff drc pass",,58959,56.6,,,5.3,,"SIGNOFF FAIL rmu_top_b0: IR drop VDD 2.035% (at most 2), 11 pins over 70 ps at SS (worst place39633/A 74.6 ps, open), slack failed only on two stale pending rows of b0-10; 866 of 58,175 instances changed (1.49%); 175 hold buffers; own B0 checks: cell mix, channels, scan 32/32, clock slew 55.3 ps, port skew 48.7 ps, IR over the levels 2.63/2.09% pass; flat timing fails (hold -2.1 ps at FF, u_walker/u_read.sent_valid); B0 hand-off 42 files, views better than flat in 23 of 24 (up to 41.0 ps)"
closure-trial-4,rmu_top,"closure ECO with RMU_CLOSURE_TRIAL=1 at commit 6382f6e on top-16 routed database, beside top-20 (record: top-20)",,,,n/a,,,,,,,,,"same repair as top-20 (518 ports, 380 hold buffers, 523 cells); global-route estimates setup -72.0 ps, hold -34.4 ps, as in earlier trials (not judged); no database kept"
b0-12-check,rmu_top,"signoff --only slack,electrical on b0-12 top with the stale pending rows removed (record: b0-12)",,,,n/a,,,,,,,,,"SIGNOFF PARTIAL: slack 36 of 36 pass, electrical open (11 pins over 70 ps)"
bench-1,rmu_top,"bench before and after the RTL mends (commits 6a1655c and 1f3d4b6, bench of 4d41bdf)",,,,n/a,,,,,,,,,"pre-mend: 1.6005 lookups a cycle on slices 0 and 1, 1.7851 on random pairs, invalid entries cause 6 (bench FAIL); mended: 2.0000 in both, hit latency 8, cause 3 at levels 0 to 3; bench, coverage and mutants pass at every level"
slice-12,rmu_slice,"flow to GDS and signoff, RTL with SLICE_QUEUE 5 (commit 1f3d4b6)","-4.3 (signoff, SS; 4 endpoints, u_queue.ring_valid[0] to u_table.g_entry[3].count[4])",-6.7,"+6.7 (signoff, FF)",0,0 (router; signoff drc pass),2416.1,16983,52.8,,,7.0,,"SIGNOFF FAIL rmu_slice (slack): the routing ECO's setup repair timed its own slew buffers on wire-load models (EST-0027), +4.8 ps before the ECO and -4.3 ps after; ECO now estimates new nets under the extraction; B0 round on this layout not signed off"
walker-15-start-1,rmu_walker,"flow of the mended RTL, stopped in routing (record: slice-12)",,,,n/a,,,,,,,,,stopped when the routing ECO script changed (slice-12); no result
slice-13,rmu_slice,routing stage again with the ECO's new nets estimated under the extraction; final; signoff,"+17.8 (signoff, SS)",,"+6.3 (signoff, FF)",0,0 (router; signoff routing and drc pass),2416.3,16984,52.8,"0 (FF, signoff parasitics)","25 (SS, signoff parasitics)",7.1,,"SIGNOFF PASS rmu_slice (28 checks), mended RTL; worst data slew 79.6 ps, IR 0.63/0.63%, port skew 9.5 ps, 55.5 mW; own checks pass (clock slew 55.6 ps, scan 4/4, cell mix)"
b0-13,rmu_slice,"B0 round on slice-13 (mended RTL, scripts of b0-12); signoff","-19.2 (signoff, SS; 11 endpoints, u_queue.ring_valid[0] to u_table.g_entry[15].count[0])",-88.6,"+4.4 (signoff, FF, 10 ps uncertainty)",n/a,signoff drc pass,2441.0,17222,53.0,,,7.3,,"SIGNOFF FAIL rmu_slice_b0 (slack); 296 of 16,988 instances changed (1.74%); worst data slew 66.9 ps; own checks: cell mix fails on utilization 53.0% (52 +/- 1), clock slew, scan, port skew 9.2 ps pass"
walker-15,rmu_walker,routing stage again with the ECO's new nets estimated (commit 0d6b0f8); unfinished,,,,n/a,,,,,,,,,"routing ECO read setup +52.4 ps at SS before its changes (11 new or resized cells, 7 slew buffers); the stage was still rerouting when the run ended; no result"
b0-14,rmu_slice,B0 round on slice-13 without repair_design; setup touch-up by threshold-voltage swaps on the routed extraction; signoff,"+12.0 (signoff, SS)",,"+4.5 (signoff, FF, 10 ps uncertainty)",n/a,signoff drc pass,2432.3,17151,53.0,,,7.1,,"SIGNOFF PASS rmu_slice_b0 (29 checks); 188 of 16,988 instances changed (1.11%); routed before the touch-up +0.8 ps at SS, 22 cells swapped; worst data slew 68.4 ps, IR 0.637%, port skew 9.5 ps; own checks pass (cell mix, utilization 53.0% at the band's edge, clock slew 55.9 ps, scan 4/4)"
walker-16,rmu_walker,"routing stage (mended RTL, routing ECO of 0d6b0f8); closure ECO (two gated-branch clock buffers to RVT); final; signoff","+52.0 (signoff, SS)",,"+5.3 (signoff, FF)",0,0 (router; signoff routing and drc pass),3499.0,23555,53.8,"0 (FF, signoff parasitics)","81 (SS, signoff parasitics)",9.2,,"SIGNOFF PASS rmu_walker (28 checks) after the closure ECO; the first signoff failed port-register skew at 59.2 ps (word_data[29] behind the write gate), 42.6 ps after; worst data slew 80.8 ps, IR 0.43/0.38%, 19.86 mW; own checks pass (clock slew 53.3 ps, scan 4/4, cell mix)"
b0-15-start-1,rmu_walker,"B0 round on walker-16 (scripts of b0-14), stopped in detailed routing",,,,n/a,"2,397, 940, 865 after three passes of about 31 minutes each on four cores (not converging fast enough to finish in the run)",,,,,,,,"round before routing: setup +52.0 ps at SS, hold +0.3 ps at FF (B0 constraints), 81 data nets over 70 ps (worst 80.7 ps); 81 slew buffers and 7 hold buffers, 88 new or resized cells, 176 nets to route again; stopped at the end of the run, no result"
top-21-start-1,rmu_top,"flow of the mended RTL on walker-16's first views, stopped in placement",,,,n/a,,,,,,,,,"stopped when the walker's closure ECO changed its final views; synthesis 3.0 and floorplan 2.8 minutes, no result"
top-21,rmu_top,"synthesis, floorplan, placement and tree on walker-16's final views and slice-13's (mended RTL); routing not started","+12.1 (tree stage's repair, estimates, SS)",,met in the flow (margin 8 ps),n/a,,,,,,,,,"synthesis 3.0, floorplan 2.8, placement 42.9, tree 21.0 minutes on eight cores beside other runs; the tree stage's hold repair inserted 5,396 buffers (not yet compared with run top-16's); routing, closure ECO and signoff are next"
b0-15,rmu_walker,"B0 round to GDS and signoff on walker-16 (commit abd5949, three cores)","+53.1 (signoff, SS)",,"+1.6 (signoff, FF, 10 ps uncertainty)",n/a,"0 (router, 28 passes, 217.4 min on three cores); signoff drc pass",3507.8,23557,,,,,,"SIGNOFF FAIL rmu_walker_b0 (28 passed; failed: electrical): 6 pins over the 70 ps data slew at SS in each mode, all on net8573 (a scan-enable branch), worst wire8572/A 78.1 ps, driven by the round's half-way buffer eco_slew_buffer_8011574 (BUFx4, 68.5 ps on placement estimates, 86.9 ps routed, SL after the touch-up); 125 of 23,557 instances changed (0.53%: 88 added, 37 resized); 81 slew and 7 hold buffers, 38 touch-up swaps; IR 0.43/0.38%, port skew 42.4 ps, 19.86 mW; commit b3088b8 sizes the walker's new slew buffers to 48 ps for the next round (not yet routed)"
top-21-start-2,rmu_top,"routing stage on top-21's tree, twelve cores beside the walker's B0 round on three; stopped in the routing ECO at the session's end","-62.9 (routing ECO's setup repair on the extraction, SS, u_slice0/scan_in[1])",,,"0 (global route, 10.68% of resources)","router 26,764, 4,824, 4,063, 210, 13, 0 (6 passes, 226.6 min)",,,,,,,,"global route's repair inserted 827 hold buffers (853 endpoints under its 8 ps margin) after the tree stage's 5,396; the routing ECO added 89 slew buffers and 27 hold buffers and upsized 7 clock buffers, and left the channel scan path to u_slice0/scan_in[1] at -62.9 ps (the closure ECO's repeaters mend such paths); stopped before the ECO's detailed routing, no database; passes took 52, 66, 48 and 34 minutes (top-16's whole first routing took 90.4 min on twelve cores)"
b0-16,rmu_walker,"B0 round on walker-16 with the walker's slew buffers sized to 48 ps (commit b3088b8), three cores; touch-up again with port load pins read (eco/b0_touchup.tcl); signoff twice","+52.5 (signoff, SS)",,"+1.5 (signoff, FF, 10 ps uncertainty)",n/a,"0 (router, 28 passes, 195.0 min on three cores); signoff drc pass",3508.3,23643,53.9,,,9.2,,"SIGNOFF PASS rmu_walker_b0 (29 checks) after the touch-up's fix; the first signoff failed electrical on one pin, output port ptw_req_line[31] at 70.83 ps, which the touch-up had read from the port object (62.0 ps) instead of its load pin; routed worst data slew 73.9 ps (b0-15: 86.9 ps), after the touch-up 69.0 ps; 128 of 23,557 instances changed (0.54%: 88 added, 40 resized); IR 0.43/0.38%, port skew 42.4 ps, 19.86 mW; own B0 checks pass (cell mix, clock slew 53.4 ps, scan 4/4)"
top-21-start-3,rmu_top,"routing stage on top-21's tree, twelve cores beside the walker's B0 round; stopped in the routing ECO's detailed routing to land the session",,,,0 (global route),"router 26,764, 4,824, 4,063, ..., 13, 0 (as top-21-start-2)",,,,,,,,"same global route, repair (827 hold buffers) and router passes as top-21-start-2; the routing ECO's detailed routing had started (2,320 violations at 20% of its first pass) when the session's work was landed; no database"
bench-2,rmu_top,"bench with the reset_axi rounds of completion errors (commit 509eb92), on the RTL and on copies with a lost reset in rmu_slice_table",,,,n/a,,,,,,,,,"line 84 reset removed: the bench of be3a42a passes (top and slice), the new one fails reset_axi at offset 0 (IRQ_STATUS 0x10 after the reset); line 83 reset removed: fails the same; RTL as committed passes; lock, design, bench, coverage and mutants pass at every level with bench-1's figures"
slice-14,rmu_slice,whole flow again from the committed files (commit 11d0158) on an empty build folder; signoff,"+17.8 (signoff, SS)",,"+6.3 (signoff, FF)",0,0 (router; signoff routing and drc pass),2416.3,16984,52.8,"0 (FF, signoff parasitics)","25 (SS, signoff parasitics)",7.1,,"SIGNOFF PASS rmu_slice (28 checks); every stage and figure as slice-13 (same routed picture); own checks pass (clock slew 55.6 ps, scan 4/4, cell mix)"
b0-17,rmu_slice,B0 round on slice-14 (scripts of b0-16); signoff,"+12.0 (signoff, SS)",,"+4.5 (signoff, FF, 10 ps uncertainty)",n/a,signoff drc pass,2432.3,17151,53.0,,,7.1,,"SIGNOFF PASS rmu_slice_b0 (29 checks); as b0-14 line for line: 188 of 16,988 instances changed (1.11%); own B0 checks pass (cell mix, clock slew 55.9 ps, scan 4/4, port skew 9.5 ps)"
walker-17,rmu_walker,whole flow again from the committed files (commit 11d0158) on an empty build folder; signoff,"+52.0 (signoff, SS)",,"+5.3 (signoff, FF)",0,0 (router; signoff routing and drc pass),3499.0,23555,53.8,"0 (FF, signoff parasitics)","81 (SS, signoff parasitics)",9.2,,"SIGNOFF PASS rmu_walker (28 checks); every stage and figure as walker-16 (same routed picture; routing 168.7 min on eight cores); own checks pass (clock slew 53.3 ps, scan 4/4, cell mix); B0 not run again"
top-22,rmu_top,"synthesis, floorplan, placement and tree on the final views of slice-14 and walker-17 (commit 41e00f2); routing not started","+12.1 (tree stage's repair, estimates, SS)",,met in the flow (margin 8 ps),n/a,,,"48141 (placed, before the tree)",55.8 (placed),,,5.9 (placed),11461,"as top-21 (5,396 hold buffers in the tree stage); synthesis 2.4, floorplan 2.1, placement 39.0, tree 22.2 minutes on eight cores; the routing stage, next, leaves the routing ECO to the closure ECO (commit 54f59d8)"
