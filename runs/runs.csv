run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
are_lane_first_place,2026-12-22,are_lane,3_place,130.4,0.0,11.8,0.099,,5160.1,21716,783cca6
are_top_first_place,2026-12-22,are_top,3_place,-433.0,-76930.6,0.8,,,7037.7,45039,40b3ed5
are_top_egress_south,2026-12-22,are_top,3_place,-515.2,-57468.9,-0.8,80909,,7054.9,45039,5706e23
are_top_rtl_0a507c0,2026-12-22,are_top,3_place,-633.0,-123389.1,-2.0,,,7372.5,47229,fe15f36
are_top_place_fence,2026-12-22,are_top,repair_design (stopped),,,,,,,,08d4180
are_top_place_fence_2,2026-12-22,are_top,repair_design (stalled; stopped),,,,,,,,f1108c5
are_lane_route,2026-12-22,are_lane,6_final,106.5,0.0,13.0,0,0,5227.1,23260,9511871
are_lane_ir,2026-12-23,are_lane,6_eco (crashed; 5_route extracted),97.0,0.0,12.2,0,0,,,c222efe
are_top_place_nofence,2026-12-23,are_top,3_place,-240.6,-28144.9,30.1,,,,,f76f663 (stage variant in build/exp b)
are_top_place_cone,2026-12-23,are_top,3_place (repair's last line),-453.1,-31964.2,,,,,,e1f9b60 + cone (uncommitted)
are_top_place_inbuf,2026-12-23,are_top,3_place (repair's last line),-319.3,-2406.5,,,,,,8804a59 + input buffers free (uncommitted)
are_top_place_rows,2026-12-23,are_top,3_place,-0.9,-0.9,16.6,,,7417.2,47253,7dc251e
are_top_cts_inbuf,2026-12-23,are_top,4_cts (routing stopped in pin access),-249.1,-2862.1,11.7,,,,,8804a59 + input buffers free (uncommitted)
are_lane_eco_reroute,2026-12-23,are_lane,6_final,184.0,0.0,14.6,0,0,3016.7,,135b548
are_top_place_corridor,2026-12-23,are_top,3_place,26.0,0.0,16.5,25561,,7350.3,46600,this commit
are_top_cts_corridor,2026-12-23,are_top,4_cts,22.5,0.0,12.7,,,,,3091835
are_top_route_first,2026-12-23,are_top,5_route (iterations 0 and 1),-1468.0 (global route),-211231.2 (global route),-179.5 (global route),37431 (cugr wire overflow),5583,,,this commit
are_top_first_signoff,2026-12-23,are_top,6_final (ECO without repair; full sign-off FAIL 22 passed),-2157.3,-416700.0,-222.3,,5583,7887.8,45645 (synthesis),f3a9ca8 layout; sign-off at f31d1e7
are_top_place_mouth,2026-12-23,are_top,3_place (cugr global route judge),-296.6 (global route),-4943.4 (global route),,22407 (cugr wire overflow),,,,dc5952f floorplan (old mesh)
are_top_cts_mouth,2026-12-23,are_top,4_cts,23.2,0.0,-62.5,,,,,dc5952f
are_top_route_mouth,2026-12-23,are_top,5_route (21 iterations),-356.7 (global route),-6212.6 (global route),-190.6 (global route),25746 (cugr wire overflow),5,,,dc5952f
are_top_final_mouth,2026-12-23,are_top,6_final (ECO without repair; partial sign-off top7_partial),-520.7,-13020.0,-196.9,,5,7745.5,,dc5952f
are_lane_rebuild,2026-12-23,are_lane,6_final (rebuilt from synthesis; sign-off PASS 27 passed),184.0,0.0,14.6,0,0,3016.7,,94b2b95 flow
are_lane_eco_incremental,2026-12-24,are_lane,6_final (ECO stage routing only changed nets; sign-off PASS 27 passed),178.7,0.0,14.9,0,0,3016.7,,2213474
are_top_cts_gap,2026-12-23,are_top,4_cts,20.2,0.0,12.7,,,,,3789882
are_top_route_gap,2026-12-24,are_top,5_route (iteration 20),-364.5 (global route),-10720.4 (global route),-176.6 (global route),25011 (cugr wire overflow),2,,,3789882
are_top_final_gap,2026-12-24,are_top,6_final (ECO without repair; partial sign-off top_gap_partial),-568.5,-31085.7,-222.8,,2,7840.5,,3789882
are_top_eco_gap,2026-12-24,are_top,6_eco with repair (stopped in hold repair after 49 min; no database),-291.0 (after setup repair),,-14.7 (hold repair's own count),,,,,2213474
are_top_cts_regions,2026-12-24,are_top,4_cts (regional roots; ad hoc global route judge),-523.3 (global route),-17941 (global route),-123.6 (global route),24125 (cugr wire overflow),,,,435ea08
are_lane_record,2026-12-24,are_lane,6_final (rebuilt from the tree stage with the incremental ECO; sign-off PASS 27 passed; recorded),178.7,0.0,14.9,0,0,3016.7,,37969b5
are_top_route_repair,2026-12-24,are_top,4_route_repair (repair at global route),24.8 (before second global route),0.0,15.0,24125 (cugr wire overflow before repair),,,,37969b5
are_top_route3,2026-12-24,are_top,5_route (iteration 20),-394.3 (global route),-6675.1 (global route),-0.8 (global route),26006 (cugr wire overflow),8,,,37969b5
are_top_final3,2026-12-24,are_top,6_final (ECO without repair; full sign-off top_rec3 FAIL 21 passed),-541.8,-27463.0,-2.1,,8,,,37969b5
are_top_eco3,2026-12-24,are_top,6_eco with incremental repair (stopped after 2 h in detailed routing; no database),,,,,,,,37969b5
are_top_trial_adj,2026-12-24,are_top,5_route global route only (M4 adjustment 0.10),-1240.7,-34136.8,-43.9,14505,,,,6aac735
are_top_trial_p1,2026-12-24,are_top,5_route global route only (amax registers at pins; lane keep-outs; bumps +25 um),-395.7,-87189.9,1.8,38248,,,,6aac735
are_top_trial_p2,2026-12-24,are_top,5_route global route only (p1 with south strip 34.56 um),-764.0,-153896.3,-86.2,23977,,,,6aac735
are_top_keepout,2026-12-24,are_top,5_route (iteration 20; keep-outs at the lanes' edges; bumps 25 um east),-397.2 (global route),-1763.9 (global route),-0.9 (global route),25687 (cugr wire overflow),33,,,0833994
are_top_final4,2026-12-24,are_top,6_final (ECO without repair; full sign-off top_rec4 OPEN 23 passed),-400.6,-7428,-3.9,,33,7794.5,,4d3e4de
are_top_trial_a,2026-12-24,are_top,5_route global route only (amax port under u_lane1; APB under the west strip),-297.8,-58745.7,-91.8,28379,,,,0833994
are_top_trial_f,2026-12-24,are_top,4_route_repair first global route only (ingress registers in the channel; BIST engine between the history columns),-748.4 (before repair),-480302.3 (before repair),-7.0,53178,,,,0833994
are_top_guides_trial1,2026-12-24,are_top,4_route_repair ad hoc (one round; repaired nets routed incrementally; clock tree database of are_top_keepout),-194.6,-624.0,-1.7,25335 (cugr wire overflow before repair),,,,8a07ab3
are_top_guides_trial_hold30,2026-12-24,are_top,4_route_repair ad hoc (hold margin 30 ps everywhere; stopped by RSZ-0060 after 11036 hold buffers; no database),,,,25335 (cugr wire overflow before repair),,,,8a07ab3
are_top_guides_trial2,2026-12-24,are_top,4_route_repair ad hoc (two rounds each routed incrementally; hold uncertainty 18 ps at the lanes' clock pins; clock tree database of are_top_keepout),-269.9,-700.4,14.1,25335 (cugr wire overflow before repair),,,,8a07ab3
are_top_guides,2026-12-24,are_top,4_route_repair (two rounds each routed incrementally; guides kept for the routing stage),2.4,0.0,6.4,25951 (cugr wire overflow before repair),,,,152bcfb
are_top_guides_route,2026-12-24,are_top,5_route on the repair stage's guides (stopped in iteration 12 of 20; no database),8.1 (global route guides),0.0 (global route guides),-53.6 (global route guides; input ports),,482 (after iteration 11),,,152bcfb
are_top_usage_trial_cugr_flag,2026-12-25,are_top,4_route_repair ad hoc (-use_cugr on the incremental calls; changed nets named by grt::update_cugr_net; guides identical to are_top_guides for all 55124 nets; route stopped),2.4,0.0,6.4,25951 (cugr wire overflow before repair),,,,152bcfb
are_top_usage_trial_reserve,2026-12-25,are_top,4_route_repair ad hoc (guides loaded as FastRoute usage with the global route's reserve; stopped by GRT-0183 on net8341 in round 1),22.7 (after repair 1),0.0,33.3,25951 (cugr wire overflow of 4_groute),,,,3df5d9d
are_top_usage_trial_full,2026-12-25,are_top,4_route_repair (guides loaded as FastRoute usage at full track count; stopped by GRT-0183 on net12014 in round 1),22.7 (after repair 1),0.0,33.3,25951 (cugr wire overflow of 4_groute),,,,3df5d9d
are_top_usage_trial_1p5,2026-12-25,are_top,4_route_repair ad hoc (guides loaded as FastRoute usage at 1.5 times the track count; stopped by GRT-0183 on net10309 in round 1),22.7 (after repair 1),0.0,33.3,25951 (cugr wire overflow of 4_groute),,,,3df5d9d
are_top_usage_trial_crit10,2026-12-25,are_top,global route ad hoc (cugr from scratch with -critical_nets_percentage 10 on the repaired netlist of are_top_guides),-368.1,-11643.4,5.1,27892 (cugr wire overflow),,,,3df5d9d
are_top_usage,2026-12-25,are_top,4_route_repair (guides of the global route stage loaded as FastRoute usage at twice the track count; two rounds),10.5,0.0,-47.2 (input ports; flow constraints),38582 (FastRoute count at twice the capacity),,,,3df5d9d
are_top_usage_route,2026-12-25,are_top,5_route on the repair stage's guides (stopped in iteration 1 of 20; no database),,,,,37957 (after iteration 0),,,3df5d9d
are_top_reroute_groute,2026-12-25,are_top,5_route global route (cugr from scratch on the repaired netlist),-240.2,-7413.6,-56.4 (input ports; flow constraints),27545 (cugr wire overflow),,,,e2ebaeb
are_top_reroute,2026-12-25,are_top,6_eco extracted before repair (repair left out; TOP_ECO_REPAIR=0),-504.3,-24789.5,-20.7,,14 (shorts after iteration 20),8081,54125,e2ebaeb
are_top_eco_repair,2026-12-25,are_top,6_eco repair on the extraction of are_top_reroute (stage of d7bf593; SPEF only; every rebuffering failed with RSZ-0075),-273.5,,,,,,,d7bf593
are_top_eco,2026-12-25,are_top,6_eco extracted after repair and incremental routing of 2730 nets (stage of d7bf593; script edited during the run; database kept outside the repository; not signed off),-1135.3,-13203.2,8.8,GRT-0115 (incremental route ended with congestion),185 (after iteration 20),,,d7bf593
are_top_eco_estimate,2026-12-25,are_top,ad hoc setup repair on the extraction of are_top_reroute with the placement estimate set before read_spef (no routing),20.3,0.0,-31.2 (before hold repair),,,,,d7bf593
are_top_eco_scratch,2026-12-25,are_top,6_eco stage of 8218960 in a scratch folder through its incremental global route (stopped before detailed routing; new nets on the placement estimate),20.3,0.0,15.0 (repair figure with 15 ps margin),,,,,8218960
are_top_eco_trial_b,2026-12-25,are_top,ad hoc detailed route iteration 0 of the 8218960 repair with its changed nets routed globally at twice the track count (stopped after iteration 0),,,,0 (FastRoute at twice the capacity),20778 (after iteration 0),,,8218960
are_top_corner_trial_groute,2026-12-25,are_top,4_groute (floorplan trial: u_lane1 and u_lane0 17.28 um higher; branch fp-corner),-372.7,-28738.5,-89.7,6126 (cugr wire overflow),,,,e6addad
are_top_corner_trial_repair,2026-12-25,are_top,4_route_repair (floorplan trial; after the last incremental route),-328.5,-1942.6,-52.3,,,,,e6addad
are_top_corner_trial,2026-12-25,are_top,5_route global route only (floorplan trial; routing stage's script stopped before detailed routing; not routed),-1079.8,-112304.7,-111.8,5922 (cugr wire overflow),,,,e6addad
are_top_eco2,2026-12-25,are_top,6_eco extracted after repair and incremental routing of 2057 nets (stage of 6af7df2: placement estimate; incremental routes at twice the track count; database kept outside the repository; not signed off),-1428.9,-180952.6,12.4,0 (FastRoute at twice the capacity),3 (after iteration 20),,,6af7df2
are_top_gap_trial_groute,2026-12-25,are_top,4_groute (floorplan trial: history columns open at the channel's height; branch fp-gap),-918.3,-285839.7,-39.1,10126 (cugr wire overflow),,,,c4e716d
are_top_gap_trial_repair,2026-12-25,are_top,4_route_repair (floorplan trial gap; after the last incremental route),-851.3,-181905.0,1.9,,,,,c4e716d
are_top_gapcorner_trial_groute,2026-12-25,are_top,4_groute (floorplan trial: u_lane1 raised and the history columns open at the channel; branch fp-gapcorner),-478.2,-5691.2,-45.2 (input ports; flow constraints),2303 (cugr wire overflow),,,,854d0bc
are_top_gapcorner_trial_repair,2026-12-25,are_top,4_route_repair (floorplan trial gapcorner; after the last incremental route),4.7,0.0,-33.2 (input ports; flow constraints),,,,,854d0bc
are_top_gapcorner_trial,2026-12-25,are_top,5_route global route (floorplan trial gapcorner; routing stage's own global route before detailed routing),-702.5,-2269.4,-28.1,2301 (cugr wire overflow),,,,854d0bc
are_top_gapcorner_trial_route,2026-12-25,are_top,6_eco extracted without repair (floorplan trial gapcorner routed to iteration 20; TOP_ECO_REPAIR=0; not signed off),-589.7,-1284.2,-30.1,,2 (after iteration 20),,,854d0bc
are_top_gc_eco,2026-12-25,are_top,6_eco extracted after repair and incremental routing of 1349 nets (raised floorplan of b7a94ac; the build of trial are_top_gapcorner_trial continued; TOP_ROUTE_ITERATIONS=20 TOP_ECO_REPAIR=1),-170.9,-170.9,-3.0 (FF; flow constraints),,2 (after iteration 20),,,b7a94ac
top_gc,2026-12-25,are_top,sign-off of are_top_gc_eco (SIGNOFF FAIL 22 passed: a DRC pending row without a marker and clocks without a row; open: routing ir lvs slack electrical),-170.9,-170.9,2.7,,0 DRC markers; 2 routing markers,7877.3,53361,7a3a257
top_gc2,2026-12-25,are_top,sign-off of are_top_gc_eco with the pending rows matched (SIGNOFF OPEN 23 passed; open: routing ir lvs slack clocks electrical; recorded),-170.9,-170.9,2.7,,0 DRC markers; 2 routing markers,7877.3,53361,7a3a257
gc_nr_ir,2026-12-25,are_top,sign-off --only ir on the trial's database without ECO repair (VDD 2.42% VDD_LANE 2.02%; FAIL),,,,,,,,b7a94ac
ir_oy-15s,2026-12-25,are_top,sign-off --only ir on gc_nr's database with the bumps laid anew 15 um south (VDD 1.76% VDD_LANE 1.93% VSS 1.67%; PASS; ad hoc; the array of 3c0662a),,,,,,,,3c0662a
ir_oy-17s,2026-12-25,are_top,sign-off --only ir on gc_nr's database with the bumps laid anew 17 um south (VDD 1.77% VDD_LANE 1.98% VSS 1.76%; PASS; ad hoc),,,,,,,,b7a94ac
are_lane_clean,2026-12-25,are_lane,make lane-views in a clean clone (views; final.v; final.def; final.odb byte-identical to the final lane; GDS equal by strmcmp),,,,,,,,b7a94ac
are_top_clean,2026-12-26,are_top,make signoff in a clean clone (one ECO pass; the top equal to are_top_gc_eco's but for the bumps; lane SIGNOFF PASS 27; top SIGNOFF FAIL 22 passed on that commit's stale records: drc clocks record; open: routing lvs slack electrical; IR PASS),-170.9,-170.9,2.7,,0 DRC markers; 2 routing markers,,,7a3a257
are_top_eco_pass2,2026-12-26,are_top,6_eco second ECO pass extracted after repair and incremental routing of 166 nets (on are_top_clean's first pass; TOP_ECO_PASSES=2 by make's commands),19.6,0.0,15.0 (FF; flow constraints),,2 (after iteration 20),,,3fe7ce3
e2_probe,2026-12-26,are_top,sign-off --only clocks slack electrical ir lvs routing on are_top_eco_pass2 (no sign-off; the rows of top_gc2; port skew 47.7 ps; IR VDD 1.76% VDD_LANE 1.93% VSS 1.67%; 81 slew misses; 1 short),16.2,0.0,15.0,,2 routing markers,,,3fe7ce3
are_top_eco_pass2e,2026-12-26,are_top,second ECO pass with a V6 obstruction along u_lane1's west edge (runs/are_top_eco_pass2e.diff; not kept: the short moved past it),19.6,0.0,15.0 (FF; flow constraints),,2 (after iteration 20),,,3fe7ce3
top_p2,2026-12-26,are_top,sign-off of are_top_eco_pass2 (SIGNOFF OPEN 26 passed; open: routing lvs electrical; recorded; port skew 47.7 ps; IR 1.93%),16.2,0.0,15.0,,0 DRC markers; 2 routing markers,7882.9,,3fe7ce3
are_lane_apb,2026-12-26,are_lane,make lane-views from an empty build folder on the RTL of b6d39d5 (lane RTL unchanged) and its sign-off (SIGNOFF PASS 28 passed; every recorded figure within 2%),178.7,0.0,14.9,,0 DRC markers; 0 routing markers,3016.7,22622,b6d39d5
are_top_apb,2026-12-26,are_top,make top-final TOP_ROUTE_ITERATIONS=20 TOP_ECO_REPAIR=1 TOP_ECO_PASSES=2 from an empty build folder (routing stage 2 markers with 1 short at u_lane1's west edge; ECO pass 1 -82.1 ps and 30 slew misses; pass 2 extracted after repair and routing of 63 nets; 22 slew misses),-47.1,-93.8,15.0 (FF; flow constraints),,1 (M2 spacing at the west history macro),,,b6d39d5
rows_apb,2026-12-26,are_top,sign-off --only slack electrical clocks lvs routing on are_top_apb to write the pending rows (no sign-off; LVS clean; clocks PASS; 22 slew misses; 1 M2 spacing marker),-47.1,-93.8,15.0,,1 routing marker,,,b6d39d5
top_apb,2026-12-26,are_top,sign-off of are_top_apb (SIGNOFF OPEN 26 passed; open: routing slack electrical; recorded; DRC and LVS clean; port skew 48.4 ps; IR 1.93%; 22 slew misses),-47.1,-93.8,15.0,,0 DRC markers; 1 routing marker,7877.8,,b6d39d5
are_top_detour_all,2026-12-26,are_top,third ECO pass ECO_CLAMPS=all on are_top_apb's second-pass database (425 clamps moved and 787 buffers out; repair left -62.3 ps at SS on the estimate from test_mode; detailed route stopped in iteration 8 at 1907 violations after a DRT-1231 restart),,,,,1907 router violations,,,b59283a
are_top_detour_slew,2026-12-27,are_top,third ECO pass ECO_CLAMPS=slew (3 clamps of u_lane0 moved; 61 nets routed clean in 33 min; extracted 83 slew misses on the moved clamps' enable net and outputs; not signed off),-200.0,-200.0,11.0 (FF; flow constraints),,0 router violations,,,b59283a
are_top_detour,2026-12-27,are_top,third ECO pass ECO_CLAMPS=none then final and GDS (53 detoured nets renewed; 56 nets routed clean in 31 min; extracted 13 slew misses),39.7,0.0,11.5 (FF; flow constraints),,0 router violations,,,59afc58
lane_detour,2026-12-26,are_lane,sign-off of the lane of are_lane_apb again (SIGNOFF PASS 27 passed; recorded),178.7,0.0,14.9,,0 DRC markers; 0 routing markers,3016.7,22622,988360a
top_detour,2026-12-27,are_top,sign-off of are_top_detour with signoff/are_top_eco.toml (SIGNOFF OPEN 29 passed; open: electrical; recorded; frozen and goals PASS; DRC LVS and routing clean; port skew 48.2 ps; IR 1.93%; 13 slew misses),31.6,0.0,14.8,,0 DRC markers; 0 routing markers,7877.9,45524,59afc58
are_top_clamps,2026-12-27,are_top,clamps fixed at the lane pins in placement then three ECO passes then final and GDS (544 clamps at their pins; pass 3 restarted after DRT-1231; extracted 21 slew misses),27.1,0.0,6.2 (FF; flow constraints),,53 router violations (sign-off reads 1 short),7882.9,52967,4747a92
lane_clamps,2026-12-27,are_lane,sign-off of the lane of are_lane_apb again (SIGNOFF PASS 27 passed; recorded),178.7,0.0,14.9,,0 DRC markers; 0 routing markers,3016.7,22622,d326641
top_clamps,2026-12-27,are_top,sign-off of are_top_clamps with signoff/are_top_eco.toml (SIGNOFF FAIL 25 passed; failed: drc with a pending row that nothing failed under; open: routing lvs electrical goals; recorded; frozen PASS; IR 1.93%; 21 slew misses),32.3,0.0,4.1,,DRC clean; 1 short (routing and LVS),7883.0,45524,4747a92
lane_wire_rules,2026-12-27,are_lane,sign-off of the lane rebuilt from an empty build folder by make lane-views (SIGNOFF OPEN 26 passed; open: drc on the own deck's 2562 M3.S.2 markers; recorded),178.7,0.0,14.9,,0 kit-deck markers on 36 of 112 windows; 2562 own-deck markers; 0 routing markers,3016.7,22622,09703e5
are_top_wire_rules,2026-12-27,are_top,rebuild from an empty build folder with the settings of make signoff; routing stage as in run are_top_clamps (12909 violations after iteration 0 and 4 at the end); own deck on its GDS streamed outside the build folder: 2565 M3.S.2 in the top's cell and 2562 in the lane's and 4 M6.AUX.3 at the two shorts on u_lane1's west edge; ECO passes not finished in the session,,,,,4 router violations,,,0c9bf1b
lane_pads,2026-12-28,are_lane,sign-off of the lane laid out again from its power grid stage by make lane-views with the supply via pads stretched on M3 (SIGNOFF PASS 27 passed; recorded; own deck on the whole die: no marker),183.3,0.0,15.0,,0 kit-deck markers on 36 of 112 windows; 0 own-deck markers; 0 routing markers,3016.6,22622,4e79910
are_top_pads,2026-12-28,are_top,5_route of the flow of commit 90064a4 from the floorplan stage with the settings of make signoff (detailed route 0 violations after iteration 4; extraction read by the first ECO pass; own deck on the stage's GDS streamed outside the build folder: no marker; ECO passes unfinished when recorded),-215.9,-898.9,-79.5,,0 router violations; 0 own-deck markers,,,90064a4
are_top_pads_eco2,2026-12-28,are_top,6_eco_pass2 of run are_top_pads (second ECO pass; 246 nets routed to 0 violations; its extraction: 24 slew misses; third pass unfinished when recorded),33.0,0.0,14.9,,0 router violations,,,90064a4
