run,level,stage,netlist,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
place_csu_slice_1,csu_slice,6_place,scratch synthesis of RTL ebc2bda,55.2,0.0,-8.1,119% peak; 4% of die over,not routed,5629.1,spec outline; met
place_csu_slice_2,csu_slice,6_place,make synth-csu_slice (ebc2bda),68.5,0.0,-8.2,118% peak; 4% of die over,not routed,5633.3,RVT libraries read; 60 um wire cut; starting utilization 51.2% against 46%
place_csu_packer_1,csu_packer,6_place,scratch synthesis of uncommitted RTL,-77.3,-9946.8,-7.3,911% peak; 71% of die over,not routed,7195.3,spec outline 57.24 um; SRAM pairs by bank; entry regions
place_csu_packer_2,csu_packer,6_place,scratch synthesis of uncommitted RTL,-69.2,-15792.1,-7.3,933% peak; 72% of die over,not routed,7161.6,SRAM pairs by half; kept
place_csu_packer_3,csu_packer,6_place,scratch synthesis of uncommitted RTL,-125.5,-58179.6,-7.3,1855% peak; 79% of die over,not routed,7365.7,bank registers held in the pin channels; dropped
place_csu_packer_4,csu_packer,6_place,scratch synthesis of uncommitted RTL,-218.8,-118734.9,-7.3,1300% peak; 88% of die over,not routed,7570.2,west logic column for the AXI engine; dropped
place_csu_packer_5,csu_packer,6_place,make synth-csu_packer (dd3c125),-65.4,-3528.0,-7.3,999% peak; 83% of die over,not routed,7014.7,spec height 57.24 um; port paths miss on distance
place_csu_packer_6,csu_packer,6_place,make synth-csu_packer (dd3c125),-15.1,-549.0,-7.2,306% peak; 47% of die over,not routed,6918.9,height 74.52 um
place_csu_packer_7,csu_packer,6_place,make synth-csu_packer (dd3c125),21.6,0.0,-7.4,120% peak; 22% of die over,not routed,7132.4,height 90.72 um; kept; die 234.432 um tall
place_csu_top_1,csu_top,6_place,scratch synthesis of RTL dd3c125 with RVT libraries,-228.3,-3658.1,12.1,124% peak; 0% of die over,not routed,2446.2,scan ports in func mode; AXI -68.2 from unbuffered packer pins
place_csu_top_2,csu_top,6_place,scratch synthesis of RTL dd3c125 with RVT libraries,-225.6,-3806.2,12.3,116% peak; 0% of die over,not routed,2462.3,60 um wire cut; AXI -65.4 inherited from the packer
place_csu_top_3,csu_top,6_place,scratch synthesis of RTL dd3c125 with RVT libraries,-196.1,-1852.8,12.9,118% peak; 0% of die over,not routed,2499.8,packer 90.72 um; AXI met; -20.6 outside the scan ports
place_csu_top_4,csu_top,6_place,scratch synthesis of RTL dd3c125 with RVT libraries,-189.7,-1904.3,12.9,121% peak; 0% of die over,not routed,2492.7,spine M5 straps clear of the line buses; only scan ports fail
synth-s8,csu_slice,synthesis,RTL ebc2bda,14,0.0,-,-,-,7684.4,"25,205 cells (14,204 logic, 4 buffers, 10,957 flops, 37 clock gates, 2 SRAMs); LANES 8; slack is the synthesis estimate"
synth-s16,csu_slice,synthesis,RTL ebc2bda LANES 16,3,0.0,-,-,-,7964.2,"27,062 cells (15,760 logic, 4 buffers, 11,257 flops, 38 clock gates, 2 SRAMs); slack is the synthesis estimate"
synth-p1,csu_packer,synthesis,RTL uncommitted,2,0.0,-,-,-,11437.3,"27,953 cells (14,916 logic, 30 buffers, 12,967 flops, 34 clock gates, 4 SRAMs); equivalent to RTL; slack is the synthesis estimate"
synth-t1,csu_top,synthesis,RTL 5d2fde4,2,0.0,-,-,-,4245.0,"10,199 cells (7,450 logic, 32 buffers, 2,693 flops, 15 clock gates, 2 SRAMs, 5 partitions); slack is the synthesis estimate"
route_csu_slice_1,csu_slice,10_finish,synthesis LANES 8,32.5,0.0,4.6,75 tracks over adjusted capacity; none over tracks,0,6045.8,"signoff timing,layout: port_buffers fails (ln_ready, rf_rd_valid); slack +34.5/+7.1 ps"
route_csu_slice_2,csu_slice,10_finish,synthesis LANES 8,20.7,0.0,9.9,78 tracks over adjusted capacity; none over tracks,0,-,"inputs buffered, ICGx4, tree aim 40 ps; 20 scan enable pins still over 320 ps at SS; not signed off"
place_csu_top_5,csu_top,6_place,make synth-csu_top (c48b257),66.1,0.0,12.9,routable (no peak reported),not routed,2550.0,"scan ports in func checked for hold only (524857a); 26,931 cells placed"
route_csu_slice_3,csu_slice,10_finish,synthesis LANES 8,36.5,0.0,7.1,228 tracks over adjusted capacity; none over tracks,0,5985.7,"test nets repaired without case analysis; HB cells for hold; signoff timing,layout: 14 of 14 pass; slack +35.6/+7.8 ps"
route_csu_packer_1,csu_packer,8_global_route,make synth-csu_packer (dd3c125),-84.1,-14290.1,2.8,first route 16724 tracks over adjusted capacity; none over tracks,not routed,-,"11,674 hold buffers; SRAM clocks on the root; stopped before detailed routing"
route_csu_packer_2,csu_packer,8_global_route,make synth-csu_packer (dd3c125),-87.9,-10939.3,4.0,first route 23237 tracks over adjusted capacity; none over tracks,not routed,-,"HB cells for hold; port paths miss on the routes (rst_n and hd_* to u_header); stopped before detailed routing"
route_csu_packer_3,csu_packer,8_global_route,make synth-csu_packer (dd3c125),-43.8,-4012.8,7.0,first route 727 tracks over adjusted capacity; none over tracks,not routed,-,"layer adjustments 0.30/0.15/0.10; 273 ends miss, nearly all rst_n port paths; stopped before detailed routing"
route_csu_top_1,csu_top,8_global_route,make synth-csu_top (c48b257),11.3,0.0,9.5,4 tracks over adjusted capacity,not routed,-,"trial on the packer's clock tree views, not its routed ones; not a hand-off"
route_csu_packer_4,csu_packer,10_finish,make synth-csu_packer (boundary registers),7.0,0.0,4.5,"406 tracks over adjusted capacity; none short",0,-,"reset and descriptor registered at the boundary; detailed routing from -34.3 ps on global routes"
signoff_csu_slice_1,csu_slice,signoff,6adadcd,29.7,0.0,7.7,-,0,5985.8,"SIGNOFF PASS; 27 passed; IR 0.42%; 27.1 mW"
signoff_csu_packer_1,csu_packer,signoff,6adadcd,3.8,0.0,4.7,-,0,8051.7,"SIGNOFF FAIL: electrical (6 hold delay cells over slew and capacitance)"
signoff_csu_slice_2,csu_slice,signoff,6adadcd,19.3,0.0,7.3,-,0,5998.5,"SIGNOFF PASS after the hold repair change; IR 0.42%; 27.1 mW"
signoff_csu_slice_3,csu_slice,signoff,6adadcd,19.3,0.0,7.3,-,0,5998.4,"SIGNOFF PASS with the final back half; IR 0.42%; 27.1 mW"
route_csu_slice_4,csu_slice,10_finish,6adadcd,14.8,0.0,8.7,"none short of tracks",0,-,"final back half: design-rule repair with a 15% margin between two hold repairs"
route_csu_packer_5,csu_packer,10_finish,6adadcd,7.3,0.0,7.4,"none short of tracks",0,-,"final back half; -46.0 ps on global routes; see signoff_csu_packer_2"
route_csu_top_2,csu_top,10_finish,6adadcd,10.3,0.0,7.3,"2 tracks over adjusted capacity",0,-,"partitions from route_csu_slice_4 and route_csu_packer_5; one hold repair round"
flat_timing_1,all,flat,6adadcd,22.4,0.0,6.9,-,-,-,"final netlists and extracted SPEF of every level, propagated clocks, SS and FF, func and shift"
signoff_csu_packer_2,csu_packer,signoff,6adadcd,5.8,0.0,8.1,-,0,8120.2,"SIGNOFF FAIL: electrical only (2 pins at 0.3385 and 0.323 ns slew, limit 0.32); listed in pending"
signoff_csu_top_1,csu_top,signoff,6adadcd,-,0.0,-,-,-,-,"SIGNOFF FAIL: electrical (1 port buffer), crossings (3 unlisted), ir 4.28% (limit 2%), constrained (6 tied ends); slack, clocks, equiv, gatesim, routing pass"
route_csu_packer_6,csu_packer,10_finish,make synth-csu_packer (6adadcd RTL),12.4,0.0,6.7,"none short of tracks",0,-,"ECO stage on the routed database: 14 limit pins to 0, slowest clock pin 65.0 to 54.1 ps"
route_csu_top_3,csu_top,10_finish,make synth-csu_top (04cbd78),22.9,0.0,11.7,"1 track over adjusted capacity",0,-,"top drives awaddr[5:0]; spine straps drawn; packer clock +15.5 ps; ECO to 35 ps of setup"
route_csu_top_revB_1,csu_top,10_finish,make synth-csu_top (04cbd78),22.8,0.0,12.0,"none over adjusted capacity",0,-,"revision B, 533.376 um wide, same partitions; check-revision passes"
flat_timing_2,all,flat,04cbd78,13.4,0.0,6.7,-,-,-,"route_csu_top_3 with the partitions of route_csu_slice_4 and route_csu_packer_6"
signoff_csu_packer_3,csu_packer,signoff,27b6522,5.8,0.0,5.1,-,0,8122.2,"SIGNOFF FAIL only on two pending rows with nothing under them"
signoff_csu_packer_4,csu_packer,signoff,58b0aa6,5.8,0.0,5.1,-,0,8122.2,"SIGNOFF PASS; IR 0.70%; 68.2 mW"
signoff_csu_top_2,csu_top,signoff,59276e5,41.2,0.0,12.6,-,0,2863.2,"SIGNOFF FAIL: ir 5.64% at the packer's centre (limit 2%), levels (slice run older than the top RTL); 27 passed"
route_csu_top_4,csu_top,10_finish,make synth-csu_top (04cbd78),23.8,0.0,14.6,"2 tracks over adjusted capacity",0,-,"M7 stripes at 7.488 um, 66 tracks; three strap pairs a span; M8 and M9 every 10.8 um"
route_csu_top_revB_2,csu_top,10_finish,make synth-csu_top (04cbd78),30.5,0.0,14.0,"none over adjusted capacity",0,-,"revision B on the reworked grid; check-revision passes"
flat_timing_3,all,flat,b357270,40.4,0.0,3.6,-,-,-,"route_csu_top_4 with the partitions of route_csu_slice_4 and route_csu_packer_6"
signoff_csu_slice_4,csu_slice,signoff,b357270,19.3,0.0,7.3,-,0,5998.4,"SIGNOFF PASS; rerun after the top RTL change, layout unchanged"
signoff_csu_top_3,csu_top,signoff,44e19d6,44.2,0.0,12.4,-,0,2730.3,"SIGNOFF PASS (revision A); IR 1.02% and 1.44%; 198.8 mW"
signoff_csu_top_b_1,csu_top,signoff,44e19d6,24.3,0.0,14.0,-,0,2803.1,"SIGNOFF PASS (revision B); IR 1.02% and 1.44%; 199.2 mW"
place_csu_packer_8,csu_packer,6_place,make synth-csu_packer (4600925 with runs/patches/place_csu_packer_8.patch),-102.7,-9622.5,-7.3,"1086% peak; 81% of die over",not routed,7229.1,"384.768 x 50.22 um at 43.6%: SRAM pairs between bus entries on every M5 track; stopped at placement"
place_csu_packer_9,csu_packer,8_global_route,make synth-csu_packer (4600925 with runs/patches/place_csu_packer_9.patch),-28.7,-38.6,6.9,"143259 edges over; 309% peak; 75% of die over",not routed,6795.5,"270.72 x 70.2 um at 44.7% over slices 0 to 2; does not converge"
place_csu_packer_10,csu_packer,8_global_route,make synth-csu_packer (4600925 with runs/patches/place_csu_packer_10.patch),-12.2,-21.3,7.1,"63815 edges over; 306% peak; 60% of die over",not routed,-,"197.568 x 99.09 um at 42.7% over slices 0 and 1, SRAMs stacked; does not converge"
route_csu_slice_5,csu_slice,10_finish,make synth-csu_slice (4600925),32.1,0.0,8.7,"none over adjusted capacity",0,-,"135.54 um tall, 46.0% start; output port buffers"
route_csu_packer_7,csu_packer,10_finish,make synth-csu_packer (4600925),5.5,0.0,6.6,"none short of tracks",0,-,"BUFx4f on every output after hold repair; clock ECO from 59 ps"
flat_timing_4,all,flat,3477f09,14.4,0.0,6.6,-,-,-,"route_csu_top_5 (A) with the partitions of route_csu_slice_5 and route_csu_packer_7"
route_csu_top_5,csu_top,10_finish,make synth-csu_top (3477f09),22.4,0.0,19.2,"none over adjusted capacity",0,-,"revision A around the 46% slices: 580.032 x 244.8 um, 2.37:1; BUFx4f port buffers; hold to 18 ps"
route_csu_top_revB_3,csu_top,10_finish,make synth-csu_top (3477f09),26.6,0.0,18.1,"none over adjusted capacity",0,-,"revision B: 533.376 x 244.8 um, 2.18:1; check-revision passes"
signoff_csu_slice_5,csu_slice,signoff,4600925,32.1,0.0,8.1,-,0,6091.0,"SIGNOFF PASS at the 46% start (runs 5 and 6); IR 0.45%; 27.4 mW"
signoff_csu_packer_5,csu_packer,signoff,4600925,14.0,0.0,4.4,-,0,8195.1,"run 5 FAIL (port skew, pending key); run 6 SIGNOFF OPEN on the outline goal only; IR 0.73%; 68.7 mW"
signoff_csu_top_4,csu_top,signoff,4600925,18.1,0.0,18.5,-,0,2958.3,"SIGNOFF OPEN (revision A) on levels alone, the packer's open run; IR 1.16% and 1.43%; 200.8 mW"
signoff_csu_top_b_2,csu_top,signoff,4600925,29.1,0.0,17.5,-,0,-,"SIGNOFF OPEN (revision B) on levels alone; IR 1.16% and 1.44%; 200.3 mW"
release_1,csu_slice,signoff,98f11da (clean checkout),32.1,0.0,8.1,-,0,6091.0,"make -k signoff from a clean checkout: SIGNOFF PASS; release run SIGNOFF PASS"
release_1,csu_packer,signoff,98f11da (clean checkout),14.0,0.0,4.4,-,0,8195.1,"SIGNOFF OPEN on the outline goal; release run FAIL on it alone"
release_1,csu_top,signoff,98f11da (clean checkout),18.1,0.0,18.5,-,0,2958.3,"revision A: SIGNOFF OPEN on levels; release run FAIL on levels alone; flat timing +14.4/+6.6 ps"
release_1,csu_top,signoff,98f11da (clean checkout),29.1,0.0,17.5,-,0,2866.4,"revision B: SIGNOFF OPEN on levels; release run FAIL on levels alone"
ir_packer_m6_1,csu_packer,8_global_route,make synth-csu_packer (f6d645b with runs/patches/ir_packer_m6_1.patch),-103.0,-,-,"2317 congested edges (360 committed); M6 resource 614014 (705004)",not routed,-,"packer M6 straps 0.576 um for the top's drop stress case: stopped at global route, setup under -47 ps"
place_csu_packer_11,csu_packer,8_global_route,make synth-csu_packer (d77f7f7 with the release 1.1 settings and entry regions),-,-,-,"11716 congested edges; 168% peak; 34% of die over",not routed,-,"190.08 x 100.98 um at 44.5%: entry regions stacked at the east edge congested their west edges; stopped at global route"
place_csu_packer_12,csu_packer,8_global_route,make synth-csu_packer (d77f7f7 with the release 1.1 settings),18.2,0.0,9.4,"7 congested edges; 121% peak; 19.4% of die over",not routed,-,"no entry regions"
place_csu_packer_13,csu_packer,8_global_route,make synth-csu_packer (0bf10bd),14.3,0.0,8.8,"121% peak; 24.1% of die over",not routed,6630.8,"SRAMs on the M4 grid, moved 1.44 um east"
route_csu_packer_8,csu_packer,10_finish,make synth-csu_packer (0bf10bd),39.2,0.0,9.3,"none after repair",0,-,"release 1.1 packer: 190.08 x 100.98 um, 44.0% start"
route_csu_slice_6,csu_slice,10_finish,make synth-csu_slice (0bf10bd),39.1,0.0,8.1,"110% peak; 0.7% of die over",0,-,"release 1.1 slice: 124.416 x 109.08 um, SRAMs at y 31.104"
route_csu_top_6,csu_top,10_finish,make synth-csu_top (76a0594),41.2,0.0,18.3,"1 congested edge",0,-,"revision A, 685.440 x 228.096 um, 3.005:1; AXI pins aligned, sequencer nets over the packer; grid of ir_top_grid_1"
route_csu_top_revB_4,csu_top,10_finish,make synth-csu_top (76a0594),36.5,0.0,19.4,"3 congested edges",0,-,"revision B, 630.144 x 228.096 um, 2.763:1"
ir_top_grid_1,csu_top,6_place,d60afb2 with each candidate grid,-,-,-,-,-,-,"drop estimate stress case 2.76/2.55% to 1.65/1.77% on stand-in powers: M7 straps by net beside each stripe, M8 and M9 every 5.4 um"
signoff_csu_slice_6,csu_slice,signoff,5697295 (clean checkout),40.1,0.0,6.2,-,0,6069.8,"SIGNOFF PASS; IR 0.41%; 27.3 mW"
signoff_csu_packer_6,csu_packer,signoff,5697295 (clean checkout),38.8,0.0,8.7,-,0,7442.8,"SIGNOFF PASS; outline goal 19,194 um2 met; IR 0.53%; 62.3 mW"
signoff_csu_top_5,csu_top,signoff,5697295 (clean checkout),41.3,0.0,18.0,-,0,3632.6,"SIGNOFF PASS (revision A); IR 0.42% and 0.97%; 195.8 mW"
signoff_csu_top_b_3,csu_top,signoff,5697295 (clean checkout),37.7,0.0,18.6,-,0,3574.3,"SIGNOFF PASS (revision B); IR 0.49% and 0.97%; 196.0 mW"
release_1_1,all,signoff,5697295 (clean checkout),-,-,-,-,0,-,"make -k signoff SIGNOFF_ARGS=--record: every level SIGNOFF PASS; channel check misread the cut stripe (fixed in 41060d2); flat timing +40.6 / +9.3 ps"
release_1_1,all,signoff,9611dc5 (clean checkout),-,-,-,-,0,-,"make -k signoff: every level SIGNOFF PASS with the record compared; revision B and the checks run again after a full disk; rc=0"
eco_csu_packer_1,csu_packer,9_eco,release 1.1 routed packer with eco/framing.patch (820d898 clean checkout),33.6,0.0,6.5,0 edges,0,-,"35 patch and 3 repair cells; 0 cells of release 1.1 moved, resized or removed; 24 start nets and 35 new nets rerouted; sg_last hold FF +25.1 ps"
signoff_csu_slice_7,csu_slice,signoff,820d898 (clean checkout),40.1,0.0,6.2,-,0,6069.8,"SIGNOFF PASS, release run; IR 0.41%; 27.3 mW"
signoff_csu_packer_eco_1,csu_packer,signoff,820d898 (clean checkout),39.5,0.0,6.2,-,0,7448.4,"SIGNOFF PASS, release run; frozen and goals met (38 added, 0 moved, resized or removed); IR 0.53%; 62.3 mW"
signoff_csu_top_eco_1,csu_top,signoff,820d898 (clean checkout),41.3,0.0,14.9,-,0,3632.6,"SIGNOFF PASS, release run (revision A); frozen met; IR 0.42% and 0.97%; 195.8 mW"
signoff_csu_top_eco_b_1,csu_top,signoff,820d898 (clean checkout),37.7,0.0,17.6,-,0,3574.3,"SIGNOFF PASS, release run (revision B); frozen met; IR 0.49% and 0.97%; 196.0 mW"
release_1_2,all,signoff,820d898 (clean checkout),-,-,-,-,0,-,"make -k signoff: every level SIGNOFF PASS as a release run; every check passed and every bad input failed; flat timing +40.6 / +4.8 ps; rc=0"
route_fast_1,csu_slice,9_eco,make synth-csu_slice (abc75e9) at 1.15 GHz,23.1,0.0,6.6,none,not checked,-,first 1.15 GHz layout; hold at FF; LVT only
route_fast_1,csu_packer,9_eco,make synth-csu_packer (abc75e9) at 1.15 GHz,12.5,0.0,9.9,none,not checked,-,first 1.15 GHz layout; clock slew 57.0 ps
route_fast_1,csu_top,9_eco,make synth-csu_top (abc75e9) at 1.15 GHz,30.5,0.0,18.2,none,not checked,-,revision A; pins from release 1.2's table after the first pass moved 1068
route_fast_1,csu_top-B,9_eco,make synth-csu_top (abc75e9) at 1.15 GHz,27.5,0.0,18.3,none,not checked,-,revision B; pins from release 1.2's table
route_fast_2,csu_top,9_eco,make synth-csu_top (abc75e9) at 1.15 GHz,24.7,0.0,18.0,none,not checked,-,planned line-bus repeaters; slice 3 bus 209 ps mean
route_fast_2,csu_top-B,9_eco,make synth-csu_top (abc75e9) at 1.15 GHz,36.4,0.0,18.4,none,not checked,-,planned line-bus repeaters; revision B
signoff_csu_slice_fast_1,csu_slice,signoff,route_fast_1,21.8,0.0,9.7,-,-,6059.1,"SIGNOFF FAIL: power and ir, the workload ran at 943.4 ps"
signoff_csu_slice_fast_2,csu_slice,signoff,route_fast_1,21.8,0.0,9.7,-,0,6059.1,"SIGNOFF PASS at 1.15 GHz (--record); IR 0.44%; 29.26 mW"
signoff_csu_packer_fast_1,csu_packer,signoff,route_fast_1,11.1,0.0,9.3,-,0,7534.0,"SIGNOFF PASS at 1.15 GHz (--record); faults 4/4; IR 0.64%; 67.38 mW"
signoff_csu_top_fast_1,csu_top,signoff,route_fast_2,31.0,0.0,15.3,-,0,3680.4,"SIGNOFF FAIL: ir, 5.85% on VSS under the first line-bus repeaters at the spine's edge rail"
signoff_csu_slice_8,csu_slice,signoff,route_fast_1,51.7,0.0,9.7,-,0,6059.1,"SIGNOFF PASS at 1.06 GHz (--record), the 1.15 GHz slice; IR 0.41%; 27.05 mW"
route_fast_3,csu_top,9_eco,make synth-csu_top (abc75e9) at 1.15 GHz,32.7,0.0,18.1,none,not checked,-,"line-bus repeaters off the spine's edge rows; drop 1.05% by --only power,ir"
route_fast_3,csu_top-B,9_eco,make synth-csu_top (abc75e9) at 1.15 GHz,26.9,0.0,18.0,none,not checked,-,line-bus repeaters off the spine's edge rows; revision B
signoff_csu_top_fast_2,csu_top,signoff,route_fast_3,36.0,0.0,17.3,-,0,3727.6,"SIGNOFF PASS at 1.15 GHz (--record), revision A; IR 0.78% and 1.05%; 211.7 mW"
signoff_csu_top_fast_b_1,csu_top-B,signoff,route_fast_3,30.3,0.0,17.1,-,0,-,"SIGNOFF PASS at 1.15 GHz (--record), revision B; IR 0.71% and 1.05%; 211.3 mW"
ir_top_grid_2,csu_top,ir-estimate,route_fast_3,-,-,-,-,-,-,"1.15 GHz powers at TT: A 0.88/1.02/1.74%, B 0.79/1.02/1.74% (spread/centre/farthest)"
power_ss_1,all,power,route_fast_1 and route_fast_3,-,-,-,-,-,-,"SS at 1.15 GHz: slice 27.96 mW 0.54%, packer 62.73 mW 0.64%, top A 209.7 mW 1.29%, top B 209.4 mW 1.29%"
signoff_csu_packer_7,csu_packer,signoff,route_fast_1,45.0,0.0,9.3,-,0,7534.0,"SIGNOFF PASS at 1.06 GHz (--record), the 1.15 GHz packer; faults 4/4; IR 0.59%; 62.30 mW"
drc_fast_1,all,drc,route_fast_1 and route_fast_3,-,-,-,-,0,-,"seed 2 draws: slice 36/143, packer 44/220, top A 318/1587, top B 295/1472 windows, 0 violations"
signoff_csu_top_6,csu_top,signoff,route_fast_3,69.9,0.0,17.3,-,0,3727.6,"SIGNOFF PASS at 1.06 GHz (--record), revision A of the 1.15 GHz layout; IR 0.73% and 0.97%; 195.7 mW"
signoff_csu_top_b_4,csu_top-B,signoff,route_fast_3,64.2,0.0,17.1,-,0,-,"SIGNOFF PASS at 1.06 GHz (--record), revision B of the 1.15 GHz layout; IR 0.66% and 0.97%; 195.4 mW"
tracks_1,csu_top,check-tracks,route_fast_3,-,-,-,-,-,-,"fullest cuts on M4+M6: spine 157 (A) and 152 (B) nets of 243 usable, 72.7% and 70.4% of tracks clear of straps; east of the packer 1,563 of 2,577 as planned; port strips 55 and 60 nets where none were planned"
release_1_3,all,signoff,5104b3c (clean checkout),-,-,-,-,0,-,"make -k signoff SIGNOFF_ARGS=--release: every level and both revisions SIGNOFF PASS as release runs at 1.15 and 1.06 GHz (+21.8/+11.1/+36.0/+30.3 and +51.7/+45.0/+69.9/+64.2 ps); every check passed and every bad input failed; layouts byte-identical to the working build; 3 h 25 min; rc=0"
ir_top_grid_3,csu_top,ir-estimate-ss,route_fast_3 (release 1.3 clean build),-,-,-,-,-,-,"SS, 0.63 V, SS powers: A 0.91/1.18/1.994%, B 0.82/1.18/1.994% (spread/centre/stress), stress 12.56 mV against 12.6 mV"
aw_queue_1,csu_packer,bench,fb8489d (RTL),-,-,-,-,-,-,"AW limit 3 to 2: make check-aw-queue passes (alternate 508 bursts, random 1092); the old limit fails alternate 16 of 16 draws and random 15 of 16"
route_fast_4,csu_packer,9_eco,make synth-csu_packer (fb8489d) at 1.15 GHz,4.2,0.0,7.2,none,0 violations,-,"AW limit of two; 41,125 cells; clock slew 43.3 ps"
route_fast_4,csu_top,9_eco,make synth-csu_top (fb8489d) at 1.15 GHz,25.5,0.0,18.8,none,0 violations,-,"on route_fast_4's packer; 30,454 cells"
route_fast_4,csu_top-B,9_eco,make synth-csu_top (fb8489d) at 1.15 GHz,27.5,0.0,19.4,none,0 violations,-,"on route_fast_4's packer; revision B; 28,454 cells"
signoff_csu_slice_fast_3,csu_slice,signoff,route_fast_1,21.8,0.0,9.7,-,0,6059.1,"SIGNOFF PASS at 1.15 GHz (--release), record 18/18; IR 0.44%; 29.26 mW"
signoff_csu_slice_9,csu_slice,signoff,route_fast_1,51.7,0.0,9.7,-,0,6059.1,"SIGNOFF PASS at 1.06 GHz (--release), record 18/18; IR 0.41%; 27.05 mW"
signoff_csu_packer_fast_2,csu_packer,signoff,route_fast_4,8.5,0.0,8.8,-,0,7462.2,"SIGNOFF PASS at 1.15 GHz (--record); faults 5/5; IR 0.74%; 67.34 mW"
signoff_csu_packer_8,csu_packer,signoff,route_fast_4,42.4,0.0,8.8,-,0,7462.2,"SIGNOFF PASS at 1.06 GHz (--record); faults 5/5; IR 0.69%; 62.26 mW"
signoff_csu_top_fast_3,csu_top,signoff,route_fast_4,29.1,0.0,17.2,-,0,3708.8,"SIGNOFF PASS at 1.15 GHz (--release), revision A, record 19/19; IR 0.74% and 1.04%; 211.6 mW"
signoff_csu_top_fast_b_2,csu_top-B,signoff,route_fast_4,30.9,0.0,17.1,-,0,3584.8,"SIGNOFF PASS at 1.15 GHz (--release), revision B, record 19/19; IR 0.73% and 1.04%; 211.1 mW"
signoff_csu_top_7,csu_top,signoff,route_fast_4,63.0,0.0,17.2,-,0,3708.8,"SIGNOFF PASS at 1.06 GHz (--release), revision A, record 19/19; IR 0.69% and 0.97%; 195.6 mW"
signoff_csu_top_b_5,csu_top-B,signoff,route_fast_4,64.8,0.0,17.1,-,0,3584.8,"SIGNOFF PASS at 1.06 GHz (--release), revision B, record 19/19; IR 0.68% and 0.97%; 195.2 mW"
checks_fast_2,all,checks,route_fast_1 and route_fast_4,-,-,-,-,-,-,"every project check and bad input passed; flat A +29.1/+63.0 ps, B +26.9/+60.8 ps setup, hold +10.7 ps; clock slew at SS 58.0/57.5/57.3/57.5 ps; drop estimate A 0.83/1.02/1.73%, B 0.82/1.02/1.73%; rev B scan, reset and slew"
release_1_4,all,signoff,ece2120,-,-,-,-,0,-,"working build: slice and tops SIGNOFF PASS as release runs, packer as whole runs, at 1.15 and 1.06 GHz; layouts byte-identical to a clean clone's build; every check passed"
scan_out_1,csu_top,bench,c394684 (RTL),-,-,-,-,-,-,"framing runs hold scan_out low under +rtl_scan_out: 22 of 22 pass; the packer's scan_out bit 0 high fails at 0.472 ns (scan_out[16]); fault item 1/1 on both tops at both grades"
