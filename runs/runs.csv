run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
channel_trial_synth,1a528a6,cre_channel,synthesis,,,,,,225702,14945 cells at ROTATORS=8 (ORFS hierarchical synthesis); 2441 flops
channel_place_1,1a528a6,cre_channel,placement,0.07,0.00,0 violations,,,297645,slow corner with ideal clocks; 50.4% utilization with macros; 18682 cells
top_trial_synth,1a528a6,cre_top,synthesis,,,,,,866477,partitions as black boxes; SRAM area included; cell count under revision
channel_place_0,1a528a6,cre_channel,detailed placement,-1.05,-16.66,0.01,,,303975,first RTL; no repair at placement; rd_valid to keystream path
channel_place_repair,1a528a6,cre_channel,repaired placement,0.07,0.00,0.04,,,297645,current RTL; -0.13 ns before the repair stage (scan_en tree)
top_synth_2,d64c8d3,cre_top,synthesis,,,,,,770044,revised top RTL; 36816 cells with SRAMs; partitions as black boxes
channel_route_1,d64c8d3,cre_channel,routed (sign-off),0.319,0.00,-0.063,0,0,339316,first route; fails fanout (3 clock nets) slew (47) capacitance (2) hold (35 fast) and one VDD-VSS short on Metal5
channel_route_2,51346ad,cre_channel,routed (sign-off),0.142,0.00,0.031,0,0,351393,every check passes but record; 20546 cells; 54.7 mW
channel_route_3,0c72e65,cre_channel,routed (sign-off),0.013,0.00,0.034,0,0,349689,read register reset; one capacitance miss (A_DOUT[26] 67.19 fF of 64)
channel_route_eco,0c72e65,cre_channel,routed (sign-off),-0.685,,,0,0,,repair round with timing repair after routing; scan_en tree lost 0.7 ns; one antenna miss; stopped
channel_route_4,0c72e65,cre_channel,routed (sign-off),0.237,0.00,0.056,0,0,350776,SIGNOFF PASS; 20495 cells; 54.5 mW; IR 0.107% VSS
top_place_1,edb895e,cre_top,repaired placement,-1.12,-3.8,-0.30,,,,about 44000 cells; partition scan_en pins lead the misses; ideal clocks
top_cts_1,edb895e,cre_top,clock tree,-0.76,,-0.86,,,,49 setup endpoints failing; clk_core mean latency 2.79 ns; partition registers 1.1 to 2.1 ns after the top's
top_grt_1,edb895e,cre_top,global route,,,,1987,,,stopped after 20 extra iterations of the second round (41930 at the start)
channel_route_5,c1df64d,cre_channel,routed (sign-off),0.277,0.00,0.051,0,0,350780,SIGNOFF PASS; outline from the measured growth 1.34; 904.32 x 1175.58 um; utilization 52.07%; 20427 cells; 54.7 mW
top_place_2,5eba920,cre_top,repaired placement,-2.36,-177.1,,,,,reset and isolation trees by position; clamps at partition pins; recovery +1.29 ns; ideal clocks
top_cts_2,9b36646,cre_top,clock tree,-2.15,-477.3,0.12,,,,2256 hold buffers; top registers 2.62 to 3.47 ns (10% to 90%); partition registers 1.06 to 1.51 ns after the top mean
top_grt_2,9b36646,cre_top,global route,,,,0,,,scan_en and test_mode trees; Metal3 at 80% of its tracks; 19 overflows at 70%; no repair at global route
top_synth_3,9ee8c94,cre_top,synthesis,,,,,,767307,outcome as one event (S9); 36817 cells with SRAMs; partitions as black boxes
top_route_1,9b36646,cre_top,detailed route (running),,,,0,130,942951,130 violations after 10 of 64 iterations; 158 of 246 at the rail via stacks under TopMetal1 straps; area is that of global route without fill
top_place_3,5479138,cre_top,repaired placement,-0.59,-12.2,,,,,repair to 1.2 ns transition; narrow rail via stacks; ideal clocks
top_cts_3,5479138,cre_top,clock tree,-1.61,-160.9,0.04,,,,2090 hold buffers; 2072 delay stages; top registers 3.82 to 3.99 ns (10% to 90%); worst launch on a buf_1 balance stage (4.96 ns)
top_grt_3,5479138,cre_top,global route,,,,0,,961494,7053336 um of wire; area without taps and fill
top_route_2,5479138,cre_top,detailed route,,,,0,0,962049,no routing or antenna violation after 3 antenna rounds; 1 h 51 min on 12 threads; area without fill from 6_final (53649 cells)
top_signoff_1,3959a60,cre_top,routed (sign-off),-2.342,-290,-0.328,0,0,962049,SIGNOFF FAIL: slack clocks electrical ir fail; structure and crossings pass after config entries; DRC LVS and rtl pass; 272 mW
top_place_4,9ee8c94,cre_top,repaired placement,-0.661,-10.4,,,,,flow of the commit adding this row on top_place_3's global placement; 74 chained placement-buffer nets rebuilt as trees; ideal clocks
top_cts_4,9ee8c94,cre_top,clock tree,-1.12,-43.0,0.09,,,,1234 hold buffers; 2188 delay stages; clk_core root chain of 7 buf_4; partition pins 2.22 to 2.27 ns; 1 clock pin over 150 ps at typ
top_grt_4,9ee8c94,cre_top,global route,-1.16,-212,0.199,0,,,global-route parasitics; clocks on Metal4 and Metal5; 7088716 um of wire
top_eco_1,3959a60,cre_top,ECO on routed,,,,,,,56 hold buffers placed; detailed route stopped (DRT-1010 on reread wires; 239065 violations at 30% of the first iteration)
ir_maps_7,20f4a20,cre_top,IR maps,,,,,,,make ir-maps with lost feed points restored on top_route_2; VDD_AON 2.38% VDD_CH 1.96% VSS 2.68%; sums 2.08% and 2.80%
channel_route_6,5202710,cre_channel,routed (sign-off),-0.081,,0.012,0,0,351660,SIGNOFF FAIL on slack (recovery -0.121 at march registers; setup into SRAM A_MEN) and record; codeword_cycles 72; 57.63 mW
top_synth_4,5202710,cre_top,synthesis,,,,,,795393,pipelined-grant RTL; partitions as black boxes
top_place_5,5202710,cre_top,repaired placement,-0.775,,,,,,83 endpoints; worst clk_core to clk_cfg into the page allocator from the synchronized core reset; ideal clocks
top_cts_5,5202710,cre_top,clock tree,-1.20,-141.7,0.11,,,,1024 hold buffers; 1644 delay stages; root chains of 8 buffers on clk_core and clk_cfg; partition views of channel_route_6
top_grt_5,5202710,cre_top,global route,-1.17,-264,0.065,0,,,grid of 20a57c9; 7213147 um of wire; not routed (setup short)
channel_route_7,f119d3c,cre_channel,routed (sign-off),0.280,0.00,0.062,0,0,340580,SIGNOFF PASS (after the two stale pending rows were removed); 200 um buffer distance; SRAM clock pins off their delay chains; setup margin 0.15; 54.85 mW
channel_route_7b,af1d812,cre_channel,routed (sign-off),0.280,0.00,0.062,0,0,340580,rebuilt from an empty build folder; SIGNOFF PASS with the figures of channel_route_7
channel_signoff_8,5d322e4,cre_channel,sign-off,0.280,0.00,0.062,0,0,340580,SIGNOFF PASS with the bench of 5d322e4 (ports held after bist_run); mutant survivor 93 argued equivalent
top_place_5b,af1d812,cre_top,repaired placement,-1.91,-417.6,,,,,S11 and S12 RTL with channel_route_7 views; synchronized core reset through the clamp enable and core_in_reset
top_place_x1,af1d812,cre_top,repaired placement,-1.38,-36.0,,,,,experiment: page allocator and window control unfenced
top_place_6,5c142d9,cre_top,repaired placement,-0.72,-5.2,,,,,clamp enable from the sequencer's registers; copies of powered and the isolation register; units unfenced
top_cts_6,5c142d9,cre_top,clock tree,-1.47,,0.11,,,,worst: page allocator range end into the crossbar grant (-2.46 ns by unit)
top_grt_6,5c142d9,cre_top,global route,,,,0,,,8512509 um of wire; timing not read
top_place_7,89f0b66,cre_top,repaired placement,-1.92,-21.0,,,,,give-back flag through the 24-bit pointer adder; stopped for run 8
top_place_8,8d518d3,cre_top,repaired placement,-0.84,-48.4,,,,,register copies fenced beside the sequencer; stopped for run 9
top_place_9,a79559f,cre_top,repaired placement,-0.45,-38.0,,,,,register copies at the centre of their loads
top_cts_9,a79559f,cre_top,clock tree,-0.79,,0.11,,,,worst: window control (clk_cfg) into the in-flight table (261 paths) and the powered copy into the crossbar arbiters (-0.82 ns by unit)
top_grt_9,a79559f,cre_top,global route,,,,39,,,8696066 um of wire; 30 of the 39 overflows on Metal5; not routed (setup short)
top_place_10,9489f7a,cre_top,repaired placement,-0.02,-0.02,,,,,crossbar requests registered with the sequencer's next state; window pause copy
top_cts_10,9489f7a,cre_top,clock tree,-0.48,,0.11,,,,2 clk_cfg trunk repeaters moved across the partition row removed; registers 3.78 to 4.14 ns
top_grt_10,9489f7a,cre_top,global route,-5.07,-437.4,-1.21,0,,,8648856 um of wire; 680 endpoints; every worst group crosses the partition row more than once
top_place_11,ea8c8d0,cre_top,repaired placement,0.06,0,,,,,walk and src_base free; reset trees split by band; page allocator incrementers apart
top_cts_11,ea8c8d0,cre_top,clock tree,-0.40,,0.10,,,,registers 3.44 to 3.99 ns
top_grt_11,ea8c8d0,cre_top,global route,-1.71,-206.1,-0.48,15,,,flow stopped on 15 overflows (GRT-0116) at x 2614 to 2621 um; timing from the same route with -allow_congestion in a session of its own; 8827264 um of wire
top_place_12,5808e95,cre_top,repaired placement,-0.33,-0.33,,,,,completion log free; mixed clock leaves split by side of the row; worst path the outcome unit's 64-entry scan (32 nand3_1)
top_cts_12,5808e95,cre_top,clock tree,-0.93,,0.10,,,,291 rebuffer cells after repair (618 s); registers 4.03 to 4.42 ns; 3075 balance stages
top_place_13,0722a2a,cre_top,repaired placement,-0.61,-11.0,,,,,outcome pick as a tree; worst the sequencer's idle clamp loop
top_cts_13,0722a2a,cre_top,clock tree,-1.06,,0.12,,,,rebuffer chains removed after repair (-1.00 to -1.06 ns); taken back with the completion log fence
top_place_14,17b12cb,cre_top,repaired placement,-0.65,-7.0,,,,,run 11's flow with the outcome tree pick and the balance split by side; worst outcome through the completion log into the page allocator
top_cts_14,17b12cb,cre_top,clock tree,-6.55,,0.12,,,,repair after the tree strung about 11 ns of rebuffer cells on the completion log's outcome acknowledge; chain removal put back
top_grt_15x,83e97ca,cre_top,global route,-0.576,,,0,,,run 11's tree database with repair at global route (436 endpoints from -2.678 ns to 21); Metal3 at 90%; stopped in hold repair
top_place_16,83e97ca,cre_top,repaired placement,0.03,0,,,,,global placement 3 min 24 s; 9 endpoints at -0.79 ns before repair
top_cts_16,85bf925,cre_top,clock tree,-0.24,,0.10,,,,partition clock pins 2.17 to 2.84 ns (partitions 1 and 2 behind the root delay); registers 3.62 to 3.89 ns
top_grt_16,85bf925,cre_top,global route,-3.720,-62.8,-0.496,0,,,the stage's repair reached -0.056 ns (2 endpoints); hold buffers and rerouting left nets at 2.4 to 3.0 ns slew
top_cts_17,89db68b,cre_top,clock tree,-0.27,,0.11,,,,run 16's placement; partition clock pins 2.33 to 2.37 ns; 7 threads
top_grt_17,d3a000f,cre_top,global route,-4.402,-46.5,-0.762,0,,,second repair round reached -0.109 ns before hold repair; legalization moved cells up to 586 um in the full north band; 7 threads
top_place_18,89db68b,cre_top,repaired placement,-0.07,,,,,,density 0.45; north band middle 60 to 64%
top_cts_18,89db68b,cre_top,clock tree,-0.39,,0.12,,,,partition clock pins 2.21 to 2.28 ns; registers 3.69 to 4.21 ns
top_grt_18,89db68b,cre_top,global route,-0.551,-2.7,0.113,0,,,second repair round; worst the pause copies from the walk's done toggle and request_live from powered
top_place_19,a5dc27e,cre_top,repaired placement,0.42,,,,,,idle clamp enables from copies at the clamps
top_cts_19,a5dc27e,cre_top,clock tree,-0.55,-1.4,0.11,,,,worst the re-encoder's input clock gates from dec_rx_valid; registers 3.91 to 4.15 ns
top_grt_19,a5dc27e,cre_top,global route,-0.025,-0.1,0.119,0,,,-1.600 ns before repair (page clock gates); -0.132 ns after the stage's repair; repair_design 47 min and hold repair 63 min
top_place_20,8fe78e5,cre_top,placement,-1.466,-203.8,,,,,stopped: the isolation copy's test-mode gate left in the sequencer behind a scan-chain buffer
top_place_21,cdce8e0,cre_top,repaired placement,0.02,,,,,,run 20's netlist placed again with copy_place.tcl passing over the buffer
top_cts_21,cdce8e0,cre_top,clock tree,-0.15,-0.5,0.12,,,,partition clock pins 2.03 to 2.07 ns; registers 3.46 to 3.72 ns
top_grt_21,cdce8e0,cre_top,global route,-0.034,-0.0,0.088,0,,,-0.357 ns (16) before repair and +0.043 ns after the stage's repair; worst partition 1 idle to idle copy 0
top_route_3,cdce8e0,cre_top,detailed route,,,,,0,,run 21 routed at 12 threads in 1 h 35 min with three antenna rounds (688/47/7 diodes)
top_signoff_2,2ea1842,cre_top,sign-off (partial),-0.919,-54.5,-0.200,,,,setup func slow 249 endpoints from the BIST state into the AXI read data; hold fast func -0.041 on dec_rx_data; shift hold on vdd_ch_pgood; 12 slew and 9 capacitance pins at slow; clocks pass; IR VSS 1.467%; DRC LVS and levels had not ended when recorded
top_route_4,20040ed,cre_top,detailed route with repair (failed),,,,7,0,,run 21's global route routed again at 12 threads (same 55961 violations in the first iteration); repair on sign-off's scaled extraction +0.084/+0.080 ns by its own count; 1384 nets routed in the session to 0 violations; antenna repair then stopped the router (DRT-0352) and no database was written
top_signoff_3,8523e64,cre_top,sign-off of run 21 with VSS straps,-0.925,-56.2,-0.198,,,,straps added by vss_straps.tcl by hand on run 21's routed database (build/cre_top_r22); IR VDD_AON 1.27% VDD_CH 1.25% VSS 1.25%; routing and LVS pass; DRC 19 TM2.bR on the widened TopMetal2 straps; stopped before the last DRC decks ended; slack and electrical as top_signoff_2
top_signoff_3b,4c80bde,cre_top,sign-off --only ir and routing,,,,,,,run 21 with the VSS straps keeping 5 um on TopMetal2 (TM2.bR); IR VDD_AON 1.27% VDD_CH 1.25% VSS 1.26%; routing passes; DRC not run
ir_maps_8,98123fa,cre_top,IR maps,,,,,,,make ir-maps on run 21 with the VSS straps at 5 um on TopMetal2 (build/cre_top_r22 of top_signoff_3b); 85.3 mW a partition and 114 mW of top cells; VDD_AON 2.121% VDD_CH 1.733% VSS 1.871%; summed with the partition VDD_CH 1.845% and VSS 1.955% against 1.6%
flat_sta_2,994144c,both,flat timing,-0.982,-74.3,-0.340,,,,make flat-sta (scripts/sta/flat_sta.sh) on run 21 with the VSS straps (build/cre_top_r22) and channel_route_7; hold func -0.058 slow -0.136 fast and shift -0.340 slow -0.293 fast; the view session reads -0.925 setup and -0.042 hold at fast; one partition output path -0.091 flat against +0.045 with the view (load on its output buffer differs between sessions; not traced)
top_route_5,e6d41fb,cre_top,detailed route with two repair rounds,-1.474,,0.074,,0,,run 23: run 21's global route routed again at 12 threads; repair rounds ended worse than before (-0.919 to -1.474 ns by the flow's scaled extraction; 215 slew and 22 capacitance misses) with buf_1 repeaters sized on wire-load models; guides released before each in-session route; the in-session extraction dropped the router's patches
top_signoff_4,e6d41fb,cre_top,sign-off of run 23 (stopped),-1.474,-38.5,-0.093,,,,stopped after the routing check; setup 143 endpoints; shift hold at fast -0.093 on rst_core_n (vdd_ch_pgood met); 30 slew and 22 capacitance pins (wire39999 587.9 fF); routing FAIL with 14264 Metal2 3733 Metal3 and 1735 Metal4 minimum-area markers (patches lost) and 20 Metal2 spacing markers; gatesim open (tool row); DRC LVS IR not ended
fourstate_routed_1,994144c,both,four-state simulation of the routed netlists,,,,,,,make fourstate-sim on build/cre_top_r22/6_final.v (run 21 with the VSS straps) and the partition of channel_route_7; FOURSTATE PASS: 7073 always-on elements and 577 output bits with 0 unknown element-cycles over 8314 cycles (3495 with VDD_CH off); 0 partition input bit-cycles high with the rail off; clamps opened 2 times and partition resets asserted 2 times each with 0 order violations; 16 pages (15 relocated and 1 to the decoder) all ended
top_signoff_5,994144c,cre_top,sign-off of run 21 with the VSS straps at 5 um,-0.925,-56.2,-0.198,,0,1068500,signoff run -j 13 -D top_results=build/cre_top_r22: SIGNOFF FAIL (record; open: gatesim slack electrical); DRC 3 of 3 decks pass (density not checked); LVS routing IR (VDD_AON 1.27% VDD_CH 1.25% VSS 1.26%) clocks crossings and all others pass; hold func fast -0.041 on dec_rx_data; shift hold -0.164 to -0.198 on vdd_ch_pgood; 12 slew and 9 capacitance pins at slow; record failed on figures of top_signoff_1
top_route_6,9fd29d9,cre_top,detailed route and finishing,-0.925,-56.2,-0.198,,0,,run 24: make top-final at 12 routing threads with ECO_ROUNDS = 0; routing stage 71 min; the straps of vss_straps.tcl only; final DEF and netlist equal to build/cre_top_r22 apart from the DEF date; figures are those of top_signoff_5 on that layout
handoff_1,ed4ce9c,both,hand-off views,,,,,,,make handoff -j 3 HANDOFF_THREADS=4 on the flow top of run 24 (top_route_6) and the partition of channel_route_7: RESULT PASS 26 views; GDS of both levels stand alone (SRAMs merged from the kit; same polygons and labels as the routed layouts); supply pins on TopMetal1 and TopMetal2; netlists fully annotated by the typical SPEF; pin order equals doc/pin_order.csv; 7 minutes
gatesim_6,42e40c0,cre_top,gate-level simulation (tool row tried again),,,,,,,signoff run --only gatesim on the flow top of run 24: open on the tool row; the synthesized netlist fails from seeds 1 and 2 and all ones at word_count_step in partition 1; the final netlist from seed 3 and all ones at verdict_latency in partition 0; both at the first partition clock edge after random partition starts
top_route_7,f96cc06,cre_top,detailed route with the sizing repair,-0.483,,-0.064,,0,,run 25: make top-route NUM_CORES=8 TOP_ROUTE_CORES=12 then the finishing targets at 4 threads; repair on the extraction of a copy: 87 cells resized and 60 hold buffers (+0.059 setup +0.080 hold before rerouting); electrical step stopped at a top port (FLW-1094) and with it the shift-hold cells; 381 changed cells legalised with neighbours free (largest move 25.6 um); 814 nets rerouted to 0 violations and three antenna rounds; figures by the flow's scaled extraction; stage 3 h 09 min beside run 26
top_signoff_6,f96cc06,cre_top,sign-off of run 25 (timing electrical routing clocks only),-0.489,-5.9,-0.155,,,,"signoff run --only parasitics,slack,electrical,clocks,routing -j 4 on a copy of run 25's final files: setup 56 of 14493 endpoints (u_xbar head into partition 0 gnt_page[16]); hold func fast -0.046 on dec_rx_data[39]; shift hold -0.091 -0.144 -0.155 on vdd_ch_pgood; 20 slew and 10 capacitance pins at slow (place29688 974.7 fF); routing pass with no minimum-area marker; parasitics and clocks pass; DRC LVS IR and the rest not run"
top_route_8,eedefc7,cre_top,detailed route with the sizing repair,-0.561,,0.014,,0,,run 26: the flow's routing stage of commit eedefc7 (do-5_2_route at 12 threads in its own folder beside run 25 then the finishing targets at 12) from run 21's global route; 3 shift-hold cells; 118 cells resized; 60 hold buffers; 7 drivers sized up 7 SRAM outputs buffered 5 nets split; +0.079 setup and hold before rerouting; 186 changed cells legalised (largest move 616 um for a split repeater asked for in a channel); 992 nets rerouted to 0 violations and three antenna rounds; figures by the flow's scaled extraction; stage 2 h 47 min; the flow's top in build/cre_top since
targets_26,10d9288,both,measured targets,,,,,,,make check-targets on the flow's top of run 26 and channel_route_7: RESULT FAIL on partition utilization 51.08% and clock skew across levels 0.889 0.818 0.850 0.635 ns (top flops on clk_core 3.655 to 4.369 ns; latest port flop u_bist_ctrl/state[1] 4.282 ns); floorplan supply clamp and pin targets pass
flat_sta_3,10d9288,both,flat timing,-0.390,-23.9,-0.172,,,,make flat-sta on the flow's top of run 26 and channel_route_7: RESULT FAIL; func setup -0.390 flat against -0.611 in the view session; hold func -0.039 typ -0.074 fast and shift -0.039 typ -0.172 fast flat against +0.117 +0.012 and -0.044 with the views; partition outputs -0.014 hold at fast flat
top_signoff_7,eedefc7,cre_top,sign-off of run 26 (in parts),-0.612,-9.5,-0.044,,0,,"signoff run with --only parasitics,slack,electrical,clocks,routing -j 13 then --only lvs,antenna,ir -j 8 and --only drc -j 7 on build/cre_top_r26: setup 69 of 14493 endpoints (dec_rx_last into u_reencoder/dec_rx_ready through a port hold buffer); func hold met; shift hold -0.044 at fast on rst_core_n; 2 slew (reencoder SRAM A_DIN[15] 0.616 A_DIN[60] 0.5958 ns) and 1 capacitance pin (A_DOUT[45] 67.49 fF); routing antennas parasitics clocks LVS pass; IR VDD_CH 1.249% VSS 1.263% VDD_AON 1.267%; DRC 3 of 3 decks pass (density not checked); other checks not run"
top_route_9,b73189a,cre_top,detailed route with the repair of two rounds,-0.133,,0.079,,0,,run 27: make top-final NUM_CORES=8 TOP_ROUTE_CORES=12 (started at 2e47af4; the routing session read the repair of b73189a); routing stage 2 h 59 min; clock across the levels: 7 partition delay stages and 29 balance stages faster; round 1: 101 cells resized 75 hold delay cells at endpoints 11 SRAM pins buffered for margins; -0.367 ns after rerouting; round 2: 39 resized 54 hold cells; figures by the flow's scaled extraction after round 2
targets_27,b73189a,both,measured targets,,,,,,,make check-targets on the flow's top of run 27 and channel_route_7: RESULT FAIL on partition utilization 51.08% and clock skew across levels 0.466 0.504 0.497 0.623 ns (partition clock pins 2.434 2.396 2.403 2.277 ns; top flops on clk_core 3.673 to 4.358 ns; latest port flop u_pwrseq/state[2] 4.281 ns); floorplan supply clamp and pin targets pass
flat_sta_4,b73189a,both,flat timing,-0.213,-5.0,0.030,,,,make flat-sta on the flow's top of run 27 and channel_route_7: RESULT FAIL on setup alone; func setup -0.213 flat (into a partition) against -0.177 in the view session; hold met flat in both modes at every corner (+0.030 ns at fast) against +0.075 func and +0.068 shift with the views
top_signoff_8,b73189a,cre_top,sign-off of run 27,-0.177,-0.848,0.068,,0,1072203,signoff run -j 10 --out build/so_r27 on the flow's top of run 27: SIGNOFF FAIL (26 passed; failed antenna electrical record; open gatesim slack); setup 9 of 14493 endpoints (u_scheduler/u_outcome/state[3] into g_issue page_index[6]); hold met both modes (+0.075 func +0.068 shift at fast); electrical failed only on its pending row (no pin over a limit); antenna 1 net u_axi_regs/u_page_alloc/net39596 Metal2 ratio 325.71 against 200; record compared with run 24's figures; DRC 3 of 3 decks pass (density not checked); LVS routing clocks pass; IR VDD_CH 1.2493% VSS 1.2628% VDD_AON 1.2675%; power 307.69 mW
handoff_2,97dd73f,both,hand-off views,,,,,,,make handoff -j 3 HANDOFF_THREADS=4 TOP_FINAL=build/cre_top_r27 (a copy of the flow's top of run 27; the flow at this commit has a changed routing stage that has not been run) and the partition of channel_route_7: RESULT PASS 26 views; both GDS stand alone (SRAMs merged from the kit; same polygons and labels as the routed layouts); supply pins on TopMetal1 and TopMetal2; netlists fully annotated by the typical SPEF; pin order equals doc/pin_order.csv
fourstate_routed_2,97dd73f,both,four-state simulation of the routed netlists,,,,,,,make fourstate-routed TOP_FINAL=build/cre_top_r27 on run 27's final netlist and the partition of channel_route_7: FOURSTATE PASS; 7073 always-on elements and 577 output bits with 0 unknown element-cycles over 8314 cycles (3495 with VDD_CH off); 0 high partition-input bit-cycles; clamp order kept (openings and reset assertions 2 per partition; 0 violation cycles); 16 pages: 15 relocated 1 decode failed 4 programs aborted
top_route_10,cd5039a,cre_top,detailed route with the repair of three rounds (stopped),-0.919,,-0.061,,,,run 28: make top-final NUM_CORES=8 TOP_ROUTE_CORES=12 from global routing (flow of 5a01194; the routing session read the repair procedures of cd5039a); first detailed route and antenna rounds ended with 0 antenna violations; the repair renamed 3089 nets apart from instances and read the routed top whole: setup -0.919 ns on 246 endpoints and hold -0.061 ns (figures in the row); round 1 estimated +0.079 ns after 103 cells resized and 76 hold delay cells; its detailed route of 1223 nets left one pin of nine nets unvisited and the session stopped with signal 11 after 2 h 18 min; no database written (runs/top_flow_14.rst)
channel_route_8,0ace3fe,cre_channel,routed (sign-off),-0.905,-51.91,0.087,0,0,341910,outline from growth 1.303 (896.16 x 1164.24 um) before the scan enable tree of 0ace3fe; SIGNOFF FAIL on slack (scan_en through a nine-level chain of sg13g2_buf_1 into u_outbound/u_keystream/key[25] SCE; 268 of 7675 endpoints) and record; 55.08 mW
channel_route_9,0ace3fe,cre_channel,routed (sign-off),0.464,0.00,0.093,0,0,345064,scan enable tree by position (2468 loads; 431 repair buffers removed; 400 tree buffers) without the renaming or the SRAM pin trees of 0ace3fe; setup met but 184 nets read in part from the SPEF and the netlist did not read (tree nets named as tree buffers); utilization 52.50% by make check-targets
channel_route_10,0ace3fe,cre_channel,routed (sign-off),0.132,0.00,0.094,0,0,345550,outline from growth 1.320 (900.00 x 1171.80 um) and tree nets renamed (176) without the SRAM pin trees of 0ace3fe; utilization 51.98%; SIGNOFF FAIL on electrical alone (u_slot_buffer/u_sram_east/wire2825 drives 12 A_BIST_DIN pins against a fanout of 8; made by the placement repair)
channel_route_11,0ace3fe,cre_channel,routed (sign-off),0.186,0.00,0.074,0,0,345450,make channel NUM_CORES=3 at 0ace3fe; SRAM pin trees (6 nets; 12 buffers); 183 nets renamed; SIGNOFF PASS (30 checks; signoff run -j 6); utilization 51.97% and aspect 1.3020 (900.00 x 1171.80 um) by make check-targets (top part not read); 55.23 mW; clock insertion 1.373 to 1.602 ns (runs/channel_route_8.rst)
channel_record_11,1c53fe7,cre_channel,sign-off figures recorded,0.186,,0.074,,,345450,signoff run --record -j 3 on the partition of channel_route_11 with the checks design size structure bench slack power placement parasitics constrained exceptions and record (13 figures) and then routing and record (wire length 1193090 um): all 14 figures of the level in runs/signoff.csv are channel_route_11's (die 1054620 um2; cells 345450 um2; 55.23 mW; setup +0.186 ns; hold +0.074 ns)
ci_clean_b2496bf,b2496bf,both,CI in a clean clone,,,,,,,.ci/run in a clean clone of b2496bf with an empty HOME beside the top placement at 8 threads: ci: 19 passed 0 failed in 348 s
top_place_29,69ca192,cre_top,placement and tree on the partition of channel_route_11,-2.032,-457.6,,,,,run 29: make top-grt NUM_CORES=8 (first top on channel_route_11; core 3900.00 x 1954.26 um at 1.9956); the global placer took 256 x 256 bins of 15.23 x 7.63 um (512 x 256 in run 27); placement repair ended at -2.032 ns on 619 endpoints (run 27 +0.051 ns); the tree's stage read -2.84 ns (run 27 -0.15 ns); stopped at the start of global routing (runs/top_flow_14.rst)
top_place_29b,69ca192,cre_top,placement with the bins fixed,,,,,,,run 29 floorplan in a folder of its own with GLOBAL_PLACEMENT_ARGS=-bin_grid_count 512 (512 x 512 bins): GPL-0305 divergence in the first placement and again in the second (the first run without the setting)
top_place_30,9c10319,cre_top,placement on the partition of channel_route_11,0.061,0.0,0.002,,,,run 30: make top-place NUM_CORES=8 with the core kept at least twice as wide as tall (3909.12 x 1954.26 um; die 4025.28 x 2067.66 um): 512 x 256 bins as in run 27; placement repair ended at +0.061 ns with no violating endpoint (run 27 +0.051 ns)
top_grt_30,9c10319,cre_top,global route on the partition of channel_route_11,-0.004,-0.0,0.112,0,,,run 30: make top-grt NUM_CORES=8 after top_place_30; tree stage 0.00 ns setup (run 27 -0.15 ns); global route 35 min with no overflow and 0 antenna violations after the antenna rounds; setup -0.004 ns and hold +0.112 ns at global route (run 27 -0.034 and +0.088 ns); not routed in detail
top_taps_1,2be96ab,cre_top,floorplan on early partition views,,,,,,,make top-floorplan NUM_CORES=4 CHANNEL_VIEWS=build/cre_channel_early (die 4025.28 x 2067.66 um): VDD_AON east taps moved from the ring sides at y 31.70 and 2035.96 um to 4 um straps at 291.35 and 1071.35 um (plan 283.50 and 1096.20 um); VDD_CH 908.03 and 1268.03 um and VSS 932.69 and 1352.69 um unchanged; make check-targets east tap positions FAIL before and PASS after (runs/top_taps_1.rst)
channel_route_12,6fef279,cre_channel,routed (sign-off),0.186,0.00,0.074,0,0,345450,"make channel NUM_CORES=4 at 6fef279 with the read-stream port budgets (rd_data and rd_valid 3.7 ns, rd_ready 3.9 ns) on a new machine: SIGNOFF PASS (30 checks; signoff run -j 6); the layout and all 16 recorded figures equal channel_route_11's (the read-stream ports do not bind); mutants passes with one control survivor (cre_slot_buffer.sv line 54, held_address_q[0] == write_address[0] stuck at 1 in write_new), which only holds a new word one cycle longer"
top_grt_31,34db142,cre_top,global route on the partition of channel_route_12,-0.004,-0.0,0.112,0,,,"run 31: make top-grt NUM_CORES=8 on the RTL of 398edcf with the east taps of 2be96ab (new machine; placement 25 min, tree 13 min, global route 51 min): placement repair +0.05 ns, tree 0.00 ns setup and +0.11 ns hold, global route -0.004 ns setup and +0.112 ns hold with no overflow (as run 30); its read-stream paths (build/ana STA at the slow corner with placement parasitics) give the partition an outside of up to 4.33 ns on rd_valid (channel 0, -0.173 ns there) and 4.39 ns on rd_ready (channel 2); not routed"
channel_route_13,07f2d77,cre_channel,routed (sign-off),0.053,0.00,0.092,0,0,345300,"make channel NUM_CORES=4 with the read-stream budgets of 4.4 and 4.5 ns: the first route (5fbd560) gave SIGNOFF FAIL on slack, -0.069 ns at slow from u_ingress/e1_valid through sg13g2_buf_1 fan-out buffers into u_slot_buffer/u_sram_east A_MEN, where the flow read +0.20 ns; the routed electrical round now reads the extraction scaled by 1.12 and sizes two cells (-0.080 to +0.060 ns on that extraction), rerun from the detailed route: SIGNOFF PASS (30 checks; signoff run -j 6), setup +0.053 ns, hold +0.092 ns, 55.27 mW, wire 1195100 um; figures recorded in runs/signoff.csv (channel_record_13); mutants passes with the control survivor of cre_slot_buffer.sv line 54"
gatesim_33,885f139,cre_top,gate-level simulation of the synthesized top,,,,,,,"signoff run signoff/cre_top.toml --only gatesim -j 3 on the synthesized top of run 33 (the mended RTL): open on its tool: row; every run fails from seeds 1 and 2 and from all ones at word_count_step in partition 1's ingress, at the first partition clock edge after the partition flops start from random values"
bench_top_885f139,885f139,cre_top,top bench,,,,,,,"tb/run_top_bench.sh (BENCH_JOBS=4) on main after the mends and the new bench parts: 12 of 12 runs BENCH PASS, 56.2 s by the script beside a layout run at 8 threads; codeword_cycles 73.7, stream_cycles 72.00"
top_place_33,885f139,cre_top,placement of the mended RTL on the partition of channel_route_13,-0.01,,,,,,"run 33: make top-grt NUM_CORES=8 on the mended RTL (grant stop without the log's accept): placement repair ended at -0.01 ns (run 32 on commit 0bb853b -0.171 ns, into u_page_alloc/range_end[3] from u_outcome/outcome_log)"
top_cts_33,885f139,cre_top,tree of the mended RTL,-0.21,,0.11,,,,"run 33 after the tree: flow -0.21 ns setup and +0.11 ns hold (run 31 on the old RTL 0.00 and +0.11); worst in a session with placement parasitics: u_axi_regs/u_window_ctrl/u_paused_sched_copy (clk_cfg, clock arrival 5.053 ns after 0.63 ns of clock_balance cells) into u_scheduler/g_issue[2].u_issue/page_index[9] (clk_core, 3.849 ns), -0.831 ns through 24 cells; picture runs/cre_top_4_cts_run33.png"
top_grt_33,885f139,cre_top,global route of the mended RTL (stopped),-1.623,-226.3,,,,,"run 33: the first global route had no overflow; the repair at global route ended at -1.623 ns on 125 endpoints (worst u_scheduler/u_walk/read_row[4], from the clk_cfg pause copy) and its hold repair at -0.334 ns (u_axi_regs/s_axi_rdata[9]); the incremental route after the repair finished with congestion (GRT-0116, overflow 1 in a few gcells at about x 1990 um, y 478 um, below the partition row) and the stage stopped after 66 min with no 5_1_grt.odb"
bench_top_17f2cd5,17f2cd5,cre_top,top bench and coverage in sign-off,,,,,,,"signoff run signoff/cre_top.toml --only lock,design,bench,coverage -j 4 on the bench with the give-back order, open-run write and sweep parts: lock, design (12 runs), bench (12 of 12) and coverage pass (98.6% lines, 96.5% branches), rtl_simulation_s 33.6 s; of the top failing cases, top_giveback_before_last_release, top_allocation_moves_host_value and top_clear_wrong_bitmap were rejected and top_grant_stop_late_after_write was not (range_end passes on it); the other 21 were not run on this bench"
ci_clean_40fb0ba,40fb0ba,all,CI in a clean clone,,,,,,,"HOME= .ci/run in a clean clone of 40fb0ba (empty build): ci: 19 passed, 0 failed, 17 min 36 s wall (bench_top_bad 2 threads dominated: one compiler process on a 14 MB C++ file of the top bench for over 15 min); splitting the functions (--output-split-cfuncs 2000) and -O1 did not split that file, and was not kept"
bench_top_974eecf,974eecf,cre_top,top bench,,,,,,,"BENCH_JOBS=4 make bench-top on the bench with the stopped_run part and the -O0 main file: 12 of 12 runs BENCH PASS, build 89 s (17 min 26 s on 712f4c6), runs 76.9 s; codeword_cycles 73.7, stream_cycles 72.00; signoff run signoff/cre_top.toml --only lock,design,bench -j 4 passed (bench 16 of 16), rtl_simulation_s 37.2 s"
bench_cases_1,c504dd8,cre_top,top bench failing cases,,,,,,,"make bench-top-cases-bad one case at a time at BENCH_JOBS=4: 25 of 25 rejected, 31 min; top_cut_grant_early_release no longer applied on c504dd8 and was rejected after its rebase (974eecf); top_grant_stop_late_after_write rejected by the range_end part stopped_run; make bench-top-bad rejected top_outcome_split_events"
ci_clean_42871bb,42871bb,all,CI in a clean clone,,,,,,,"HOME=/tmp/ci_home .ci/run in a clean clone of 42871bb (empty build) with CI_TOP_JOBS=4 CI_CHANNEL_JOBS=1 CI_BENCH_JOBS=2, beside the top tree stage at 8 threads: ci: 19 passed, 0 failed, 8 min 54 s wall; bench_top_bad built in about 90 s with the main initial block compiled at -O0"
gatesim_34,42871bb,cre_top,gate-level simulation of the synthesized top,,,,,,,"signoff run signoff/cre_top.toml --only gatesim -j 4 --out build/so_gatesim34 on the synthesized top of the mended RTL: SIGNOFF PARTIAL, open on its tool: row; every run fails from seeds 1 and 2 and from all ones at word_count_step in partition 1's ingress"
top_cts_34,50c1607,cre_top,tree balanced on the global route (stopped),-0.944,,,,,,"run 34: make top-cts NUM_CORES=8 from run 33's placement with the tree balanced on an incremental global route: registers 3.901 to 4.009 ns (10% to 90%) and 3.861 to 5.101 ns in all, partition clock pins 2.383 to 2.431 ns; setup repair on the routed estimate ended at -0.944 ns on 3 endpoints (range_end); hold repair on the routed estimate (1456 endpoints, worst -0.586 ns on completion log scan inputs) placed 840 buffers in 40 min with the total from -18.35 to -16.94 ns and was stopped; no database"
top_cts_35,9ac91a0,cre_top,tree balanced on the global route with hold on the placement estimate,-1.54,,-0.21,,,,"run 35: make top-cts NUM_CORES=8 (commit 9ac91a0, with a new global route after each hold repair, since the first try stopped with signal 11 in the router's incremental update after hold buffers placed on the placement estimate); balance as run 34; setup and hold on the routed estimate -2.42 and -0.39 ns after the first repair (1151 hold buffers on 1228 endpoints), -1.48 and -0.25 ns after the rebuffer round, -1.54 and -0.21 ns at the end of the stage (38 min)"
top_grt_35,9ac91a0,cre_top,global route with useful skew on the tree of run 35,0.011,0.0,0.030,0,,,"run 35: make top-grt NUM_CORES=8 (50 min) from the tree of run 35: useful skew on 31 registers (60 delay stages); the stage's repair started at -0.126 ns on 13 endpoints (run 33: -1.735 ns on 360) and ended at +0.012 ns; hold repair started at -1.141 ns on 496 endpoints (range_end[2] scan input, behind its useful skew) with 13 hold buffers; the second round (grt_repair.tcl) started at -0.01 ns and ended at +0.011 ns setup and +0.030 ns hold, total negative slack 0; first global route without overflow, layers at most 35.5%; not routed in detail"
top_route_36,581b1cf,cre_top,detailed route of run 35 with the repair after routing (running),-1.327,,-0.236,,0,,"run 36: make top-route NUM_CORES=8 TOP_ROUTE_CORES=12 from run 35's global route: first detailed route 0 violations after 35 iterations in 2 h 36 min (7179213 um, 501551 vias, peak 6.1 GB); antenna rounds 231, 25 and 1 nets (473, 56 and 1 diodes), the first round's route from 24312 violations for about 2 h; repair after routing from 04:43: routed setup -1.327 ns on 443 endpoints, hold -0.236 ns, 755 slew misses by its own extraction (figures in the row); round 1 estimated -0.691 ns on 1 endpoint and rerouted 3150 nets from 17396 violations, then read -1.098 ns on 63 endpoints and -0.057 ns hold; round 2 left -1.098 ns and rerouted 421 nets; the stage had not ended at this record and was stopped with the session; no final database (runs/top_flow_17.rst)"
gatesim_37,3594529,cre_top,gate-level simulation of the synthesized top,,,,,,,"signoff run signoff/cre_top.toml --only gatesim -j 2 --out build/so_gatesim37 on the synthesized top of the mended RTL (unchanged since gatesim_34): SIGNOFF PARTIAL, open on its tool: row; every run fails from seeds 1 and 2 and from all ones at word_count_step in partition 1's ingress"
top_grt_37,3594529,cre_top,global route with the diode margin and the slew and capacitance repair to half of the limits,-0.076,-0.1,0.031,0,,,"run 37: make top-route NUM_CORES=8 TOP_ROUTE_CORES=12, global route stage (1 h 52 min) from the tree of run 35, flow of commit 3594529: useful skew on 31 registers (60 delay stages); first repair as run 35 (13 setup endpoints, hold repair 3017 s on 496 endpoints), antenna rounds 586 nets to 0 with 243 diodes; second round (grt_repair.tcl): the 20% ratio margin found 0 nets, repair_design at the margin of 50 found 1644 slew, 25 capacitance and 6 fanout misses and resized 941 cells and inserted 810 buffers (setup -0.01 before it, -0.404 ns on 5 endpoints after it), setup repair to +0.004 ns, hold repair on 85 endpoints; ended at -0.076 ns setup and +0.031 ns hold after the last incremental route, no overflow, 60,629 cells with fill; record runs/top_flow_18.rst"
rtl_checks_37,6f0dab8,cre_top,sign-off checks of the RTL before routing,,,,,,,"signoff run signoff/cre_top.toml --only lock,design,bench,coverage,mutants,size,equiv,rtl,structure,levels,goals,faults -j 8 --out build/so_rtl37: lock, design, size, bench (16 of 16, the runs 41 s in all), coverage and mutants passed; equiv, rtl, structure, levels and goals stopped for want of the routed top; faults not applicable"
top_route_37,6f0dab8,cre_top,detailed route of run 37 with the repair after routing (running),,,,,0,,"run 37: make top-route NUM_CORES=8 TOP_ROUTE_CORES=12 from run 37's global route: first detailed route 0 violations after 31 iterations in 3 h 16 min (7217150 um, 508465 vias, peak 6.4 GB); antenna check 273 nets, first round 496 diodes and 94 cells moved; the round's route was running when recorded; record runs/top_flow_18.rst"
grt_38,6f0dab8,cre_top,trial global route with the wire estimate scaled per corner (stopped),-0.45,,,,,,"make do-5_1_grt of the stock flow with RESULTS_DIR=build/cre_top_g38 NUM_CORES=3 PRE_GLOBAL_ROUTE_TCL=flow/cre_top/grt_scaled_rc.tcl from run 35's tree: useful skew on 177 registers (422 delay stages); first repair -0.502 ns on 43 endpoints to -0.199 ns on 3, hold from -1.677 ns on 623 endpoints; second round read -0.45 ns and stopped in repair_design with RSZ-0074 on a repair buffer's incomplete global route after 1 h 14 min; no database; record runs/top_flow_18.rst"
channel_route_14,8222173,cre_channel,routed (sign-off) on a new machine,0.053,0.00,0.092,0,0,345300,"make channel NUM_CORES=4 from an empty build folder (25 min to the timing views) and signoff run signoff/cre_channel.toml -j 3: SIGNOFF PASS (30 checks); every figure equals channel_route_13's (setup +0.053393 ns, hold +0.092454 ns, 55.265 mW, wire 1.1951e6 um, 13700 timed endpoints); record runs/top_flow_19.rst"
gatesim_38,8222173,cre_top,gate-level simulation of the synthesized top,,,,,,,"signoff run signoff/cre_top.toml --only gatesim -j 2 --out build/so_gatesim38 on the synthesized top of run 38 (the mended RTL, unchanged): SIGNOFF PARTIAL, open on its tool: row; all 12 runs of the synthesized netlist fail from seeds 1 and 2 and from all ones at word_count_step in partition 1's ingress"
top_grt_38,8222173,cre_top,placement to global route rebuilt on a new machine,-0.076,-0.1,0.031,0,,,"run 38: make top-synth and make top-grt NUM_CORES=8 from an empty build folder: placement repair -0.01 ns (run 33), tree -1.54 ns setup and -0.21 ns hold (run 35, 49 min), global route stage 1 h 47 min with useful skew on 31 registers and the same second round as run 37, ending at -0.076 ns setup and +0.031 ns hold with no overflow (run 37); record runs/top_flow_19.rst"
drt_resume_1,86a9e78,cre_channel,detailed route continued in a new session (probe),,,,,0,,"on a copy of the partition's global route (3 threads): stock detailed route without antenna rounds, then flow/cre_top/route_antenna.tcl in a new session: 10 antenna nets, 14 diodes, iteration 0 at 376 violations, 0 after iteration 4, 309 s, wire 1191937 um against 1191796 um; so the router goes on from a routed database with only the changed nets, and the top's routing was split into three stages (commit 86a9e78)"
trial_scaled_38,86a9e78,cre_top,trial with the wire estimate scaled per corner from the placement repair on (stopped),-0.40,,,,,,"stock steps from run 38's 3_5_place_dp.odb in build/cre_top_s at 6 threads with flow/cre_top/trial_rc_scaled.tcl as the stage hook (slow 1.12, fast 0.88): placement repair -0.747 to -0.68 ns (RSZ-0062, u_scheduler/u_walk/read_row[4] from u_paused_sched_copy); tree -1.92 ns setup and -0.18 ns hold; global route useful skew 120 registers (281 stages), first repair -0.581 to -0.415 ns (range_end[0]), second round from -0.40 ns, then signal 11 in the router's pin access (FlexPA::genPatternsGC) during an incremental route after 1 h 23 min, and again at the same step at 3 threads after 1 h 15 min; no database"
grt_antennas_38,1e8acd5,cre_top,antenna check of the saved global route (probe),,,,0,,,"check_antennas -verbose in a session of its own (2 threads) on run 38's 5_1_grt.odb: 110 net and 120 pin violations, the worst at 5.2 to 6.7 times the cumulative area limit of 200, where the stage's own antenna report lists none; the stage's second round (grt_repair.tcl) resizes and buffers after its diodes with no antenna check after its last incremental route; not changed, record runs/top_flow_19.rst"
top_route_38,09feddc,cre_top,routing stages of run 38 (repair stage running),,,,,0,,"make top-route NUM_CORES=8 TOP_ROUTE_CORES=12 on run 38's global route (routing in three stages, commit 86a9e78): detailed route 0 violations after 31 iterations in 2 h 33 min (7217150 um, peak 6.7 GB), 5_2_1_drt.odb written; antenna check 273 nets; antenna stage in a new session: 496 diodes, its route from 9798 violations (iteration 0) to 17 (iteration 6), where run 37's same round in the routing session started at 24466; antenna stage 3 rounds (273, 21 and 1 nets; 496, 26 and 1 diodes) to 0 antenna nets, 5_2_2_antenna.odb at 21:17; repair stage in its own session: routed by its extraction -0.776 ns setup (339 endpoints), -0.197 ns hold, 322 slew misses; round 1 judged -0.665 ns (2 endpoints) and rerouted 3637 nets from 20595 violations, running at the stop; record runs/top_flow_19.rst"
bench_r4_faults_1,6a045ba,cre_channel,bench at four rotators against one-line faults (probe),,,,,,,"12 one-line faults in the code built only at ROTATORS = 4 (cre_rotator g_paired and accumulate select, cre_syndrome g_paired, cre_ingress half rate, cre_channel verdict cycles), each on a copy through tb/run_bench.sh --rotators 4 at 3 threads: 10 rejected (10 to 12 of 12 runs failing), 2 rejected by no run (include_q reset value, line 86; row accumulators swapped, line 123), read as invisible at the ports and not proved; probe script not kept; record runs/bench_cases_2.rst"
ci_clean_13450f5,13450f5,all,CI in a clean clone,,,,,,,"HOME=/tmp/ci_home .ci/run in a clean clone of 13450f5 (empty build), alone on the machine at the default lanes (8, 2, 2, 2 and 1 threads): ci: 21 passed, 0 failed, 429 s wall; bench_channel_r4 21 s, bench_channel_r4_bad 19 s, quick_top 338 s"
channel_route_15,e01fc15,cre_channel,routed (sign-off) on a new build folder,0.053,0.00,0.092,0,0,345300,"make channel NUM_CORES=4 from an empty build folder (22 min to the timing views) and signoff run signoff/cre_channel.toml -j 3 --out build/so_channel_39: SIGNOFF PASS (30 checks); figures equal channel_route_13's (setup +0.053393 ns, hold +0.092454 ns, 55.265 mW, wire 1.1951e6 um, 13700 timed endpoints); mutants pass with the control survivor in cre_slot_buffer.sv line 54; record runs/top_flow_20.rst"
gatesim_39,e01fc15,cre_top,gate-level simulation of the synthesized top,,,,,,,"signoff run signoff/cre_top.toml --only gatesim -j 2 --out build/gatesim_39 (signoff 1.6d) on the synthesized top of run 39: SIGNOFF PARTIAL, open on its tool: row; all 12 runs of the synthesized netlist fail from seeds 1 and 2 and from all ones at word_count_step in partition 1's ingress; the final netlist does not exist yet"
top_grt_39,e01fc15,cre_top,placement to global route rebuilt,-0.076,-0.1,0.031,0,,,"run 39: make top-synth and make top-grt NUM_CORES=8 from an empty build folder on channel_route_15: placement repair -0.01 ns, tree -1.54 ns setup and -0.21 ns hold (51 min), global route stage 1 h 47 min with useful skew on 31 registers (60 delay stages), ending at -0.076 ns setup and +0.031 ns hold with no overflow and 8318570 um of global route; every figure equals run 38's (top_grt_38); record runs/top_flow_20.rst"
top_drt_39,c875553,cre_top,detailed route of run 39,,,,,0,,"make top-drt NUM_CORES=8 TOP_ROUTE_CORES=12 on top_grt_39: 0 violations after 27 iterations, 7217150 um, 2 h 49 min (CPU 13 h 22 min, peak 6.5 GB), 5_2_1_drt.odb written; antenna check 273 nets; iterations equal run 38's; record runs/top_flow_20.rst"
top_antenna_39,d588ec8,cre_top,antenna stage of run 39,,,,,0,,"make top-antenna NUM_CORES=8 TOP_ROUTE_CORES=12 on top_drt_39: three rounds (273 nets 496 diodes; 21 nets 26 diodes; 1 net 1 diode) as in run 38, then 0 antenna nets; 5_2_2_antenna.odb written at 23:31, 1 h 20 min after the stage started; repair stage not run"
