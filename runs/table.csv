run,level,rtl commit,flow commit,stage reached,wns_ps,tns_ns,hold_ps,overflow,drc,cells,cell_area_um2,utilization_pct,record
trial-k8,wfe (flat),before 13fabfe,none,synthesis (generic Yosys and ABC; one lane),,,,,,84802 per lane,8865 per lane,,trial_synthesis.rst
trial-k4,wfe (flat),d6fe7a4,none,synthesis (generic Yosys and ABC; one lane),,,,,,67208 per lane,7245 per lane,,trial_synthesis.rst
place-1,wfe (flat),e22a2f4,2b31c67,global placement,-672,,not run,,not run,409291,49106,49.0,place_1.rst
place-2,wfe (flat),e87e467,e87e467,global placement,-817,,not run,,not run,,,,place_2.rst
place-3,wfe (flat),88dd36d,89b9ce0,detailed placement with setup repair,-609,-3173,not run,,not run,407831,48765,48.8,place_3.rst
place-fast,wfe (flat),88dd36d,89b9ce0,detailed placement without timing-driven global placement (6 threads),-2425 before setup repair,-6835,not run,,not run,,,,place_fast.rst
place-4,wfe (flat),1d50ae3,9a410d8,global placement (run stopped after it),-678,,not run,,not run,,,,place_4.rst
grt-trial,wfe (flat),88dd36d,89b9ce0,global route without clock tree (placement of place-fast),,,not run,0,not run,358081,,,grt_trial.rst
cts-1,wfe (flat),88dd36d,3b905b8,clock tree with hold repair (setup repair skipped; placement of place-fast),-2486,-15665,9.6,,not run,391461,50418,49.8,cts_1.rst
place-5,wfe (flat),b990b5a,b990b5a,detailed placement with setup repair,-167,-654,not run,,not run,405226,48066,,place_5.rst
cts-2,wfe (flat),b990b5a,7237e2c,clock tree (stopped during hold repair; placement of place-5),-288 before repair,,-74 when stopped,,not run,,,,cts_2.rst
place-6,wfe (flat),609ee6e,609ee6e,detailed placement with setup repair,-143,-615,not run,,not run,413648 (taps included),49584,49.3 (check_utilization),place_6.rst
route-1,wfe (flat),609ee6e,5125d1c,detailed route first pass (stopped in the second; clock tree without repair; placement of place-6),-192 after the tree before repair,-864,-107 before repair,0,129105 after the router's first pass,,,,route_1.rst
lane-size-1,wfe (flat),0839900,0839900,synthesis (flow lane synthesis; one lane),,,,,,86036 per lane,10051 per lane,,lane_size_1.rst
rtl-timing-7,wfe (flat),ffe35b9,none,synthesis (frame alone; unwired STA at SS in the lane netlist of 83f120b),-678.5 in the lane (frame +34.5),-45.3 in the lane,not run,,not run,37939 (frame),4256 (frame),,rtl_timing_7.rst
route-2,wfe (flat),83f120b,55d9718,GDS (detailed route stopped after its second pass; no timing repair after synthesis),-404.5 (sign-off func SS),-1976,-128.9 (SS) and -92.2 (FF) (sign-off func),0,16400 (router); 674 LVS shorts; sign-off DRC not finished,407535 after the clock tree (fillers aside),,,route_2.rst
rate-frames-1,wfe (flat),4e8d0e6,none,synthesis (flow lane synthesis; one lane),,,,,,86342 per lane,9951 per lane,,rate_frames_1.rst
clock-gates-1,wfe (flat),90e676d,99b5beb,clock tree without repair (fast global placement; detailed placement without repair),-1646 after the tree before repair,-5419,-235 before repair,,not run,74350 per lane (268967 in sign-off size),8859 per lane,46.4 (check_floorplan; fails the 50% target),clock_gates_1.rst
rate-partitions-1,wfe (flat),4924e89,none,synthesis (flow lane synthesis; one lane; unwired STA at SS of the lane netlist),-336.8 in the lane (frame +114.7),-32.5 in the lane,not run,,not run,88892 per lane,10254 per lane,,rate_partitions_1.rst
place-7,wfe (flat),37e7c6f,ac4923a,detailed placement with setup repair; clock tree twice with hold repair (stopped; no database),-63.1 after repair (-308.2 after the tree before repair),-116.9,-48.3 when hold repair stalled,,not run,344297 in synthesis (307997 without buffers and ties),,46.8 (flow report after placement),place_7.rst
rtl-check-1,wfe (flat),4e8d0e6,20a8b17,synthesis (flow; lane and whole design; sign-off rtl on the lane netlist),,,,,,85821 per lane,9909 per lane,,rtl_check_1.rst
place-8,wfe (flat),fd30835,92ed777,clock tree without repair (placement with setup repair),-50.5 after placement repair (-211.6 before; -358.3 after the tree),-78.2 after placement repair,-304.5 after the tree before repair,,not run,,,48.2 (flow report after placement),place_8.rst
rate-partitions-2,wfe (flat),31cd92e,none,synthesis (flow lane synthesis; one lane; no timing),not run,not run,not run,,not run,76573 per lane (76525 at 330dd12),9133 per lane (9123 at 330dd12),,rate_partitions_2.rst
place-9,wfe (flat),fd30835,8b6cab3,clock tree twice without repair (placement with setup repair; deep enables keep their muxes),-76.2 after placement repair; -244.3 and -188.4 after the two trees before repair,-91.5 after placement repair; -388.8 and -350.8 after the trees,-135.1 and -145.6 (SS) after the trees before repair,,not run,288250 in sign-off size,,52.0 (check_floorplan; fails the 51.5% limit),place_9.rst
route-3,wfe (flat),fd30835,92ed777,detailed route stopped in its second pass (tree of place-8 without repair),-358.3 after the tree before repair,,-304.5 after the tree before repair,0 (M2 37.3%),106412 after the first pass; 34190 at 80% of the second,,,,route_3.rst
cts-3,wfe (flat),fd30835,cd98770,clock tree twice without repair on the placement of place-8 (gates of synthesis split),-296.8 and -272.2 after the two trees before repair,-447.2 and -288.7,-153.4 and -129.6 (SS); -94.8 (FF) on the second,,not run,,,,cts_3.rst
place-10,wfe (flat),680b1dc,ff121ad (tree scripts of cd98770),clock tree (split gates) with setup repair stopped (placement with setup repair),-52.8 after placement repair; -247.8 after the tree before repair,-27.9 after placement repair; -241.0 after the tree,-126.4 (SS) after the tree before repair,,not run,312356 logic cells placed (check_vt),,50.9 (check_floorplan),place_10.rst
place-11,wfe (flat),ca4de31,bd98217,detailed placement with setup repair (deep enables keep their muxes),-30.0 after placement repair,-19.0,not run,,not run,323090 logic cells placed (check_vt),,51.7 (check_floorplan; fails the 51.5% limit),place_10.rst
place-12,wfe (flat),bfba367,bfba367 (tree stage of 6fe1464),clock tree (split gates) kept before repair; setup repair not finished,-37.4 after placement repair; -544.7 after the tree before repair,-36.3 after placement repair; -265.1 after the tree,-122.8 (SS) after the tree before repair,,not run,316838 logic cells placed (check_vt),,51.2 (check_floorplan),place_10.rst
frame-size-1,wfe (flat),676a5d8,2535194,synthesis (flow settings; frame unit alone; unwired STA at SS),+6.9 in the frame (+127.9 at 2535194),0,not run,,not run,26478 (frame; 36493 at 2535194),3341 (frame; 4174 at 2535194),,frame_size_1.rst
route-4,wfe (flat),bfba367,7f4d5a4 (tree of place-12 without repair),GDS (detailed route stopped after its second pass; no timing repair after the tree),-562.7 (sign-off func SS),-559.3,-125.4 (SS) and -86.7 (FF) (sign-off func and shift),0 (M2 37.3%),14013 (router); 12268 rule markers and 884 shorts (sign-off routing); 537 LVS shorts; 190 sign-off DRC markers on 286 of 1428 windows,324174 logic cells (check_vt),,52.3 (check_utilization),route_4.rst
input-size-1,wfe (flat),d36cba0,d36cba0,synthesis (flow lane synthesis and both units alone; unwired STA at SS),+448.3 in the input and +61.8 in the current row (+594.7 and +85.9 at dc5062d),0,not run,,not run,60209 per lane (input 3228 and current row 3268; 7618 and 5695 at 193c08a),7782 per lane without macros (input 641 and current row 479),,input_size_1.rst
cts-4,wfe (flat),bfba367,85061b6 (tree of d99c348 on place-12),clock tree without repair,-544.7 before repair (placement parasitics),-264.6,-125.5 (SS) before repair,,not run,324174 logic cells,,,cts_4.rst
result-size-1,wfe (flat),e3408e8,e3408e8,synthesis (flow lane synthesis; one lane; unwired STA of the lane at SS on 6714f00),-271.6 in the lane (-271.6 at dc5062d),-26.7 (-48.9 at dc5062d),not run,,not run,60016 per lane (66053 at dc5062d); result 12110; back aggregate 3695; front stack 4370,7716 per lane without macros at 6714f00 (8289 at dc5062d),,result_size_1.rst
frame-size-2,wfe (flat),1edf95d,1edf95d,synthesis (flow lane synthesis and frame unit alone; unwired STA at SS of the frame),+114.3 in the frame (+6.9 at dc5062d),0,not run,,not run,24743 (frame in the lane; 25755 at dc5062d),3209 (frame in the lane; 3304 at dc5062d),,frame_size_2.rst
size-2,wfe (flat),1b527ad,1b527ad,synthesis (whole design; sign-off size),,,,,,188603 logic cells (sign-off size; 239183 at 193c08a),,,size_2.rst
place-13,wfe (flat),1b527ad,1b527ad,detailed placement without repair (freeze outline 839.7 x 167.94),-260.3 (SS; placement parasitics),-307.4,not run,,not run,,,,size_2.rst
done-enable-1,wfe (flat),913d8ec,913d8ec,synthesis (frame unit alone; unwired STA at SS of the frame),+54.4 in the frame (+114.3 at e9d742e); finished-row gate enable +905.5 (+350.4 at e9d742e),0,not run,,not run,24937 (frame alone; 25018 at e9d742e),3215.5 (frame alone; 3224.7 at e9d742e),,done_enable_1.rst
port-inverters-1,wfe (flat),82afa29,82afa29,synthesis (whole design and sign-off size; lane synthesis and units alone; unwired STA at SS of each unit in the lane),+82.1 in the current row (+78.9 at e9d742e),0,not run,,not run,184523 logic cells (sign-off size; 188603 at 1b527ad); 51485 per lane (52506 at e9d742e),14153.4 per lane with macros (14213.8 at e9d742e),,port_inverters_1.rst
size-3,wfe (flat),51ea2ff,51ea2ff,synthesis (whole design; sign-off size),,,,,,188415 logic cells (sign-off size; 184523 at 82afa29 without the done enable),,,size_2.rst
place-14,wfe (flat),bb7cb27,bb7cb27,detailed placement without repair (outline 796.5 x 159.3; database lost),-188.7 (SS; placement parasitics),-275.0,not run,,not run,,,,size_2.rst
flat-lane-1,wfe (flat),609f6b5,510f13e,synthesis (lane part alone with units kept and three ways of flattening; whole design and sign-off size; unwired STA at SS of the lane),-314.1 in the lane with operators kept (-219.6 with units kept; -108.4 fully flat),-40.0,not run,,not run,179580 logic cells (sign-off size; 188415 with units kept; 179550 fully flat),,,flat_lane_1.rst
place-15,wfe (flat),609f6b5,5d7ca66 (lane fully flat),detailed placement with setup repair,-174.2 after repair (SS; placement parasitics); -319.1 before,-945.6 after repair; -1183.8 before,not run,,not run,,,,flat_lane_1.rst
place-16,wfe (flat),609f6b5,510f13e (lane flat but for its operators),detailed placement without repair,-240.5 (SS; placement parasitics),-545.2,not run,,not run,179580 (sign-off size),,,flat_lane_1.rst
place-17,wfe (flat),609f6b5,609f6b5 (units kept),detailed placement with setup repair,-26.7 after repair (SS; placement parasitics); -243.1 before,-12.2 after repair; -234.9 before,not run,,not run,219940 logic cells placed (check_vt),32363 (check_floorplan),50.2 (check_floorplan),flat_lane_1.rst
place-18,wfe (flat),81fea24,510f13e (lane flat but for its operators),detailed placement with setup repair,-30.1 after repair (SS; placement parasitics); -186.2 before,-3.2 after repair; -355.2 before,not run,,not run,210735 logic cells placed (check_vt); 181670 synthesised (sign-off size),31495 (check_floorplan),49.4 (check_floorplan),flat_lane_1.rst
cts-5,wfe (flat),81fea24,f5ad3ce,clock tree without repair (placement of place-18),-233.4 before repair (placement parasitics),-219.3,-123.7 (SS) before repair,,not run,,,,cts_5.rst
repair-trial-5,wfe (flat),81fea24,5fb8fae (scripts/repair_trial.tcl),setup repair on the kept tree of cts-5 (stopped after 672 iterations),-124.0 when stopped (placement parasitics); -240.9 at its start,-181.4 when stopped,not run,,not run,,,,cts_5.rst
lane-mapping-1,wfe (flat),0866a6e,0866a6e with other ABC scripts for the lane's logic outside the operators,synthesis (lane alone; unwired STA at SS),-294.6 with every script (unwired; an operator path),-19.2 (platform's script); -19.1 (&dch &nf); -37.5 (&dc2 &dch -f &nf -p),not run,,not run,45032 logic cells a lane (platform's script); 43995 (&dch &nf); 42896 (&dc2 &dch -f &nf -p),,,size_4.rst
place-19-dc2,wfe (flat),954251c,954251c with &dc2 &dch -f &nf -p for the lane's logic,setup repair after detailed placement (outline 796.5 x 159.3; stopped after 700 iterations),-139.1 when stopped (SS; placement parasitics),-133.6 when stopped,not run,,not run,,,,size_4.rst
place-19,wfe (flat),954251c,954251c,detailed placement with setup repair (outline 796.5 x 159.3),-20.1 after repair (SS; placement parasitics); -22.07 in the stage report; -145.6 before,-0.68 after repair (stage report),not run,,not run,193028 logic cells placed (check_vt),29910 (check_floorplan),48.2 (check_floorplan; below the 50.0 +/- 1.5 target),size_4.rst
size-4,wfe (flat),5d6f5b7,5d6f5b7,synthesis (whole design; sign-off size),,,,,,145865 logic cells (sign-off size; 149509 at b04bcec; 158427 with buffers and ties),24969 (core cells before placement),,size_4.rst
place-20,wfe (flat),5d6f5b7,57b5bb6 (outline 764.1 x 152.82),detailed placement with setup repair,-73.9 in the stage report (SS; placement parasitics); -67.7 at the repair's end; -196.4 before,-82.6 after repair (stage report); -252.0 before,not run,,not run,172811 logic cells placed (check_vt),27733 (check_floorplan),50.5 (check_floorplan),size_4.rst
place-21,wfe (flat),53cc1c2,53cc1c2 (outline 764.1 x 152.82),detailed placement with setup repair,-4.7 in the stage report (SS; placement parasitics; 45 endpoints); +0.1 at the repair's end; -85.5 before,-0.11 after repair (stage report); -4.5 before,not run,,not run,170609 logic cells placed (check_vt); 149601 synthesised (sign-off size),27632 (check_floorplan),50.4 (check_floorplan),size_4.rst
cts-6,wfe (flat),53cc1c2,a50c83d (flow of 53cc1c2),clock tree without repair (placement of place-21),-214.8 before repair (placement parasitics),-128.1,-134.9 (SS) before repair,,not run,,,,cts_6.rst
gate-enables-1,wfe (flat),4cab95a,4cab95a,timing read of the cts-6 database at SS (placement parasitics); lane synthesis (flow),-253.8 at cts-6 (enables; 489 gate checks failing),-130.9 at cts-6,not run,,not run,36563 logic cells per lane (36976 at fef2751),,,gate_enables_1.rst
ci-lane-1,wfe_lane,94486de,8af0ac7 (lane slot 181.224 x 140.4),lane global placement without timing and repair_design,not run,not run,not run,,not run,43264 standard cells with taps (check_utilization),6787 (check_floorplan),56.1 of the lane core (check_floorplan),ci_lane_1.rst
lane-1,wfe_lane,fef2751,738dfd8,detailed placement with setup repair,-2.85 (SS; placement parasitics),-0.004,not run,,not run,,,54.5 at the floorplan (13680 um2),lane_1.rst
lane-cts-1,wfe_lane,fef2751,31b2167,clock tree; setup repair stopped after 450 iterations,-160.3 before repair; -71 when stopped,-27.5 before repair,-88.7 before repair,,not run,,,,lane_1.rst
lane-grt-1,wfe_lane,fef2751,31b2167 (lane-cts-1 tree before repair),global route; then again with M2 0.45 and M3 0.35; detailed route trial to 0 violations in 50 min on 4 threads,-233.6 at busy (global-route parasitics),,,0 (M2 37.2% then 41.5% of the reserved capacity),0 after the detailed route trial,,,,lane_1.rst
lane-3,wfe_lane,2153f39,2153f39,clock tree with setup and hold repair; global route with repair,-5.6 placed; -48.5 after the tree before repair; -2.45 after repair; -26.3 after global-route repair,-0.034 placed; -6.2; -0.005; -1.3,+9.9 after the tree; +10.0 after global route,0,see lane_1.rst,41874 synthesised (sign-off size),,54.9 at the floorplan (13784 um2),lane_1.rst
top-standin-1,wfe,fef2751,067422f (stand-in lane views of lane-1),detailed route,-11.1 routed (estimate; stand-in views),,-106 (SS) and -65 (FF) at the lane inputs (estimate),0,0 (router),1929 top cells routed (1703 synthesised),320 (top cells),,top_1.rst
lane-signoff-1,wfe_lane,2153f39,2153f39 (sign-off configuration of 1b641fc),"sign-off of the final database of lane-3 (FAIL: gatesim on rate_misses, slack, clocks, electrical, record)",-9.2 (func SS; 36 endpoints),-0.136,-0.4 (func FF; 3 endpoints),0,0 (router); 0 judged by the deck on 57 of 285 windows,51990 placed (38105 logic),7722.9,60.3 of the lane core,lane_signoff_1.rst
lane-eco-1,wfe_lane,2153f39,3f84a38 (flow/eco.tcl with the nets near the changes routed again),"ECO repair, then detailed route stopped in its first pass at 489303 violations","+0.49 after repair (extracted, before routing)",,+10.0 after repair (362 buffers),,,,,,lane_signoff_1.rst
top-2,wfe,2153f39,62c90d9 (views of lane-3),GDS,0 after the tree (placement parasitics),,+9.6 after the tree,0,0 (router),,,"54.1 of the block core, both levels routed (check_utilization)",top_1.rst
lane-eco-2,wfe_lane,2153f39,e31d4b3 (every net routed again),ECO with its final stage and GDS; sign-off stopped after 14 checks,-13.6 after the ECO (its own extraction); -13.6 sign-off,-0.230,+7.5; -0.3 at FF in sign-off,,0 (router); sign-off lvs found 6 database wires missing from the GDS,,,,lane_signoff_1.rst
top-2-signoff,wfe,2153f39,62c90d9 (configuration of aee97d9),"sign-off of top-2, stopped after 29 checks",setup met,,-40.6 (SS) and -22.5 (FF) at the lane inputs,,routing passes,,,,top_1.rst
top-3,wfe,2153f39,bad5601 (views of lane-3),GDS; ECO (make eco) with every net routed again,-12.0 after the ECO at scan_out[1],,-35.7 before the ECO; +9.7 after (205 buffers),0,"0 (router); the ECO database lost the router patches (2,403 minimum-area and 181 corner-spacing markers in sign-off)",,,,top_1.rst
top-3-signoff,wfe,2153f39,1b2e96b (ECO database written before extraction; configuration of cf74070),sign-off of top-3 ECO (FAIL on a crossing entry since removed; the rest listed),-12.5 (func SS; scan_out[1]),-0.0125,+9.7,0,0 router; deck pass on 247 of 1232 windows,1533 top logic cells; 153953 over both levels,,,top_1.rst
lane-eco-3,wfe_lane,2153f39,3ec8e97 (only the changed nets routed again; setup margin 5 ps),"ECO on lane-3, stopped in the router's first pass",+5.2 after repair (placement of the changes),,+10.0 after repair (364 buffers),,"630,483 in the first pass, stopped",,,,lane_signoff_1.rst
top-4,wfe,2153f39,3ec8e97 (views of lane-3),GDS; ECO; sign-off timing checks only,+5.9 (sign-off),,+10.0 (sign-off),0,0 (router),,,,cut_1.rst
cut-1,wfe (cut outline),2153f39,3ec8e97 (views of lane-3; base netlist and chain order),GDS; ECO; sign-off timing and frozen checks only,+12.2 (sign-off),,+1.1 (sign-off),0,0 (router),,,,cut_1.rst
cut-1-eco2,wfe (cut outline),2153f39,fe40d19 (ECO's repair_design on global routes),ECO of cut-1 again; sign-off timing checks only,+62.2 (sign-off),,+1.8 (sign-off),0,0 (router),,,,cut_1.rst
release-1,wfe_lane and wfe,cdaf49b,cdaf49b (make signoff RECORD=1 from a clean checkout),"lane to its views in 76 min, then stopped: the lane stamps rerun its tree (fixed in 80b2190)",,,,,,,,,release_1.rst
lane-4,wfe_lane,cdaf49b,cdaf49b (14 threads; finished again from its tree on 8 threads with identical netlists and abstract),GDS and views,-13.5 (sign-off),-0.127,+3.8 (sign-off),0,0 (router); deck pass on 57 of 285 windows,41874 synthesised; 38105 logic,7706,,release_1.rst
lane-signoff-2,wfe_lane,cdaf49b,cdaf49b,whole sign-off: SIGNOFF OPEN (23 passed; open: bench coverage mutants gatesim slack),-13.5,-0.127,+3.8,,pass,41874,7706,,release_1.rst
top-5,wfe,cdaf49b,80b2190 (views of lane-4); ECO of ce081ef,GDS; ECO; whole sign-off: FAIL (hold and slew),+50.4,,-29.0 (FF; out1_ready),0,0 (router); deck pass,1533 logic cells,360,54.0 (both levels),release_1.rst
cut-2,wfe (cut outline),cdaf49b,80b2190 (views of lane-4; base netlist and chain order),GDS; ECO; whole sign-off: FAIL only on frozen (start database being rewritten); frozen passed alone afterwards,+161.2,,+4.3,0,0 (router); deck pass,1533 logic cells,348,55.7 (both levels),release_1.rst
top-5-eco2,wfe,cdaf49b,e7c80ee (its ECO run by hand on top-5's ECO database),second ECO and whole sign-off,+47.3 (own extraction),,-28.9 (FF; out1_ready; no buffer inserted),0,0 (router),,,,release_1.rst
top-6,wfe,cdaf49b,4b89662 (views of lane-4; trunk and H on four times the spacing; feed delays to the ECO's 25 ps),GDS; ECO; whole sign-off: FAIL only on the feed nets' names (rtl equiv structure crossings gatesim parasitics) and the record,+29.0 (sign-off),,+10.7 (FF; sign-off),0,0 (router); deck pass,1533 logic cells,428.7,,top_6.rst
top-6c,wfe,cdaf49b,580ecf3 (the ECO again on top-6's routed database; feed delays aim at 40 ps),ECO; sign-off of rtl structure crossings equiv parasitics slack electrical clocks and the cut's frozen,+28.4,,+21.5,0,0 (router),,,,top_6.rst
lane-5,wfe_lane,cdaf49b,580ecf3 (14 threads; byte for byte lane-4),GDS and views,-13.5 (sign-off),-0.127,+3.8 (sign-off),0,0 (router); deck pass,41874 synthesised; 38105 logic,7706,,release_2.rst
lane-signoff-3,wfe_lane,cdaf49b,26fa74e,whole sign-off: SIGNOFF OPEN (23 passed; open: bench coverage mutants gatesim slack),-13.5,-0.127,+3.8,,pass,41874,7706,,release_2.rst
top-7,wfe,cdaf49b,26fa74e (views of lane-5),GDS; ECO; whole sign-off: SIGNOFF OPEN (19 passed; all open items listed),+28.4,,+21.5,0,0 (router); deck pass,1533 logic cells,429.1,54.1 (both levels),release_2.rst
cut-3,wfe (cut outline),cdaf49b,26fa74e (views of lane-5; base netlist and chain order),GDS; ECO; whole sign-off: SIGNOFF OPEN (20 passed; all open items listed),+160.8,,+23.2,0,0 (router); deck pass,1533 logic cells,410.6,55.8 (both levels),release_2.rst
bench-3,wfe (RTL),c6bf9d1,c6bf9d1 (bench check of the sign-off command),"bench: peer-group segments on 6,000 rows with the frame unit of 302af55; 127 PRECEDING in fours 2.594, listed",,,,,,,,,release_3.rst
bench-4,wfe (RTL),c87c6ae,c87c6ae (bench check of the sign-off command),"bench: rate_misses OPEN (frames of 507 rows or more, below the floor, peer groups; 0.723 to 2.592 on 6,000 rows), all other runs pass",,,,,,,,,release_3.rst
lane-6,wfe_lane,c87c6ae,c87c6ae (14 threads; cfg budget 581 ps),GDS and views,-1.9 (sign-off),-0.003,+0.7 (sign-off),0,0 (router); deck pass,42639 synthesised; 38793 logic,7783,57.2 (placed lane),release_3.rst
lane-signoff-4,wfe_lane,c87c6ae,c87c6ae,whole sign-off: SIGNOFF OPEN (22 passed; open: bench coverage mutants gatesim slack),-1.9,-0.003,+0.7,,pass,42639,7783,,release_3.rst
top-8,wfe,c87c6ae,c87c6ae (views of lane-6),GDS; ECO; whole sign-off: SIGNOFF FAIL (19 passed; failed: ir electrical; open items listed),+129.2,,+23.4,0,0 (router); deck pass,1533 logic cells,423.9,54.4 (both levels),release_3.rst
cut-4,wfe (cut outline),c87c6ae,c87c6ae (views of lane-6; base netlist and chain order; cut 4.59 um),GDS; ECO; whole sign-off: SIGNOFF FAIL (20 passed; failed: ir; open items listed),+63.6,,+12.6,0,0 (router); deck pass,1533 logic cells,393.3,56.1 (both levels),release_3.rst
top-9,wfe,c87c6ae,cf7e286 (views of lane-6; floorplan at 8eac839),GDS; ECO; sign-off ir electrical slack clocks only: pass but the stale pending rows,+128.1,,+24.0,,,,,,top_9.rst
bench-5,wfe (RTL),0ccda58,0ccda58 (bench check of the sign-off command in CI's copy),"bench: rate_misses OPEN (frames of 507 rows or more, below the floor, 127 PRECEDING in fours; 0.723 to 2.594 on 6,000 rows), all other runs pass; coverage 100% of lines, 99.83% of branches; mutants 28 of 30 and 19 of 20",,,,,,,,,top_9.rst
lane-7,wfe_lane,0ccda58,0ccda58 (14 threads; setup repair margin 5 ps),GDS and views,-30.6 (sign-off),-1.897,+1.0 (sign-off),0,0 (router); deck pass,43330 synthesised; 39450 without buffers and ties,7996,57.8 (placed lane),release_4.rst
lane-signoff-5,wfe_lane,0ccda58,0ccda58,whole sign-off: SIGNOFF FAIL (21 passed; failed: electrical; open: bench coverage mutants gatesim slack),-30.6,-1.897,+1.0,,pass,43330,7996,,release_4.rst
top-10,wfe,0ccda58,0ccda58 (views of lane-7),GDS; ECO; whole sign-off: SIGNOFF FAIL (19 passed; failed: ir electrical on stale pending rows only),+8.2,,+22.4,0,0 (router); deck pass,1533 logic cells,433.7,55.1 (both levels),release_4.rst
cut-5,wfe (cut outline),0ccda58,0ccda58 (views of lane-7; base netlist and chain order),GDS; ECO; whole sign-off: SIGNOFF FAIL (19 passed; failed: ir on a stale pending row; slack -15.9 ps at a chain output),-15.9,-0.016,+11.0,0,0 (router); deck pass,1533 logic cells,418.7,56.9 (both levels),release_4.rst
flat-timing-1,wfe (both levels),0ccda58,1cca0be (flat timing in OpenSTA over release-4's sign-off folders),"flat timing, base outline: setup -30.6 (the lane's own), hold +1.0 at FF; slew over the limit at 87 pins at SS, 15 at FF",-30.6,,+1.0,,,,,,flat_timing_1.rst
top-11,wfe,0ccda58,7060e42 (views of lane-7; slew limit on the design),"GDS; ECO; sign-off --only electrical,slack,clocks: electrical FAIL (8 chain outputs, up to 1,369 ps at SS); slack and clocks pass",+69.6,,+21.7,0,0 (router),,,,top_11.rst
top-12,wfe,0ccda58,fd52468 (top-11's routed top; ECO with wires under 100 um),ECO ended by the out-of-memory killer in detailed routing,,,,,,,,,top_11.rst
lane-8,wfe_lane,0ccda58,1cca0be (14 threads; hold buffers HB*xp67 after the tree; global-route slew margin 20%),GDS and views,-35.3 (sign-off),-1.455,+2.8 (sign-off),0,0 (router); deck pass,43330 synthesised,7954,57.8 (placed lane),release_5.rst
lane-signoff-6,wfe_lane,0ccda58,1cca0be,whole sign-off: SIGNOFF OPEN (21 passed; open: bench coverage mutants gatesim slack electrical),-35.3,-1.455,+2.8,,pass,43330,7954,,release_5.rst
top-13,wfe,0ccda58,fd52468 (views of lane-8; slew limit on the design; ECO wires under 100 um),GDS; ECO; whole sign-off: SIGNOFF OPEN (20 passed; open: bench coverage mutants gatesim equiv rtl electrical levels),+43.5,,+19.9,0,0 (router); deck pass,1703 logic cells,450.5,55.0 (both levels),release_5.rst
cut-6,wfe (cut outline),0ccda58,fd52468 (views of lane-8; base netlist and chain order),GDS; ECO; whole sign-off: SIGNOFF FAIL (20 passed; failed: slack on a stale pending row only),+110.2,,+15.5,0,0 (router); deck pass,1703 logic cells,422.7,56.7 (both levels),release_5.rst
rate-misses-2,wfe (RTL),1db796e,none,"copy of the testbench outside the repository: 19,395 rate segments of 12,658 frames on 6,000-row partitions, every result checked; edges of the listed rate misses (0.723 to 2.599 over the misses)",,,,,,,,,rate_misses_2.rst
bench-6,wfe (RTL),9adf2cf,9adf2cf (bench check of the sign-off command),"bench: rate_misses OPEN (six new segments at 0.884 to 2.571; the others as in bench-5, 0.723 to 2.594 on 6,000 rows), all other runs pass",,,,,,,,,rate_misses_2.rst
peer-reach-1,wfe (RTL),c29e36e,none,"bench in Verilator (every run of design.json; rate_misses OPEN as listed, 0.889 to 2.652 on 6,000 rows); lane synthesis; unwired STA at SS of the lane netlist",,,,,,43427 per lane (43134 at 1db796e),13367.4 per lane (13346.3 at 1db796e),,peer_reach_1.rst
rate-misses-3,wfe (RTL),5eab4ad,none,"copy of the testbench outside the repository: the grid of rate-misses-2 again, 19,395 segments, every result checked; 0.889 to 2.599 over the misses",,,,,,,,,rate_misses_3.rst
write-limit-refill-1,wfe (RTL),5eab4ad,none,"trial in a scratch copy (not in the RTL): entry load of the write limit gated on the end window's rows left; 448 FOLLOWING on 448/56 2.703 (1,512 rows) and 2.626 (14,400 rows), no other bench figure changed",,,,,,,,,write_limit_refill_1.rst
mutants-4,wfe (RTL),1e6dc4b,none,"bench in Verilator (every run of design.json but rate_misses) on the RTL, on a copy with mutants 24, 90, 97 and 106 applied by hand and on the check's mutated netlist with the new testbench: 97 fails wide, 106 fails frames at seeds 1 and 2, 24 and 90 pass (judged equivalent)",,,,,,,,,mutants_4.rst
lane-9,wfe_lane,1e6dc4b,1e6dc4b (14 threads; chains by clock branch; views with driven data inputs),GDS; views,-33.3 (global route),,,0,0 (router),43127,7187 placed,57.7 (placed),release_6.rst
lane-signoff-7,wfe_lane,1e6dc4b,fe7f69c (testbench and records only since 1e6dc4b),whole sign-off: SIGNOFF FAIL (20 passed; failed: clocks on one pin and electrical on two stale rows; open: bench coverage mutants gatesim slack),-20.9,-0.091,+4.1,,pass,43127,7756,,release_6.rst
own-checks-6,wfe_lane,1e6dc4b,fe7f69c,"lane floorplan FAIL (57.7%, six other items pass); reset-x, lane-gate and formal PASS with their planted faults",,,,,,,7187,57.7 (placed),release_6.rst
bench-7,wfe (RTL),1e6dc4b,fe7f69c (bench check of the lane's sign-off),"bench: rate_misses OPEN (0.889 to 2.571 on 6,000 rows, 484,852 results checked), all other runs pass",,,,,,,,,release_6.rst
rate-order-1,wfe (RTL),4cebea4,none,"copy of the testbench outside the repository, lane 0 traced: 301 PRECEDING AND 281 PRECEDING 2.666 after the reset and 2.537 after itself, from the rows in hand at the first background rebuilds; trial in a scratch copy (not in the RTL): rebuild priority also needs 16 rows past the current row, 3.035 and 3.145, and in the 12 bench runs 600 PRECEDING AND 450 PRECEDING 2.709 to 2.918, 64 PRECEDING AND 50 PRECEDING 2.571 to 2.666, workload 3.635 to 3.588",,,,,,,,,rate_order_1.rst
mutants-5,wfe (RTL),4cebea4,none,"mutant 24 proved equivalent by k-induction on the frame unit (7 min 2 s to 7 min 54 s, planted sign bit fails in 3 min 2 s to 3 min 46 s); mutant 90 not equivalent (a result one cycle early, same results): bench in Verilator, wide fails on the copy with mutant 90 at lane 0 row 2884 and passes on the RTL, the other ten runs but rate_misses pass",,,,,,,,,mutants_5.rst
bench-8,wfe (RTL),a359886,none,"bench in Verilator, every run of design.json: rate_misses OPEN as listed (0.889 to 2.571 on 6,000 rows, 484,852 results checked), all other runs pass; against the RTL of release-6 only 448 FOLLOWING on 448/56 changed (2.679 to 2.703 on 1,512 rows, 2.608 to 2.639 on 14,400 rows)",,,,,,,,,release_7.rst
ci-12,wfe (RTL),0d45b7e,0d45b7e,".ci/run on a clean clone: 9 of 9 pass; coverage 100% of lines, 99.83% of branches; mutants 27 of 30 and 19 of 20 (mutant 90 caught by the wide run); CI's fast lane placement 7,078 um2 (57.3%)",,,,,,,,,release_7.rst
lane-10,wfe_lane,6cce523,6cce523 to 3b40d61 (14 threads; threshold ECO make lane-vt from 3b40d61),GDS; views,-41.7 (global route); -17.6 (routed); -11.3 (after the threshold ECO),-0.087,+2.7,,0 (router),43024,7182 placed,57.7 (placed),release_7.rst
lane-signoff-8,wfe_lane,6cce523,3118450 (threshold ECO that wrote its database after extraction),whole sign-off: SIGNOFF FAIL on routing DRC and LVS (the database lost 80% of its wire entries); not a result,-11.3,-0.087,+2.7,,fail,43024,7699,,release_7.rst
lane-signoff-9,wfe_lane,6cce523,3b40d61,whole sign-off: SIGNOFF OPEN (21 passed; open: bench coverage mutants gatesim on rate_misses; slack; clocks on one pin at 61.5 ps at TT),-11.3,-0.087,+2.7,,pass,43024,7699,,release_7.rst
top-14,wfe,6cce523,9b462b0 (ECO keeps its buffers),whole sign-off: SIGNOFF OPEN (20 passed; open: bench coverage mutants gatesim equiv rtl electrical levels),+67.0,0,+17.9,,pass,1703,442,54.1 (both levels),release_7.rst
cut-7,wfe_cut,6cce523,9b462b0 (the ECO had no setup miss before the change),whole sign-off: SIGNOFF OPEN (21 passed; open as top-14),+114.6,0,+9.8,,pass,1703,425,55.8 (both levels),release_7.rst
top-14-levels,wfe,6cce523,9b462b0,"signoff run --only levels,power,ir (and --only levels,power --record) after the lane's sign-off: levels OPEN on the lane, 158.3 mW, drop 0.89% VDD and 0.29% VSS",,,,,,,,,release_7.rst
cut-7-levels,wfe_cut,6cce523,9b462b0,"as top-14-levels: 158.3 mW, drop 0.89% VDD and 0.29% VSS",,,,,,,,,release_7.rst
bench-9,wfe (RTL),6cce523,3b40d61 (bench check of the lane's sign-off),"bench: rate_misses OPEN, all other runs pass; every RATE and LANE line as in bench-8",,,,,,,,,release_7.rst
own-checks-7,wfe and wfe_lane,6cce523,3b40d61,"compare-outlines, reset-x, lane-gate, scan-sim (nine chains), port buffers, clock offset, utilization (base 54.1%, cut 55.8%), SLVT (18.89%, 18.91%), formal and formal-oldest-entered PASS with their planted faults; lane floorplan FAIL (57.7%); flat timing FAIL (base setup -15.4 ps from out2_ready, cut hold -11.9 ps at FF)",,,,,,,7182,57.7 (placed),release_7.rst
ci-13,wfe (RTL),4a28951,4a28951,".ci/run on a clean clone: 9 of 9 pass",,,,,,,,,release_7.rst
frame-timing-1,wfe_lane_frame (RTL),1f177ac,none,"unit alone: Yosys and ABC on SLVT SS, OpenSTA with no wires; worst path 879.1 ps (1014.3 ps at 54c345e), e to b 858.2 ps (1014.3 ps); make formal-frame-timing PASS with its planted change; bench: all 12 runs as at 54c345e",,,,,,24593 (unit),3452 (unit),,frame_timing_1.rst
mutants-6,wfe (RTL),9fd798e,none,"mutant 28 (carry of b in the empty settle) changes result timing only: the frames run now holds the results of a partition from row 16n after an empty first row to gaps of 16 cycles, passes on the RTL (longest gap 5 or 6) and fails at seeds 1 and 2 on the copy with tests/cases/b_update_carry_lost.patch (34 cycles at row 41); the other ten runs as before, rate_misses fails as listed",,,,,,,,,mutants_6.rst
place-keep-1,wfe_lane,6cce523 (lane-10's netlist),1b8b74f (not kept),"placement with GPL_KEEP_OVERFLOW = 0.3: the repair at 19% overflow added 2,369 buffers (664 um2); placement repair ended -1.4 ps; stopped in the tree stage",-1.4 (placement),,,,,,7329 placed,58.3 (placed),release_8.rst
vt-trial-1,wfe_lane,6cce523 (lane-10's routed database),5c79546,"threshold ECO with branch buffers and both directions on lane-10: 17 clock buffers swapped",-10.05 (flow's extraction),-0.055,+2.7,,,,,,release_8.rst
skew-probe-1,wfe_lane,6cce523 (lane-10's routed database),none,"worst setup by group at SS: from s -17.0, b -6.6, start_slots -11.2, e -17.6 ps; from done_empty_n +849.3, prev_key +267.2 ps",,,,,,,,,release_8.rst
lane-11,wfe_lane,6cce523,54c345e (8 threads; lane-10's placement),"routed; threshold ECO stopped at -25.9 ps and the run ended: -22.3 ps after the tree, -43.3 ps on 247 at global route, -32.1 ps routed, hold -0.66 ps at FF; delay line's clock pin 59.3 ps at TT before the ECO (probe)",-32.1 (routed),,-0.7,,0 (router),43024,,,release_8.rst
lane-12,wfe_lane,9fd798e,9fd798e (14 threads),GDS; views,+5.0 (after the tree); -9.7 on 18 (global route); +11.1 (routed and after the threshold ECO),0,+0.6,,0 (router),43525,7111 placed,57.4 (placed),release_8.rst
lane-signoff-10,wfe_lane,9fd798e,9fd798e to 4152ac4,whole sign-off: SIGNOFF FAIL (21 passed; failed: slack on the stale pending row; open: bench coverage mutants gatesim on rate_misses; clocks on one pin at 61.3 ps at TT),+11.1,0,+0.6,,pass,43525,7678,,release_8.rst
lane-signoff-10-slack,wfe_lane,9fd798e,4152ac4,"signoff run --only slack after the setup row was removed: PARTIAL, slack passed",+11.1,0,+0.6,,,,,,release_8.rst
top-15,wfe,9fd798e,9fd798e to 4152ac4,whole sign-off: SIGNOFF OPEN (20 passed; open: bench coverage mutants gatesim equiv rtl electrical levels),+98.6,0,+18.4,,pass,1703,440,54.0 (both levels),release_8.rst
cut-8,wfe_cut,9fd798e,9fd798e to 4152ac4,whole sign-off: SIGNOFF OPEN (21 passed; open as top-15),+87.6,0,+9.3,,pass,1703,412,55.7 (both levels),release_8.rst
ci-14,wfe (RTL),9fd798e,9fd798e,".ci/run on a clean clone: 9 of 9 pass; coverage 100% of lines, 99.84% of branches; mutants 26 of 30 (new survivor 28) and 19 of 20",,,,,,,,,release_8.rst
ci-15,wfe (RTL),f9b36d3,f9b36d3,".ci/run on a clean clone: 9 of 9 pass; coverage 100% of lines, 99.84% of branches; mutants 27 of 30 (28 caught by the frames run) and 19 of 20",,,,,,,,,release_8.rst
own-checks-8,wfe and wfe_lane,9fd798e,4152ac4,"compare-outlines, reset-x, lane-gate, scan-sim (nine chains), lane floorplan (57.4%), utilization (base 54.0%, cut 55.7%), SLVT (17.43%, 17.45%), port buffers, clock offset PASS; flat timing base PASS, cut FAIL (hold -21.5 ps at SS, -25.9 ps at FF into lane 0; shift -10.0 ps at FF); make formal PASS; formal-oldest-entered stopped unfinished (passed in ci-15 and ci-16)",,,,,,,7111,57.4 (placed),release_8.rst
formal-frame-timing-2,wfe_lane_frame (RTL),9fd798e,9fd798e,"make formal-frame-timing on the release checkout: PASS, planted change fails",,,,,,,,,release_8.rst
ci-16,wfe (RTL),9cff25a,9cff25a,".ci/run on a clean clone: 9 of 9 pass",,,,,,,,,release_8.rst
