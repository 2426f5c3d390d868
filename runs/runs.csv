run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,date,note
synth_full_size,synth,-505,-2753422,,,,30056,fba9484,2026-12-20,speed script; 132984 logic and 145979 cells; WNS and TNS without wires
synth_full_size_area,synth,-1824,-9205778,,,,29933,fba9484,2026-12-20,ABC_AREA = 1; 135322 logic and 146668 cells; not kept
synth_rtl_a4dbabd,synth,,,,,,30294,a4dbabd,2026-12-20,speed script; 134015 logic and 146719 cells; SLVT 11.8%
place_notd_fba9484,place,-3474,-11777642,,,,,fba9484,2026-12-20,wirelength-only placement; after repair_design; HPWL 1130 mm; not kept
place_fba9484,place,-2622,-11082546,,,,,fba9484,2026-12-20,timing-driven placement; repair_design only; func core_clk; HPWL 1164 mm; 158668 cells; SLVT 6.0%; floorplan check 72 of 72
synth_rtl_7b61614,synth,,,,,,27917,7b61614,2026-12-20,speed script; 103441 logic and 113005 cells; SLVT 10.7%; ABC 658 s
place_repair_fba9484,place,-1630,-8691794,,,,,fba9484,2026-12-20,vt_swap sizeup swap on 5% of endpoints; func core_clk; mac_clk +63.6; shift +1959; bist -1630; SLVT 7.3%; floorplan check 72 of 72
synth_rtl_e1fd2eb,synth,,,,,,27610,e1fd2eb,2026-12-20,speed script; 102548 logic and 111891 cells; SLVT 12.2%; 8 min 53 s
place_e1fd2eb,place,-907.7,-2970466,,,,,e1fd2eb,2026-12-20,full make place in 35 min 47 s; func core_clk; mac_clk +93.7; shift +2063; bist -907.7; 129786 cells; SLVT 7.6%; 69 lockups; stitch 47.5 mm
synth_rtl_8175ff0,synth,,,,,,,8175ff0,2026-12-20,speed script; 105672 logic and 115152 cells
place_8175ff0,place,-728.7,-1875356,,,,,8175ff0,2026-12-20,func core_clk; mac_clk +79.8; shift +1922; bist -728.7; 130378 cells; SLVT 11.5%; chains of 1719 to 1720 with 64 lockups; floorplan check 72 of 72
place_bands_c891b54,place,-581,-1433721,,,,,c891b54,2026-12-20,pass-through cells placed in their bands and fixed; func core_clk; mac_clk +329.5; shift +1948; bist -581; 137 lockup latches; SLVT 11.8%
place_2aec0aa,place,-530,-1660414,,,,,2aec0aa,2026-12-20,CI command on a fresh clone of 543a3ae; func core_clk; mac_clk +329.5; shift met; bist -530; 105464 logic cells; 133 lockup latches; SLVT 10.6%
exp_fanout_2aec0aa,place,-444.3,-1316177,,,,,2aec0aa,2026-12-21,fanout limit 16 before repair_design; density 0.60; 16827 repair buffers; not kept
exp_pre_2aec0aa,place,-363.6,-772949,,,,,2aec0aa,2026-12-21,gain trees before global placement; density 0.60; 157 lockup latches; not kept
exp_pre_fo_2aec0aa,place,-525.4,-2279939,,,,,2aec0aa,2026-12-21,gain trees and fanout limit 16; density 0.60; not kept
exp_combo2_2aec0aa,place,-380.0,-628703,,,,,2aec0aa,2026-12-21,gain trees; density 0.75; not kept
exp_combo_2aec0aa,place,-465.8,-1984526,,,,,2aec0aa,2026-12-21,gain trees and fanout limit 16; density 0.75; not kept
exp_dens_2aec0aa,place,-168.0,-346310,,,,,2aec0aa,2026-12-21,fanout limit 16; density 0.75; kept in 25f930e; 132 lockup latches; stitch 46.4 mm
place_6e842f6,place,-293.7,-508141,,,,,6e842f6,2026-12-21,flow of 137f1e9 (gain trees; density 0.60); func core_clk; bist -293.7; mac_clk +350.4; shift met; 106024 logic cells; 149 lockup latches; stitch 50.1 mm; floorplan check 74 of 74
ci_a16525c,place,-168.0,-346310,,,,,a16525c,2026-12-21,CI command on a clean worktree of a16525c with an empty HOME; RTL 2aec0aa; exit 0 in 46 min; bist -168.0; mac_clk +331.5; shift met; 128501 placed cells; SLVT 11.2%; 132 lockup latches; stitch 46.4 mm; floorplan check 73 of 73
integ_5c0732b_rate,place,-92.5,-160468,,,,,5c0732b+rate,2026-12-21,main 5c0732b (RTL 6e842f6) merged with the descriptor-rate branch (ee520c6); density 0.75 and fanout limit 16; bist -90.0; mac_clk +345.3; shift met; 106173 logic cells; 131 lockup latches; stitch 48.0 mm
place_3737ebc_part,place,-201.7,-509217,,,,,3737ebc,2026-12-21,part of 3737ebc with the fill copy selected by back; flow of 25f930e; func core_clk; bist -201.7; mac_clk +335.4; shift met; 106938 logic cells; 135 lockup latches; not kept
place_3737ebc,place,-110.3,-104380,,,,,3737ebc,2026-12-21,flow of 25f930e; func core_clk; bist -110.3; mac_clk +335.4; shift met; 107377 logic cells; 128 lockup latches; stitch 48.3 mm; floorplan check 71 of 74 (TAP scan mux pins swapped by repair)
cts_2aec0aa,cts,-612.0,-1779689,9.5,,,,f912378,2026-12-21,first cts.tcl on the placed database of place_2aec0aa; func at SS and FF in one session; 41 min 51 s and 3.1 GB; core_clk registers 515.6 to 710.9 ps at SS with clock gates about 300 ps earlier; 5518 tree and 4890 hold buffers; its shift repair ran with the functional exceptions loaded
shift_hold_2aec0aa,cts,-633.8,-1863479,-134.2,,,,b1bc03f,2026-12-21,shift_hold.tcl on cts_2aec0aa; 16096 hold buffers; hold is shift core_clk SS (75 failing) and FF -108.7 (587); func FF setup -81.3 on clock-gate enables; 159611 cells; 21 min 11 s and 2.9 GB; 830 slew violators at SS
grt_2aec0aa,grt,,,,72994,,,5c0732b,2026-12-21,trial copy of route.tcl with -allow_congestion and 5 congestion iterations after the stock run had not converged in 30 min; 2707 mm of global-route wire; 95% of the overflow between x 80 and 160 um; pt_out pins moved inside the die by hand
place_5a03c18,place,-45.0,-2014,,,,,5a03c18,2026-12-21,flow of 25f930e; func core_clk; bist -45.0; mac_clk +345.2; shift met; 105015 logic cells; 131 lockup latches; stitch 48.1 mm; SLVT 12.8%; floorplan check 74 of 74
route_2aec0aa,route,,,,72994,301350,,5c0732b,2026-12-21,detail_route.tcl on grt_2aec0aa; 0th iteration only in 71 min at 28.2 GB peak; 2337 mm of wire and 2.57 M vias; 79624 shorts and 119806 end-of-line keep-outs on M2 to M6; stopped in the 1st iteration and no database written
place_5a03c18_issue,place,-113.5,-95643,,,,,5a03c18,2026-12-21,5a03c18 with the first-slot pointer write held a cycle; flow of 25f930e; func core_clk; bist -113.5; mac_clk +345.4; shift met; 104595 logic cells; not kept
repB_5c0732b_rate,place,-85.9,-102103,,,,,5c0732b+rate,2026-12-21,same placement as integ_5c0732b_rate; setup repair with rebuffering added; kept in 8051342; repair 18 min
ci_e8a25d6,place,-41.5,-8561,,,,,e8a25d6,2026-12-21,CI command on a clean checkout with an empty HOME; timing and rate work joined; bist -41.5; mac_clk +345.1; shift met; 104842 logic cells; 127355 placed cells; SLVT 8.5%; 136 lockup latches; stitch 48.1 mm; utilization 51.00%
ci_e566280,place,-56.0,-19737,,,,,e566280,2026-12-21,CI command on a clean checkout; core height nearer 52% utilization (52.2% on a 311.04 x 194.40 um die); bist -56.0; mac_clk +347.5; 137 lockup latches; stitch 47.8 mm; outside the trial bound and reverted in 91fd7f3
cts_fc9b7ac,cts,-99.7,-36896,1.4,,,,fc9b7ac,2026-12-21,cts.tcl on the placed database of 4c655b8 (RTL e8a25d6); func at SS and FF in one session; 24 min with 3 threads; 879 clock gates with 3396 copies and 541 leaf buffers below a tree of 480 buffers; core_clk registers 372.2 to 440.9 ps at SS (mean 403.7); 2429 hold buffers; 135618 cells; binds on the queue-state macro inputs
shift_hold_fc9b7ac,cts,-138.0,-41546,-2.0,,,,fc9b7ac,2026-12-21,shift_hold.tcl on cts_fc9b7ac with a BUFx16f at the scan_mode pin (not committed in that form); 18 min with 4 threads; report_stage.tcl one corner a session: func and bist SS setup -138.0 (1648 and 1495 failing); func and bist FF hold -2.0 (31 input registers); shift FF hold -2.0 (32); 9607 shift hold buffers and 12036 in all; 145226 cells; clock-pin slew at most 53.1 ps at TT; 17 pins over the slew limit
place_main_668dcbe,place,-41.5,-8561,,,,,668dcbe,2026-12-21,make place on a fresh build folder of main (RTL e8a25d6); repeats ci_e8a25d6 exactly; bist -41.5; mac_clk +345.1; shift met; check_floorplan 75 of 75
grtprobe_main,grt,,,,15,,,668dcbe,2026-12-21,global route of 3_1_place.odb before repair and without a tree; 5 extra iterations; 1706 mm; 107295 nets
cts_be1,cts,-161.8,-11140,7.2,,,,4c655b8,2026-12-21,cts.tcl of 4c655b8 on place_main_668dcbe; 34 min on 8 threads; core_clk flop mean 580.3 ps SS and 300.3 ps FF; -325.7 before setup repair; 136298 cells; 5038 tree and 3723 hold buffers
shift_be1,cts,,,-154.5,,,,4c655b8,2026-12-21,shift_hold.tcl on cts_be1; 17265 hold buffers; shift hold left on the tck to core_clk crossings; 153563 cells
grt_be1g,grt,,,,4830,,,668dcbe,2026-12-21,route.tcl with -allow_congestion and 10 extra iterations on shift_be1 (the stage's own run at 3.5 min an iteration was stopped at its 12th of 50); 2437 mm; overflow in a column from 85 to 115 um
route_be1g,route,,,,4830,202621,,92d25bf,2026-12-21,detail_route.tcl on grt_be1g; 0th iteration only in 47 min at 28 GB peak on 10 threads; 2062 mm and 2.44 M vias; 44736 eolKeepOut and 18815 shorts on M2; stopped at the 1st iteration and no database written
grt_be2g,grt,,,,1182,,,fc9b7ac,2026-12-21,route.tcl with -allow_congestion and 10 extra iterations on the shift-hold database of the reworked tree stage (145225 cells); 23 min on 4 threads; 2355 mm; the column from 80 to 120 um remains
place_d70,place,-61.0,-19381,,,,,9f8b562,2026-12-21,trial: density 0.70 with the routability mode (no inflation); outside the trial bound; not kept
cts_f34ce34,cts,-79.6,-27367,3.2,,,,f34ce34,2026-12-21,cts.tcl with the macro taps through a BUFx4 on the placed database of 4c655b8; func at SS and FF in one session; 27 min with 4 threads; core_clk registers and macros 348.0 to 449.5 ps at SS (mean 407.5); macro branches 16.7 to 36.9 ps early at FF; 2283 hold buffers; 135473 cells
shift_hold_c1bb604,cts,-81.7,-27763,2.7,,,,c1bb604,2026-12-21,shift_hold.tcl on cts_f34ce34 with the scan_mode port buffered; 15 min with 4 threads; report_stage.tcl one corner a session: func SS setup -81.7 (1338 failing) and bist -81.7 (1284); hold met in every mode and corner (FF +2.7 and SS +8.2 in shift); 9617 shift hold buffers and 11900 in all; 145092 cells; clock-pin slew at most 53.1 ps at TT; 12 pins over the slew limit at most 351 ps; macro inputs hold +12.7 ps at FF
ci_a351fa8,place,-41.5,-8561,,,,,a351fa8,2026-12-21,CI command on a clean clone of a351fa8 with an empty HOME; exit 0; signoff-lock OPEN on test=workload only; bist -41.5; early signoff PARTIAL 4 passed; check_floorplan 75 of 75
route_be2g,route,,,,1182,172008,,a351fa8,2026-12-21,detail_route.tcl on grt_be2g; 0th iteration only in 63 min at 27 GB peak on 8 threads; 1993 mm; 42351 eolKeepOut and 15785 shorts on M2; stopped at the 1st iteration and no database written
place_main_4e6b249,place,-41.5,-8561,,,,,4e6b249,2026-12-21,make place on an empty build folder of 4e6b249 (RTL e8a25d6); placed database byte for byte that of place_main_668dcbe; bench run again at freeze with the same figures
cts_main_4e6b249,cts,-79.6,-27367,3.2,,,,4e6b249,2026-12-21,cts.tcl on place_main_4e6b249 with 8 threads; 135473 cells and 2283 hold buffers as in cts_f34ce34 at 4 threads; the builder left clock_gate_clone_1334/CLK open (four slot-table flops unclocked) without a message
shift_main_4e6b249,cts,,,4.3,,,,4e6b249,2026-12-21,shift_hold.tcl on cts_main_4e6b249; 9617 shift hold buffers; 145092 cells and 11900 hold buffers; repair did not see the four unclocked flops
grt_main_4e6b249,grt,,,,1204,,,4e6b249,2026-12-21,route.tcl on shift_main_4e6b249 with 8 threads in 29 min; M2 306 M4 461 M6 420; 2346 mm; 0 antenna violations
stitch_h1,cts,,,,,,,bc9a60a,2026-12-21,scan_restitch.tcl on cts_main_4e6b249 with the open clock pin joined by hand in a copy; 4 threads; 26 min and 3.5 GB; 128 lockup latches against 136; 62.7 mm of stitch wire against 51.5; estimate of 2602 links needing hold buffers against 9894
shift_h1,cts,-92.5,,2.7,,,,5d4fbe8,2026-12-21,shift_hold.tcl on stitch_h1; 4874 shift hold buffers against 9617; 140340 cells; shift hold +6.6 SS and +2.7 FF (core_clk); func setup SS -92.5 (2076 failing) against -81.7 (1381)
grt_h1,grt,,,,1159,,,5d4fbe8,2026-12-21,route.tcl on shift_h1 with 4 threads in 31 min; M2 282 M4 472 M6 395; 2344 mm; halving the hold buffers in the slot-table band leaves the overflow where it was
cts_probe_bc9a60a,cts,,,,,,,bc9a60a,2026-12-21,cts.tcl with the open-sink join on place_main_4e6b249 with 4 threads; SINK clock_gate_clone_1334/CLK joined to clknet_leaf_136 1.4 um away; the pin is open straight after clock_tree_synthesis
route_main_4e6b249,route,,,,1204,82555,,4e6b249,2026-12-21,detail_route.tcl on grt_main_4e6b249 with 10 threads and iterations bounded at 1; 170536 after the 0th and 82555 after the 1st; 1985 mm and 2.38 M vias; 1 h 44 min at 29.7 GB peak; stopped in its own wire count before writing the database (lost)
final_trial,final,,,,,,,91f42cb,2026-12-21,final.tcl on the unrouted global-route database as a trial of the stage; DPL-0050 with L fillers alone; with every Vt 800650 fillers and a GDS in 26 s
route_r2,route,-640.8,-426315,-104.6,1159,168901,,91f42cb,2026-12-21,detail_route.tcl of 91f42cb on grt_h1 with 14 threads bounded at the 0th iteration; 51 min at 29.0 GB; 1987 mm and 2.34 M vias; final.tcl of e67b9b7 with 817332 fillers and the GDS by hand; WNS TNS and hold are signoff func SS on its own extraction of this route (4451 setup and 31 hold endpoints failing); LVS 4169 shorts; scan shift reset-x and MBIST (5500 cycles) pass on the final netlist
floor_e1,grt,-161.2,-140951,3.8,619,,,3ff492f,2026-12-21,floorplan of 3ff492f (cache row east of the queue-state row; channel blockages; minimum-width pins) with the capacities of d7d675d; 8 threads; placed -107.1 ps (1690 failing) against -41.5; WNS and TNS func SS after shift hold on estimated wires (2811 failing); hold is the shift-hold stage's worst at both corners; 141092 cells; M2 132 M4 251 M6 222; 2365 mm
floor_e2,place,-104.3,,,,,,3ff492f,2026-12-21,cache row 2 um east of a queue-state row moved 6 um west; placement repair's worst slack at SS; 4 threads; restitch stopped on a hold cell between synchronizer stages (fixed in 8491aa7)
floor_e3,place,-105.7,,,,,,3ff492f,2026-12-21,as floor_e2 without the channel blockages; 3 threads; stopped after placement
floor_e4,place,-101.7,,,,,,3ff492f,2026-12-21,as floor_e2 without routability-driven placement; 3 threads
grt_e1b,grt,,,,0,,,3ff492f,2026-12-21,route.tcl of 3ff492f on the tree database of floor_e1; 0.25 held back on M2 M3 0.20 M4 0.15 M5 0.10 M6 M7; 30 extra iterations (13 used); 2237 mm; 17 min at 8 threads
place_e5,place,-41.5,,,,,,d7d675d,2026-12-21,floorplan of d7d675d with pins at minimum width; 3 threads; 127355 cells and the same worst slack as place of d7d675d
grt_h1b,grt,,,,0,,,3ff492f,2026-12-21,route.tcl of 3ff492f on the tree database of grt_h1 (old floorplan); 4 threads; 17 min; 2199 mm; M2 44.8% M4 47.4% M6 44.3%
route_e1,route,,,,0,102448,,3ff492f,2026-12-21,detail_route.tcl on grt_e1b at 12 threads; pin access 16 min; 172846 after the 0th iteration (42 min) and 102448 after the 1st (53 min); 29.1 GB peak; stopped in the 2nd iteration at the end of the session without a database
ci_12ff976,place,-55.8,-10884,,,,,12ff976,2026-12-21,the CI command on a clean clone with an empty HOME (rc 0); RTL cf63a2b; func SS on wires estimated from placement (739 failing); 28219 flops in 16 chains of 1763 to 1765 with 132 lockup latches; bench 14 of 15 items with test=workload at 2.027
main_cf63a2b,grt,-131.6,-50472,4.1,,,,12ff976,2026-12-21,"make place and the tree stages of the committed flow on RTL cf63a2b at 8 threads in the main build; placed -55.8 ps (same as ci_12ff976); tree -87.6 ps after repair with two open sinks joined; restitch 118 lockup latches and 63399 um of stitch wire; 141631 cells; WNS and TNS func SS after shift hold by the report with propagated clocks (1710 failing) against -103.1 ps (2187) for grt_h1's tree database by the same report; global route was in its 16th of 30 extra iterations, so with overflow left to clear, when the records were written"
grt_m2,grt,,,,0,,,8593bcf,2026-12-22,route.tcl of 3ff492f on main_cf63a2b's shift hold database at 8 threads; 0 overflow after 21 of 30 extra iterations; 2468 mm; 53 min; M2 46.0% M4 49.8% M6 49.0%
setup_m2,setup,-2.9,-12,5.0,,,,744f472,2026-12-22,setup_repair.tcl and shift_recheck.tcl on main_cf63a2b's shift hold database at 8 threads; func SS from -108.3 ps (TNS -34538) by the stage timer; -41.3 ps by the report of main_cf63a2b (from -131.6); 791 resized and 113 inserted in 763 s; shift hold +5.0 ps with 6 delay cells; 141678 cells
grt_f1,grt,,,,0,,,744f472,2026-12-22,setup_repair.tcl and shift_recheck.tcl of 744f472 then route.tcl on main_cf63a2b's shift hold database at 8 threads (nice); 0 overflow after 19 extra iterations; 2450 mm; 50 min; a report of it after read_guides estimated no wires from the guides (GRT-0008) and is not used
route_m2,route,,,,0,131737,,8593bcf,2026-12-22,detail_route.tcl on grt_m2 at 12 threads with DROUTE_END_ITER=2; pin access 16 min; 200526 after the 0th iteration (47 min) and 131737 after the 1st (49 min); killed by the kernel for want of memory at the start of the 2nd (29.3 GB resident) when a synthesis beside it took 18.5 GB; no database
synth_s1,synth,,,,,,,e229bd7,2026-12-22,synth.tcl with arrays mapped word by word ahead of the coarse passes and keep on the macro collar registers; 106372 logic and 117030 cells against 104886 and 115482; 28344 flops against 28126 (12 collar register sets instead of 1); 18 min and 18.5 GB peak against 12 min and 1.0 GB
grt_f2,grt,-2.9,-12,5.0,0,,,903144c,2026-12-22,setup_repair.tcl and shift_recheck.tcl of 903144c (wires estimated before the constraints) then route.tcl on main_cf63a2b's shift hold database at 8 threads (nice); WNS TNS and shift hold from the stages on wires estimated from placement; 0 overflow after 18 extra iterations; 2424 mm; 45 min
place_s1,place,-112.6,-66818,,,,,331f255,2026-12-22,make place on the synthesis of synth_s1 at 8 threads; 128910 cells; utilization 51.3%; SLVT 7.6%; 16 chains of 1776 to 1779 with 129 lockup latches; worst path from u_xlat.chosen[2] through the read multiplexer that memory_dff had placed ahead of it; the synthesis change was taken back
ci_3954e9f,place,-55.8,-10884,,,,,3954e9f,2026-12-22,the CI command on a clean clone with an empty HOME (rc 0; 42 min); synthesis 8.5 min at 1.0 GB peak; 128082 cells; bench 14 of 15 items with test=workload at 2.027; utilization 51.00%
place_s3,place,-113.1,-83580,,,,,3954e9f,2026-12-22,synth.tcl of synth_s1 with memory_dff ahead of memory_collect and memory_map (106385 logic cells; 28337 flops; 18 min; 18.6 GB) and make place at 8 threads; 129735 cells; u_xlat.chosen stays a register ahead of its multiplexer; not kept
grt_f3,grt,-957.2,-723361,-88.2,0,,,3954e9f,2026-12-22,route.tcl of 3954e9f with a repair added in the global route's session (not committed) on grt_f2's input at 8 threads (nice); 0 overflow after 23 extra iterations; 2472 mm; 65 min; func WNS TNS and hold on wires from the global route with both corners before repair; repair_design had not finished its first pass after 20 min and the trial was stopped
route_m3,route,-921.4,,-141.3,0,50546,,38fc3fc,2026-12-22,make signoff on a fresh checkout with an empty build folder at 8 threads (detailed route 12) with DROUTE_END_ITER=7; every stage to global route repeated setup_m2 and grt_f2 exactly (-2.9 ps after setup repair; 141677 cells; 0 overflow; 2424 mm); detailed route 197305 after the 0th iteration to 50546 after the 7th in 1 h 44 min at 30.0 GB; 2074 mm and 2.45 M vias; 7 in 10 markers in x 120-180 y 100-160 um; WNS and worst hold are signoff's on the extracted route (func SS setup; shift SS hold)
signoff_m3,signoff,-921.4,,-141.3,,50546,22410,38fc3fc,2026-12-22,whole signoff run on route_m3 with --record -j 12 in 1 h 58 min; SIGNOFF FAIL with 13 checks passed; rtl killed by the kernel for want of memory beside an experiment; lvs 774 shorts; clocks port skew 121.2 ps; netlist checks pass chains reset and MBIST (5500 cycles) and fail cell count and stitch wire (split net)
grt_r1,grt,-386.9,-243754,-2.6,0,,,38fc3fc,2026-12-22,trial (not committed) of repair_design then repair_timing setup and hold in a global route session on route_m3's 4_4_hold.odb at 3 threads; both corners; -817.0 ps before; -505.4 after repair_design; -271.2 after setup repair; -386.9 after hold repair; 145605 cells; 1 h 23 min
dens_p1,route,-28.7,-2285,5.1,0,147890,,38fc3fc,2026-12-22,trial (not committed) of global placement at target density 0.65 against 0.75; placed -96.2 ps; -28.7 ps after the setup repair stage; 143428 cells; global route 0 overflow and 2561 mm; detailed route 147890 after the 0th iteration against 197305; stopped at the start of its 1st iteration to keep memory for the sign-off run
main_m4,grt,-2.9,-12,5.1,0,,,2a4463d,2026-12-22,rebuild of every stage from a fresh checkout with an empty build folder at 8 threads; synthesis to global route repeated route_m3 exactly (-55.8 ps placed; -2.9 ps after setup repair; 141677 cells; 0 overflow after 18 extra iterations; 2423727 um; global route 46 min); WNS TNS and hold on wires estimated from placement; detailed route not run again
pad_p1,route,-4.5,-7,5.0,0,201514,,2a4463d,2026-12-22,trial (not committed) of one site of detailed-placement padding on each side of cells with four or more signal pins at 0.6 or more pins a site; placed -56.5 ps; -4.5 ps after setup repair; 141495 cells; global route 0 overflow and 2472 mm; detailed route 201514 after the 0th iteration against 197305 (47 min after 11 min of pin access at 12 threads; 27.5 GB); stopped and not taken (runs/route_hot_block.rst)
reg_r1,grt,,,,,,,2a4463d,2026-12-22,trial (not committed) on pad_p1's database of a tenth more capacity held back in every layer over x 120-180 y 100-160 um in global route; still removing overflow in its 23rd extra iteration after 2 h 17 min (19 iterations and 50 min without it); stopped without a detailed route (runs/route_hot_block.rst)
blk_p1,place,-62.4,-26611,,,,,56ebb39,2026-12-22,trial (not committed) of a partial placement blockage of 40% maximum density over x 120-180 y 100-160 um in global placement; block cell density 20-26% against 52-64%; displaced cells went to x 280-300 y 80-140; WNS and TNS are the repair stage's before legalization (-45.6 ps and -6266 ps on main_m4 at that point); detailed placement failed on 286 repair buffers (DPL-0036) (runs/route_hot_block.rst)
grt_c1,route,-90.7,-23052,7.3,0,242163,,e78e322,2026-12-23,trial (not committed) of global_route -critical_nets_percentage 10 -resistance_aware after estimate_parasitics -placement on main_m4's shift check database at 6 threads; 0 overflow after 18 extra iterations; 2352 mm; 1817131 vias against 1697347; 56 min; WNS TNS and hold on the global route's wires in its session at SS (-698.4 ps and -108.7 ps hold in arrival order); detailed route 242163 after the 0th iteration against 197305 with more markers in the register rows at y 60-120 and on V3 and V4 (runs/route_spread.rst)
rd_p1,place,,,,,,,e78e322,2026-12-23,trial (not committed) of global placement with -routability_driven; with full layer capacity its weighted congestion was 0.806 against a target of 1.01 and no cell was inflated; with the flow's layer adjustments set first 12 rounds inflated 0.2 to 0.7% of cell area each and reached 1.068; stopped in global placement (runs/route_spread.rst)
spread_s2,route,-2.9,-7,5.0,0,185946,,e78e322,2026-12-23,trial (not committed) of a partial placement blockage of 65% over x 120-180 y 100-160 um in global placement removed before legalization; placed -137.7 ps; -2.9 ps after the setup repair stage; 142372 cells; global route in arrival order 0 overflow after 22 extra iterations and 2594 mm; detailed route 185946 after the 0th iteration against 197305 (44 min after 15 min of pin access at 12 threads; 28.5 GB) with the block nearly clean and 2322 to 3483 markers a bin at x 0-80 y 100-120 (runs/route_spread.rst)
ci_d504d0d,place,-137.7,-19882,,,,,d504d0d,2026-12-23,the CI command on a clean clone of the blockage commit (branch spread; not on main) with an empty HOME beside a detailed route; rc 0; 51 min; the placement repeated spread_s2
spread_s1,route,-2.9,-7,5.0,0,229253,,e78e322,2026-12-23,trial (not committed) of spread_s2's placement with the global route by slack of grt_c1; 0 overflow after 22 extra iterations; 2488 mm; 1828243 vias; 62 min; detailed route 229253 after the 0th iteration against 242163 on grt_c1 (51 min at 12 threads; 28.9 GB); WNS TNS and hold from the stages on wires estimated from placement (runs/route_spread.rst)
g65_old,route,-441.0,-241078,-181.7,0,26664,,e20eacb,2026-12-23,trial of target density 0.65 (branch dens65; not on main); placed -54.7 ps; -28.7 ps after setup repair; 143435 cells; global route in arrival order 0 overflow after 16 extra iterations 2561 mm 1667078 vias 28 min; WNS TNS and hold on the global route's wires at SS; detailed route 147890 after the 0th iteration 76223 after the 1st 76019 after the 2nd and 26664 after the 3rd; stopped in the 4th at the end of the session (runs/route_density.rst)
g65_slack,grt,-66.8,-14557,-6.1,0,,,e20eacb,2026-12-23,trial on g65_old's database of global_route -critical_nets_percentage 10 -resistance_aware; 2492 mm; 1788335 vias; 44 min; with -critical_nets_percentage alone the route equals g65_old; no detailed route (runs/route_density.rst)
cugr_m4,grt,,,,162581,,,129d22e,2026-12-23,trial of global_route -use_cugr on main_m4's database; 2 min; 2806 mm; its own overflow count 162581 on 90736 nets; not taken; no detailed route (runs/route_density.rst)
dsp,place,-98.8,-7978,,,,,e20eacb,2026-12-23,trial of density 0.65 with the 65% blockage of spread_s2; placed -98.8 ps; the scan restitch stage stopped twice with a segmentation fault in the timer at its hold report; -196.4 ps after the setup repair stage with sta::network_changed added to pass it (runs/route_density.rst)
ci_e20eacb,place,,,,,,,e20eacb,2026-12-23,the CI command on a clean clone of the density commit (branch dens65) with an empty HOME beside a detailed route at low priority; rc 0; 74 min
adj_dA,grt,-3331.2,-2000446,-143.8,1167,,,e20eacb,2026-12-23,trial on d65's shift check database of a larger reserve on the lower layers (M2 0.55 M3 0.45 M4 0.30 M5 0.15 M6 0.10 M7 0.05) from a session script; 30 extra iterations; 2991 mm; overflow mostly horizontal over the slot table and translation unit; 3 h 41 min beside four other routes; not taken; no detailed route (runs/route_layer_reserve.rst)
adj_dB,grt,-2298.3,-1782885,-101.0,2926,,,e20eacb,2026-12-23,as adj_dA with M2 0.65 M3 0.50 M4 0.30 M5 0.10 M6 0.10 M7 0.00; 3097 mm; 3 h 54 min; not taken; no detailed route (runs/route_layer_reserve.rst)
adj_rAres,grt,,,,1071,,,e20eacb,2026-12-23,as adj_dA with -critical_nets_percentage 10 -resistance_aware and a repair in the same session; 2993 mm; stopped in its repair because the route overflowed; no timing figure (runs/route_layer_reserve.rst)
adj_mA,grt,,,,,,,2a4463d,2026-12-23,as adj_dA on main_m4's shift check database (density 0.75); stopped in its 19th extra iteration; no figure (runs/route_layer_reserve.rst)
u44,route,-174.4,-250267,-21.0,0,97122,,3477208,2026-12-23,trial (not committed) of an outline for 44% utilization (338.688 x 211.680 um die; 43.9% at the floorplan; a miss of the specification's 52%) at target density 0.45 against a feasible 0.42; flow stages at 6 threads beside d55; placement repair -121.6 ps; WNS TNS and hold are the setup repair stage's own at its end (worst endpoint u_tap.data_shift[49] on the 1000 ps core_clk to tck bound); 146650 cells; global route 0 overflow after 10 extra iterations 2632 mm 1573387 vias 16 min; detailed route at 12 threads bounded at the 0th iteration 97122 against 147890 for g65_old (M2 59713 against 74865); 2295 mm; 33 min after 9 min of pin access; peak 28.2 GB (runs/route_lower_density.rst)
d55,route,-194.7,-95641,-10.2,312,142473,,3477208,2026-12-23,trial (not committed) of target density 0.55 on the flow's outline (feasible 0.51); the placer stopped at overflow 0.185 (GPL-0999); flow stages at 8 threads; placement repair -107.1 ps; WNS TNS and hold are the setup repair stage's own at its end (worst endpoint u_tap.data_shift[40]); 144486 cells; global route 312 overflow after 30 extra iterations (M6 220 M4 58 M2 34) all in the column x 180-200 um of the prefetch buffer's west macro; 2886 mm; 1871491 vias; 1 h 59 min; detailed route at 12 threads bounded at the 0th iteration 142473 (M2 70663); 2472 mm; 39 min after 10 min of pin access; peak 29.0 GB (runs/route_lower_density.rst)
rtl_k1,synth,,,,,,,a3ead74,2026-12-24,"branch rtlnames (not on main): synth.tcl with every array mapped by entry ahead of the coarse passes and keep on every flop; 106516 logic and 117668 cells; 28574 flops; 9 min and 18.5 GB; the rtl check on its scan-swapped database passed 5 of 6 items, with 1 of 28855 register next states unmatched (u_qstate.stage_read[105], through cancel_op[105] tied to 1) and every macro input matched; 33 min and 38.8 GB (runs/rtl_check_trace.rst)"
main_f9214de,route,-441.0,-241078,-181.7,0,26664,34344,f9214de,2026-12-24,"the flow of f9214de (density 0.65) from an empty build folder on a new machine; stages at 8 threads; repeats d65 and g65_old exactly (placed -96.2 ps; -28.7 ps after setup repair; 143435 cells; 2561.1 mm); WNS, TNS and hold are func at SS on the global route's wires from the route stage; detailed route alone at 12 threads bounded at its 3rd iteration: 147890, 76223, 76019, 26664 in 78 min, 30.2 GB; views and netlist checks from it: stitch 2.36%, chains, reset and memory test pass, cell count fails (runs/route_alone.rst)"
grt_rep1,grt,-125.1,-59997,-135.7,0,,,f9214de,2026-12-24,"trial (session script) on main_f9214de's shift check database: global route, repair_design, repair_timing -setup and -hold with incremental global routes, both corners loaded, 3 threads beside the detailed route; -343.4 ps before repair, -106.6 ps after setup repair; 147331 cells; 1 h 43 min; not routed in detail (runs/route_alone.rst)"
drt_res1,route,,,,,11105,,f9214de,2026-12-24,"trial (session script): detailed_route without a bound on the route of main_f9214de bounded at its 3rd iteration, 12 threads; two attempts stopped with DRT-1231 on flop pins without an access point, and each retry took the wires off those pins' nets (5 pins); the third kept the wires and counted 26342, 26296, 26289, 19994, 15175, 12550 and 11105 after its 0th to 6th iterations at 7 to 11 min each; stopped to close the session; no database written (runs/route_alone.rst)"
ci_ab62e95,place,-96.2,-40112,,,,,ab62e95,2026-12-24,the CI command on a clean clone of ab62e95 (density 0.65) with an empty HOME beside a detailed route; rc 0; 32 min
grid_f7686b7,grt,-449.4,-354900,-205.7,0,,,f7686b7,2026-12-24,"RTL of 3d08766 with the power grid built to the bump plan (M8 every 10 um, four M9 straps a bump column, M7 every 25 um a rail) and -6 ps minimum port delays; -96.2 ps placed, -33.1 ps (TNS -2.57 ns) after setup repair, hold +5.36 ps; 143474 cells; 2569.0 mm, 1670397 vias, M7 at 18.6%; func at SS on the global route's wires; beside another flow (runs/rtl_repairs.rst)"
ci_8813b16,place,-130.4,-118333,,,,,8813b16,2026-12-24,the CI command on a clean clone of 8813b16 (RTL e7993f1) with an empty HOME beside a flow and a trial; rc 0; 51 min; 111129 logic cells; die 317.952 x 198.720 um at 51.7%; 136171 placed cells; bench OPEN with test=workload at 2.021 (pending) and the 11 other runs passing; signoff --early PARTIAL with 5 passed; check-floorplan 75 checks passed
int_0f48794,shift_check,-193.4,-7591,-3.6,,,,0f48794,2026-12-24,"RTL 0f48794 (the mends before the intake and full-window rules) with the grid of f7686b7, from an empty build folder at 8 threads beside the CI command and a trial; 111452 logic cells; die 317.952 x 198.720 um; -130.0 ps placed, -196.5 ps after the tree stage, -233.5 ps before and -193.4 ps after the setup repair stage in its own view (scan_en free), func alone -196.3 ps at u_qstate.data_exact before it; shift check: shift hold +5.0 ps, 152957 cells; global route still running when the record was written (runs/rtl_repairs.rst)"
grt_rep2,grt,-193.7,-80812,-104.4,0,,,f7686b7,2026-12-24,"trial (session script) on the shift check database of grid_f7686b7: global route with both corners loaded (-332.0 ps), repair_design and an incremental route (-295.9 ps), repair_timing -setup with the tree stage options and -repair_tns 5 and an incremental route (-193.7 ps); hold repair had not ended when the record was written; 4 threads beside a flow"
int_476b8ff,shift_check,-224.7,-24663,5.0,,,,476b8ff,2026-12-25,"RTL 476b8ff (registered count-row selects) from an empty synthesis at 8 threads beside a trial; 111026 logic cells; -232.8 ps placed (table_line); setup repair stage's own view -285.1 to -224.7 ps at u_tap.state[15]; func alone -103.6 ps (TNS -24.1 ns) at clock gate enables, u_qstate.data_exact -50.1 ps; shift check hold +5.0 ps, 152676 cells (runs/layout_476b8ff.rst)"
grt_rep3,grt,-264.4,-64931,-29.4,0,,,2c49662,2026-12-25,"route.tcl of 2c49662 on the shift check database of grid_f7686b7 at 6 threads: global route -332.0 ps (2568.7 mm, no overflow), repair_design -295.9 ps, unlimited setup repair -264.4 ps (TNS -60.4 ns), hold repair -104.4 to -29.4 ps (RSZ-0064); 145658 cells; 549 slew and 1 capacitance violations left; 2 h 37 min (runs/layout_476b8ff.rst)"
ci_9e3b6dd,place,-113.8,-56250,,,,,9e3b6dd,2026-12-25,"the CI command on a clean clone of 9e3b6dd (RTL 64fd080) with an empty HOME beside a flow; rc 0; 39 min; 110617 logic cells; die 317.952 x 198.720 um at 51.7%; 135465 placed cells, SLVT 9.2%; worst issue_valid to the queue state's dynamic macro; bench OPEN with test=workload at 2.018 (pending) and the other runs passing; signoff --early PARTIAL with 5 passed; check-floorplan 75 checks passed"
int_64fd080,grt,-201.1,-1663,5.0,,,,64fd080,2026-12-25,"RTL 64fd080 from the placement of ci_9e3b6dd (same scripts, content stamps) at 8 threads; tree stage -201.4 ps (TNS -131.3 ns); restitch 16 chains of 1875 to 1877 flops, 130 lockup latches, 63207 um; shift hold -126.7 ps repaired to +5.0 ps with 5480 buffers; setup repair stage's own view -236.4 to -201.1 ps (TNS -149.3 to -1.7 ns) at u_tap.data_shift[59]; func alone -127.8 ps (TNS -1.23 ns, 12 endpoints) at the enables of the read-request port register's clock gate copies, fed from host_rd_ready through a 175 ps hold buffer; shift check hold +5.0 ps, 151854 cells; global route with the route stage of d4bd975 stopped in its 24th extra iteration after 3 h 28 min (runs/layout_64fd080.rst)"
drt_rep3,detail_route,,,,,80597,,d4bd975,2026-12-25,"the flow's detailed route script on the repaired global route of grt_rep3 (RTL 3d08766, grid of the bump plan) at 7 threads beside a flow; pin access 17 min; 155557 violations after the 0th iteration (about 75 min) and 80597 after the 1st (65 min) against 147890 and 76223 for main_f9214de; peak 30.2 GB; stopped in the 2nd iteration (runs/layout_64fd080.rst)"
int_022529d,shift_check,-199.9,-15787,5.0,,,,022529d,2026-12-25,"RTL of the window and wake-up mends (the same RTL as 4c1e5be) from an empty build folder at 8 threads beside other runs; 116597 logic cells and 128395 in all; die 321.408 x 200.880 um at 51.9%; 142235 placed cells, SLVT 9.3%; tree stage -197.5 ps (TNS -226.4 ns); restitch 16 chains of 1924 to 1925 flops, 125 lockup latches, 64840 um; setup repair stage's own view -270.2 to -199.9 ps (TNS -243.8 to -15.8 ns) in 2 h 20 min; func alone -94.5 ps (TNS -15.6 ns) at clock gate copies' enables, hold +2.1 ps; shift check hold +5.0 ps, 157884 cells; its route stage was stopped in the global route after 30 min (runs/congestion_4c1e5be.rst)"
ci_4c1e5be,place,-114.3,-72342,,,,,4c1e5be,2026-12-25,"the CI command on a clean clone of 4c1e5be with an empty HOME beside a flow; rc 0; 51 min; 116597 logic cells; die 321.408 x 200.880 um at 51.9%; 142235 placed cells, SLVT 9.3%; shift +4713.5 ps; bench OPEN with test=workload at 2.002 (pending) and the other runs passing; signoff --early PARTIAL with 5 passed; check-floorplan 75 checks passed"
grt_022529d,grt,,,,158417,,,022529d,2026-12-25,"trial (session script) of the route stage's global route on the shift stage database of int_022529d at 4 threads: overflow 158417 before extra iterations (M2 97570, M4 45751, M6 14479; from a route with none, under a minute); stopped in its 21st of 30 extra iterations after 2 h 25 min, each slower than the last (runs/congestion_4c1e5be.rst)"
place_d60,place,-118.6,-68792,,77948,,,022529d,2026-12-25,"trial (not committed) of global placement at density 0.60 on RTL 4c1e5be from the scan-swapped database of int_022529d at 4 threads; setup from the repair stage's report; overflow of a global route without extra iterations on the placed database, against 98829 for int_022529d (runs/congestion_4c1e5be.rst)"
place_r65,place,-120.2,-133319,,42404,,,022529d,2026-12-25,trial of routability-driven global placement by the global router from overflow 0.2 at density 0.65 on RTL 4c1e5be at 4 threads; 13.8% inflation; 144010 placed cells; overflow without extra iterations M2 14115 M4 24125 M6 4150; taken into the flow as 0b9f141 (runs/congestion_4c1e5be.rst)
place_r60,place,-125.3,-218484,,41197,,,022529d,2026-12-25,trial (not committed) of routability-driven global placement by the global router from overflow 0.2 at density 0.60 on RTL 4c1e5be at 4 threads; 11.4% inflation; 143842 placed cells (runs/congestion_4c1e5be.rst)
ci_0b9f141,place,-120.2,-133005,,,,,0b9f141,2026-12-25,"the CI command on a clean clone of 0b9f141 (RTL 4c1e5be, routability-driven placement) with an empty HOME beside a flow and a detailed route; rc 0; 64 min; 116597 logic cells; die 321.408 x 200.880 um at 51.9%; 144010 placed cells, SLVT 10.0%; mac_clk +341.1 ps, shift +4811.9 ps; 16 chains of 1923 to 1926 flops; bench OPEN with test=workload at 2.002 (pending) and the other runs passing; signoff --early PARTIAL with 5 passed; check-floorplan 76 checks passed"
int_0b9f141,shift_hold,-211.9,-253068,5.0,80053,,,0b9f141,2026-12-25,"the flow of 0b9f141 at 8 threads from the scan-swapped database of int_022529d (same scripts before placement, content stamps); the placement repeats place_r65 exactly (144010 cells, 42404 overflow before extra iterations); WNS and TNS from the tree stage's own view (-198.2 ps and -227.3 ns for int_022529d), hold the shift hold stage's; restitch 16 chains of 1923 to 1926 flops, 140 lockup latches; 160687 cells; overflow of a global route without extra iterations on the shift stage database, against 158417 for int_022529d; the setup repair stage was running when the record was written (runs/congestion_4c1e5be.rst)"
drt_res2,detail_route,,,,,155557,,d4bd975,2026-12-25,"trial (session script): the flow's detailed route command on the repaired global route of grt_rep3 (RTL 3d08766, grid of the bump plan) at 6 threads bounded at its 0th iteration beside a flow and the CI command, pin access and preparation 31 min, 0th iteration 83 min, 155557 violations as drt_rep3 at 7 threads, peak 27.8 GB; carried on in a new session with -no_pin_access, it stopped after a fifth of its 0th iteration with DRT-1231 on five flop pins without an access point (runs/route_resume.rst)"
grt_0b9f141,grt,,,,80053,,,0b9f141,2026-12-25,"trial (session script) of the route stage's global route on the shift stage database of int_0b9f141 at 2 threads with a congestion report every five extra iterations: overflow in the plane 23922 in 10005 gcells before extra iterations, 8326 in 6016 after 5 (12 min) and 3393 in 2550 after 10 (40 min); 80053 is the layers' total before extra iterations; still running when the record was written (runs/congestion_4c1e5be.rst)"
int_35283f3,shift_check,-156.9,-188216,5.0,,,,35283f3,2026-12-26,"the flow of 35283f3 (scripts of 0b9f141) from an empty build folder on a new machine at 8 threads; synthesis to the shift hold stage repeats int_0b9f141 exactly (116597 logic cells, 144010 placed cells, 160687 cells); setup repair stage in its own view (scan_en free) -243.1 to -211.7 ps (TNS -303.7 to -189.7 ns) in about 35 min, worst endpoint throughout u_tap.data_shift[10] on a scan link from a mac_clk lockup latch; WNS and TNS are func alone after the shift check (160858 cells), hold the shift check's (runs/setup_view.rst)"
int_view,shift_check,-164.6,-143177,5.0,,,,11c0076,2026-12-26,"setup repair stage and shift check of 11c0076 (setup repaired with scan_en at 0) on the shift stage database of int_35283f3 at 8 threads, 59 and 3 min; the repair's table -202.8 to -164.2 ps (TNS -302.7 to -138.8 ns, 4144 to 3086 endpoints); func alone after the shift check -164.6 ps at queue_count[4], TNS -143.2 ns, hold +23.3 ps; 160910 cells (runs/setup_view.rst)"
grt_35283f3,grt,-1449.8,-2569903,-165.2,933,,,35283f3,2026-12-26,"trial (session script) of the route stage's global route (M2 to M7, the stage's reserves, 30 extra iterations) on the shift stage database of int_35283f3 at 4 threads beside the flow; 2 h 57 min, 5.8 GB; overflow M2 171, M4 240, M5 9, M6 506, M7 7 after the 30th extra iteration, from 80053 before them; 3494408 um of wire, 2222434 vias; timing on its wires before any repair in the earlier view with scan_en free (runs/setup_view.rst)"
ci_0756876,place,-120.2,-133005,,,,,0756876,2026-12-26,"the CI command on a clean clone of 0756876 (setup view of 11c0076 and make route-more, neither on CI's path) with an empty HOME beside a detailed route trial; rc 0; 37 min; 116597 logic cells; 144010 placed cells, SLVT 10.0%; bench OPEN with test=workload at 2.002 (pending) and the other runs passing; signoff --early PARTIAL with 5 passed; check-floorplan 77 checks passed"
drt_35283f3,detail_route,,,,,228711,,35283f3,2026-12-26,"trial (session script): the flow's detailed route command on the database of grt_35283f3 (no repair on the global route's wires) at 7 threads bounded at its 0th pass beside the CI command; pin access and preparation 11 min, pass 0 55 min, peak 33.1 GB; 2957118 um of wire and 3048407 vias after pass 0, against 155557 violations for drt_rep3 (RTL 3d08766) (runs/setup_view.rst)"
