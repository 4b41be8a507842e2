run,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,record,note
pins-01,pewter_lane,route,,,,0,22,,pins-01.rst,provisional netlist; pins on M5 shorted to M5 straps at the south edge
lane-01,pewter_lane,place,-84.9,-84.9,-2.1,,,4672,lane-01.rst,ideal clocks; one failing end (scan_out)
lane-02,pewter_lane,place,35.6,0.0,-2.7,,,4672,lane-01.rst,ideal clocks; chain ends beside scan_out
lane-03,pewter_lane,finish,102.1,0.0,-0.2,1,3,4873,route-01.rst,not valid: ideal clocks and no wire parasitics behind the tree
lane-04,pewter_lane,finish,37.5,0.0,10.8,0,0,4873,lane-04.rst,sign-off slack: setup 40.9 hold 11.6
ingest-01,pewter_ingest,place,66.8,0.0,1.3,,,1887,route-01.rst,ideal clocks before the tree
ingest-02,pewter_ingest,finish,70.0,0.0,-2.8,2,0,1980,route-01.rst,not valid: ideal clocks and no wire parasitics behind the tree
ingest-03,pewter_ingest,finish,31.3,0.0,10.0,0,1,1980,clock-01.rst,sign-off slack: setup 43.9 hold 7.6; clock slew 64.8 ps at TT and one V0 marker failed sign-off
clock-01,pewter_lane,finish,22.6,0.0,11.0,0,0,,clock-01.rst,leaf clusters of 20 within 10 um; worst register clock slew 145.8 ps at SS
lane-05,pewter_lane,finish,30.5,0.0,11.3,0,0,4846,lane-05.rst,sign-off slack: setup 35.7 hold 11.4; clocks pass
ingest-04,pewter_ingest,finish,26.4,0.0,11.7,0,0,2002,ingest-04.rst,sign-off slack: setup 34.2 hold 12.3; clocks pass
top-01,pewter_ttc,global route,,,,0,,3136,top-01.rst,placeholder abstracts; no tree and no timing views; placement not timing-driven
top-02,pewter_ttc,global route,-190.2,-15197.5,-22.7,139,,4770,top-02.rst,partitions' abstracts; no scan; worst setup here and below is the register ports through the synthesized lite_clk multiplexer
top-03,pewter_ttc,global route,-194.6,-17534.3,-14.7,223,,4633,top-02.rst,regions for return registers; band register and result queue
top-04,pewter_ttc,global route,-210.1,-17312.0,-11.2,11,,4697,top-02.rst,soft blockage over the result stage
top-05,pewter_ttc,global route,-202.5,-16749.9,-2.6,104,,4702,top-02.rst,309.2 x 196.8 um core with 7 um channels; dropped
top-06,pewter_ttc,global route,-207.7,-16955.5,-13.5,514,,4750,top-02.rst,wider middle bank gap; west channels filled with stream queues
top-07,pewter_ttc,global route,-193.9,-17060.0,-10.6,4,,4593,top-02.rst,soft blockages over the west channels
top-08,pewter_ttc,global route,-200.4,-16718.3,-4.2,5,,4709,top-02.rst,no band register region; 3.24 um port strip
top-09,pewter_ttc,route,-200.3,-16804.5,-4.3,4,14,4709,top-03.rst,trial past the flow's gates; markers at the mirrored lanes' north pins
top-10,pewter_ttc,finish,-187.6,-15821.9,-4.6,1,0,4884,top-03.rst,trial; 1 um partition grid halo; flat skew 146 ps
top-11,pewter_ttc,finish,-188.8,-16045.1,-4.1,4,0,5241,top-03.rst,trial; banks on their register's leaf; flat skew 163 ps
top-12,pewter_ttc,finish,-188.8,-16086.1,-4.0,4,0,5084,top-03.rst,trial; banks beside their register's leaf; flat insertion 472 ps skew 117 ps; flat timing fails on the lite_clk multiplexer
top-13,pewter_ttc,route,-196.1,-16138.0,-2.1,8,,4821,top-04.rst,trial; wide clock rule on the upper half of the tree; overflow after repair
top-14,pewter_ttc,finish,-206.5,-16643.2,-9.9,2,0,4984,top-04.rst,trial; 13 um crossbar channels; overflow after repair; flat insertion 480 ps skew 129 ps
top-15,pewter_ttc,route,-219.6,-15381.5,-0.3,30,,4811,top-04.rst,trial; a register region beside each bank; dropped
top-16,pewter_ttc,route,-218.0,-16086.2,-5.8,3,,4733,top-04.rst,trial; bank clock buffers two levels above the leaf; 1941 hold buffers; not kept
top-17,pewter_ttc,route,-221.6,-16141.2,-7.4,3,,5072,top-04.rst,trial; 308.4 um core and 14 um crossbar channels; no overflow at the first global route; not kept
lane-06,pewter_lane,finish,32.6,0.0,10.7,0,0,4846,ir-01.rst,sign-off: setup 38.7 hold 10.0 (shift FF) IR 0.26%; every check run passed
ingest-05,pewter_ingest,finish,36.8,0.0,12.2,0,0,1991,ir-01.rst,M6 at 2.7 um; sign-off IR 0.71% failed
ingest-06,pewter_ingest,finish,48.1,0.0,12.1,0,0,2000,ir-01.rst,SRAM M5 at 0.96 um; sign-off: setup 52.8 hold 8.9 IR 0.42%; every check run passed
eco-01,pewter_ingest,eco,47.1,0.0,6.1,0,0,,eco-01.rst,hold uncertainty forced to 25 ps; 2137 hold buffers; not kept
lane-07,pewter_lane,finish,41.7,0.0,10.9,0,0,4829,clock-02.rst,SRAM clock delay chains; SRAM pins +0.6 and +1.4 ps from the register mean at SS; sign-off slack electrical clocks: setup 43.3 hold 10.1
ingest-07,pewter_ingest,finish,48.5,0.0,11.8,0,0,1999,clock-02.rst,SRAM clock delay chains; SRAM pins -7.3 and +13.4 ps from the register mean at SS; sign-off slack electrical clocks: setup 57.4 hold 9.7
top-18,pewter_ttc,global route,13.0,0.0,12.2,11,,,top-05.rst,flow stages with the top's chain and reset input delays; 8699 hold cells from scan_en
top-19,pewter_ttc,global route,26.2,0.0,12.3,4,,,top-05.rst,scan_en hold left out; 1 um bank keep-outs
top-20,pewter_ttc,global route,-0.5,-1.6,12.3,5,,,top-05.rst,delay cells free for hold repair; 5716 hold cells
top-21,pewter_ttc,global route,23.8,0.0,12.9,17,,,top-05.rst,chain ordered by clock gate; dropped
top-22,pewter_ttc,global route,-1.4,-6.5,11.5,4,,,top-05.rst,hold margin 8 ps
top-23,pewter_ttc,global route,-0.4,-1.3,8.6,3,,,top-05.rst,M4 0.15 and M6 0.1 adjustment; first global route clean
top-24,pewter_ttc,global route,2.5,0.0,11.7,2,,,top-05.rst,banks 40 ps ahead of their address register
top-25,pewter_ttc,global route,23.8,0.0,11.7,2,,,top-05.rst,banks ahead of their earliest input register; taps up to 60 um away
top-26,pewter_ttc,finish,75.7,0.0,9.7,0,0,5099,top-05.rst,taps within 15 um; earlier lane views; sign-off slack: setup 61.2 hold 9.3
top-27,pewter_ttc,global route,10.1,0.0,12.2,4,,,top-05.rst,hold margin 12 ps with the lane views of 00:31
top-28,pewter_ttc,global route,9.8,0.0,11.4,4,,,top-05.rst,hold margin 8 ps with the lane views of 00:31
top-29,pewter_ttc,cts,,,,,,,top-05.rst,ring 0.864 um east; east return gates not placed (DPL-0036)
top-30,pewter_ttc,finish,61.0,0.0,10.6,0,0,5181,top-06.rst,ring 0.432 um east; whole sign-off PASS (setup 65.3 hold 10.7 drop 1.99%); flat setup 46.8 hold 10.2 insertion 443.5 skew 65.6
synth-01,all,synth,,,,,,,synth-01.rst,cell counts per level; RETURN_DEPTH 8 to 24 measured on the lane; 20 is nearest 20000 and was not adopted in this pass
top-31,pewter_ttc,finish,-1.0,-1.0,10.9,0,0,,top-31.rst,root delay 7 stages and neighbours' lead; flat SS setup -3.0 on ev_tready and insertion 592.7 skew 87.2; not kept (top-30 restored)
top-32,pewter_ttc,signoff,65.3,0,-9.9,0,0,5182,top-31.rst,whole sign-off of top-30 with scan_en free in shift mode: hold misses 9.9 ps on two scan-enable pins (open); record renewed
top-33,pewter_ttc,finish,48.0,0.0,8.1,0,,,top-35.rst,RETURN_DEPTH 20; root delay 5 stages to a 513 ps mean; bank tolerance 8 ps; flat SS setup +27.3 hold +24.0; insertion 575.1 skew 102.9 (over 100)
top-34,pewter_ttc,finish,29.3,0.0,,0,,,top-35.rst,no root delay; lead 158.6 ps on the output paths; flat SS setup -5.3 on res_tdata[7]; not kept
top-35,pewter_ttc,finish,,,,,,,top-35.rst,bank tolerance 5 ps; flat SS +27.3/+18.2 FF +209.8/+7.1; insertion 561.0 skew 78.7; kept (595a00b)
build-01,all,signoff,38.2,0,10.2,0,0,5346.7,release-1.0.rst,first full build at RETURN_DEPTH 20 (28f4182 to 500bff7): lane and top FAIL on record only, top also on the stale pending row; ingest PASS; own checks and hand-off pass
build-02,all,signoff,38.2,0,10.2,0,0,5346.7,release-1.0.rst,make signoff from an empty build at 19f7a85 (first named release 1.0; own checks without the top floorplan, run by hand): SIGNOFF PASS lane (31.2/10.3) ingest (69.3/6.3) top (38.2/10.2); flat func SS +30.9/+20.6 FF +214.0/+10.2; insertion 564.5 skew 77.2; hand-off within 0.05 ps
ports-01,pewter_ttc,handoff,,,,,,,ports-01.rst,output port delays against a reference register: layout tool reads early arrival less CRPR for setup (capture); OpenROAD reads late arrival; 58.91 ps = 518.12 - 439.57 - 19.64 explains the 114 adjusted outputs
build-03,all,signoff,,,,,,,release-1.0.rst,make signoff --release from an empty build at bad2f3f: stopped at top placement (1901 unconstrained endpoints); lane SS view written while TT rewrote the shared view constraints; fixed in ae73958
release-1.0,all,signoff,38.2,0,10.2,0,0,5346.7,release-1.0.rst,make signoff --release from an empty build at ae73958 (123.6 min): SIGNOFF PASS lane (31.2/10.3) ingest (69.3/6.3) top (38.2/10.2); own checks incl. every floorplan pass; flat func SS +30.9/+20.6 FF +214.0/+10.2; insertion 564.5 skew 77.2; hand-off within 0.05 ps
saturate-01,pewter_ttc,simulation,,,,,,,saturate-01.rst,make saturation at 7097fe3: lag-1 region-0 accumulator saturated at frame 1118 in a 4096-frame window at the ports; wrapping copy fails on band beat 9; 15 min 20 s
mutants-01,pewter_lane+pewter_ingest,mutants,,,,,,,mutants-01.rst,signoff --only mutants on the new bench (lane 78c9e92 and ingest 726278f): lane 30/30 and 20/20; ingest 29/30 and 20/20; ingest survivor 19 argued equivalent at the ports
eco-02,pewter_ingest,eco,69.3,0,6.3,0,0,1813.2,eco-02.rst,functional ECO of STATUS.RETAINED on release 1.0's routed ingest: AO32 _13234_ replaced by an AO21 and a two-site filler; 7 nets routed again; cells_moved 0 cells_added 1 cells_removed 1
release-1.1,all,signoff,38.2,0,10.2,0,0,5346.7,release-1.1.rst,make -j3 signoff --release from an empty build at 31c0694 (120.3 min): SIGNOFF PASS lane ingest top (1.0) and ingest_eco top_eco (1.1); own checks of both pass; flat 1.1 func SS +30.9/+28.1 FF +213.6/+10.2; hand-off equal
guards-01,pewter_ttc+pewter_ingest,simulation,,,,,,,guards-01.rst,make guard-checks and make ingest-window-start at e4ce2ce on release 1.1 sources: 3 guards each fail once alone on an altered copy (18.0 s); WINDOW stored at -2..+2 cycles from a window start passes on rtl and 1.1; late-setting copy fails at -1 (2.0 s)
result-01,pewter_ttc,synth,,,,,,3343.4,result-01.rst,1.2 GHz grade result stage as grade1200/result_stage.patch: res_tready reaches 7 registers (out_tvalid skid_valid 5 show copies) against 67; result-compare seeds 1 and 2 pass (400k cycles each 8.1 s and 8.8 s) and both altered copies fail; grade-1200-bench 12 of 12 pass with 1122/1116 frame cycles (76.5 s); no layout
flat-virtual-01,pewter_ttc,flat,30.9,0,4.6,,,,flat-virtual-01.rst,releases 1.0 and 1.1 flat port timing against virtual neighbours clocks (no reconvergence credit) on a clean build of 8a33181: both func SS +30.9/+10.4 FF +218.2/+4.6 (credited 1.0 +20.6/+10.2 and 1.1 +28.1/+10.2 hold); no port fails
grade-14,pewter_ttc,signoff,-0.7,-0.7,,0,0,,grade-01.rst,1.2 GHz grade top at 0f3ecd3: sign-off passed every check it reached but slack (output setup SS res_tdata[33]); stopped early
grade-15,pewter_ttc,signoff,-15.8,-217.6,-3.4,0,0,,grade-01.rst,1.2 GHz grade top at 34dbd1a: SIGNOFF FAIL on slack (output hold TT -3.4 ps res_tdata[51]) and levels (partition GDS rewritten); flat func SS -15.8/+6.2 FF +146.4/+6.2; lane and ingest SIGNOFF PASS; 1.x netlists and DEFs equal to 8a33181
grade-16,pewter_ttc,eco,19.1,0,0.9,0,0,5473.3,grade-01.rst,1.2 GHz grade top at ce8d37b: stage eco_scenes times SS TT FF each in a mode of its own; 240 hold buffers out and 268 cells in over 2 routed rounds; ports in the session setup -3.5 to +19.1 and hold -7.0 to +0.9 ps (sign-off +24.1/+3.2)
build-04,all,signoff,24.1,0,3.2,0,0,5473.3,release-2.0.rst,make -j3 signoff --release from an empty build at a1fc5b9 (106 min): SIGNOFF PASS for seven configurations; pewter_ttc_1200 FAIL on faults (ring fault read stale grade sources) and record (grade-15 figures); grade own checks and hand-off not run (signoff-levels read $level_1200); fixed in e06aef4 d6dbffa baacd71 7efa522
release-2.0,all,signoff,24.1,0,3.2,0,0,5473.3,release-2.0.rst,make -j3 signoff --release from an empty build at 141102f (115.7 min): SIGNOFF PASS for all eight configurations (1.0 lane ingest top; 1.1 ingest_eco top_eco; 2.0 lane_1200 ingest_1200 top_1200); own checks of the three releases pass; grade flat func SS +9.4/+7.9 FF +157.3/+7.1; insertion 576.0 skew 91.9; both hand-offs equal; 1.x netlists and DEFs equal to 8a33181
power-01,all,signoff,20.9,0,4.8,0,0,5372.9,power-01.rst,release 2.1 (RTL d23b0d4 flow 78dd266 make 1bfe758; top sign-off at 2fd64e3): SIGNOFF PASS lane_1200_lp (33.0/11.5; 15.376 mW) and ingest_1200_lp (48.2/6.4; 6.826 mW); ttc_1200_lp FAIL on levels only (ingest GDS rewritten after its sign-off); top 183.624 mW without the ingest (190.45 with it) against goal 196 and 247.39 in release 2.0; ingest clock pins two stages (56 ps) late; flat func SS +8.7/+17.6 FF +157.6/+7.7; insertion 598.0 skew 117.3 FAIL
power-02,all,signoff,2.8,0,7.4,0,0,5402.4,power-01.rst,"release 2.1 at de674df: ingest clock pins one stage (about 28 ps) late; SIGNOFF PASS lane_1200_lp (33.0/11.5; 15.376 mW), ingest_1200_lp (48.2/6.4; 6.826 mW), ttc_1200_lp (2.8/7.4; 190.49 mW against goal 196 and 247.39 in release 2.0); flat func SS -14.2 (res_tdata[37], open)/+12.1 FF +139.9/+5.9; shift SS +785.4/+12.2 FF +807.3/+5.9; insertion 573.0 skew 92.8; lite 621.2/43.6"
power-03,pewter_ttc,signoff,13.5,0,7.3,0,0,,power-01.rst,"release 2.1 top at 82898f1: hold cells off the result outputs' slow-corner setup paths, rounds on to 22 ps; top sign-off FAIL on levels only (partition GDS rewritten, partitions not signed off again): setup +13.5 (band_data[11]), result outputs +26.8 (from +2.8), hold TT +7.3; flat on the layout's parasitics func SS +8.3/+13.5 FF +155.6/+4.7 shift SS +784.8/+13.6 FF +807.1/+7.0; insertion 564.6 skew 93.8; release 2.0 top DEF unchanged"
release-2.1,all,signoff,13.5,0,7.3,0,0,5403.3,release-2.1.rst,"make -j3 signoff --release from an empty build at 82898f1 (210.1 min): SIGNOFF PASS for all eleven configurations (1.0 lane ingest top; 1.1 ingest_eco top_eco; 2.0 lane_1200 ingest_1200 top_1200; 2.1 lane_1200_lp ingest_1200_lp top_1200_lp, power goals met, top 190.49 mW); own checks of the four releases pass; 2.1 flat func SS +9.8/+12.2 FF +153.9/+5.9 shift SS +785.4/+12.2 FF +807.3/+6.0; insertion 573.0 skew 92.8; four hand-offs equal; 1.x and 2.0 netlists and DEFs equal to release-2.0"
model-01,all,rtl,,,,,,,model-01.rst,"RTL simulation model mended at efba018 (checks disarmed by scan_en until the reset after scan; lite_clk phase register with a blocking assignment); all ten synthesized netlists of releases 1.0 to 2.1 equal to 295d6b9; make engine-bench at 2fa71ee passes on every release and both faulty copies fail; before the mend read_edge failed on every release and scan_shift on 2.1"
model-02,all,signoff,13.5,0,7.3,0,0,5403.3,model-01.rst,"make -j3 signoff --release from an empty build at 2fa71ee (205.1 min): SIGNOFF PASS for all eleven configurations, every figure line and survivor equal to release-2.1; own checks and engine bench pass; all ten netlists and all routed DEFs equal to release-2.1"
