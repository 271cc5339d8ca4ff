run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
are_lane_first_place,2026-12-22,are_lane,3_place,130.4,0.0,11.8,0.099,,5160.1,21716,783cca6
are_top_first_place,2026-12-22,are_top,3_place,-433.0,-76930.6,0.8,,,7037.7,45039,40b3ed5
are_top_egress_south,2026-12-22,are_top,3_place,-515.2,-57468.9,-0.8,80909,,7054.9,45039,5706e23
are_top_rtl_0a507c0,2026-12-22,are_top,3_place,-633.0,-123389.1,-2.0,,,7372.5,47229,fe15f36
are_top_place_fence,2026-12-22,are_top,repair_design (stopped),,,,,,,,08d4180
are_top_place_fence_2,2026-12-22,are_top,repair_design (stalled; stopped),,,,,,,,f1108c5
are_lane_route,2026-12-22,are_lane,6_final,106.5,0.0,13.0,0,0,5227.1,23260,9511871
are_lane_ir,2026-12-23,are_lane,6_eco (crashed; 5_route extracted),97.0,0.0,12.2,0,0,,,c222efe
