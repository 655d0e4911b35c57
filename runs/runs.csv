run,date,commit-or-dirty,level,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,note
carrier-route-1,2026-12-25,6cc6e0f-dirty,rxa_carrier,final,1.448,0.000,0.035,0,0,217498,earlier netlist (14345 cells); sign-off: 141 ports without a buffer and shift hold -0.002 ns
carrier-route-2,2026-12-25,6cc6e0f-dirty,rxa_carrier,final,1.865,0.000,0.008,0,0,256602,present netlist with port buffers; sign-off func setup 1.860 hold 0.004 at fast and shift setup -5.08 ns from the SDC budget
carrier-route-3,2026-12-25,6cc6e0f-dirty,rxa_carrier,final,1.867,0.000,0.056,0,0,256718,hold margin 0.10; sign-off func setup 1.863 hold 0.052 at fast; shift setup -5.21 ns from the SDC budget
top-place-0,2026-12-25,6cc6e0f-dirty,rxa_top,detail_place,0.350,0.000,,7570,,,earlier RTL before the crossing cut; congestion estimate after placement
top-route-1,2026-12-25,6cc6e0f-dirty,rxa_top,global_route,-2.130,,,1040,,,present RTL and the routed partition's abstract; setup before repair
top-route-2,2026-12-25,6cc6e0f-dirty,rxa_top,global_route,,,,3338,,,bank channels 132.30 um and no rows beside the banks in the column gaps; overflow moved to banks 1 and 2
top-route-3,2026-12-25,6cc6e0f-dirty,rxa_top,detail_place,,,,,,,fences for writers and readers in their channels; detailed placement 40508 sites short since fences exclude all other cells
top-route-4,2026-12-25,6cc6e0f-dirty,rxa_top,global_route,0.538,0.000,,1028,,,channels back to 100.80 um; gap rows kept
top-route-5,2026-12-25,6cc6e0f-dirty,rxa_top,global_route,,,,823,,,bank Metal5 straps every 36 um instead of 12
top-route-6,2026-12-25,6cc6e0f-dirty,rxa_top,global_route,0.664,0.000,-0.950,692,,,TopMetal1 straps every 201.6 um; hold miss on the scan path out of clock_gen
top-route-7,2026-12-25,6cc6e0f-dirty,rxa_top,global_route,,,,2405,,,partition register-bus pins moved to the middle of its north edge; reverted
top-route-8,2026-12-25,6cc6e0f-dirty,rxa_top,global_route,0.664,0.000,-0.950,692,,,top-route-6 repeated after the revert
top-route-9,2026-12-25,6cc6e0f-dirty,rxa_top,global_route,,,0.015,1054,,,clock gates start scan domains of their own (lockup latch out of clock_gen)
top-route-10,2026-12-25,6cc6e0f-dirty,rxa_top,global_route,,,,1270,,,stop_meta kept off the chain ends
top-route-11,2026-12-25,6cc6e0f-dirty,rxa_top,global_route,0.650,0.000,0.076,938,,,falling-edge branches given trees; clock slew at registers 0.24 to 0.08 ns at slow
top-route-12,2026-12-25,6cc6e0f-dirty,rxa_top,global_route,0.379,0.000,0.087,823,,416399,placement density 0.80
top-route-13,2026-12-25,6cc6e0f-dirty,rxa_top,global_route,0.267,0.000,0.104,812,,410356,hold margin 0.10
carrier-signoff-1,2026-12-25,19021d8,rxa_carrier,signoff,1.838,0.000,-0.733,0,0,263386,first whole sign-off; shift hold at the capture buffer pins; 6 checks failed
carrier-signoff-2,2026-12-25,5d5b244,rxa_carrier,signoff,2.098,0.000,0.055,0,0,263491,macro clock mux in scan mode; slack structure and crossings pass (partial runs)
top-route-14,2026-12-25,19021d8-dirty,rxa_top,global_route,-3.107,-22.735,0.103,10696,,427376,north-strip units in a region; the scan swap re-created their flops outside it
top-route-15,2026-12-25,19021d8-dirty,rxa_top,global_route,0.418,0.000,0.108,14,,420035,scan swap keeps each flop's region; 17 in the first pass
top-route-16,2026-12-25,a6bc07c-dirty,rxa_top,global_route,0.082,0.000,0.057,35,,414650,TopMetal1 adjustment 0.05 to 0; TopMetal1 overflow 0
top-route-17,2026-12-25,a6bc07c-dirty,rxa_top,global_route,0.727,0.000,0.103,0,,420687,Metal2 0.25 and Metal4 0.10; 7 in the first pass and 0 after the repair's reroute
top-route-18,2026-12-25,5d5b244-dirty,rxa_top,detail_route,0.528,0.000,0.097,9,0,415871,as top-route-17 on rebuilt partition views; first pass without repair
top-route-19,2026-12-25,36a7d22-dirty,rxa_top,final,0.504,0.000,0.104,1,0,418693,scan ports bounded in both SDCs; 8 in the first pass
top-route-20,2026-12-25,36a7d22-dirty,rxa_top,global_route,0.466,0.000,0.035,20,,416615,new buffers join the region of their loads
top-route-21,2026-12-25,36a7d22-dirty,rxa_top,global_route,0.567,0.000,0.080,0,,426879,every logic cell whose loads lie in one region joins it
top-route-22,2026-12-25,36a7d22-dirty,rxa_top,global_route,0.507,0.000,0.037,9,,417107,join only where the cell's pins centre inside the region; reverted
top-route-23,2026-12-25,36a7d22-dirty,rxa_top,global_route,0.063,0.000,0.052,2,,418598,single-load cells join only beside their load; reverted
top-route-24,2026-12-25,36a7d22-dirty,rxa_top,final,0.243,0.000,0.066,0,0,426907,top-route-21 to GDS; sign-off: launch-mux fanout 76 and shift slack fail
top-route-25,2026-12-25,e0b2d3c-dirty,rxa_top,final,0.552,0.000,0.082,0,0,429962,trees behind the banks' launch muxes; 1318 shift hold misses
top-route-26,2026-12-25,e0b2d3c-dirty,rxa_top,final,0.552,0.000,0.001,0,0,457646,ECO times shift mode and mends it (2077 cells); sign-off shift hold -0.053
top-route-27,2026-12-25,e0b2d3c-dirty,rxa_top,final,0.552,0.000,0.114,0,0,462808,shift ECO hold margin 0.10 (2311 cells); sign-off slack passes 48 of 48
top-route-28,2026-12-25,e0b2d3c-dirty,rxa_top,final,0.324,0.000,0.103,1,0,448496,bank clock cells moved up the tree (shift ECO 1620 cells)
top-route-29,2026-12-25,e0b2d3c-dirty,rxa_top,final,0.370,0.000,0.113,0,0,450797,Metal2 0.20; sign-off shift scan_out[11] -0.130
top-route-30,2026-12-25,e0b2d3c-dirty,rxa_top,final,0.663,0.000,0.112,0,0,452054,shift ECO setup margin 0.60; sign-off cap 329 fF at u_carrier1/cfg_rdata[26]
top-route-31,2026-12-25,e0b2d3c-dirty,rxa_top,final,0.670,0.000,0.109,0,0,452156,repair_design in the shift ECO; partition views rebuilt during the run
top-route-32,2026-12-25,42dd860-dirty,rxa_top,final,0.495,0.000,0.113,1,0,456436,present RTL and partition views; one gcell edge over in the middle column gap
top-route-33,2026-12-25,42dd860-dirty,rxa_top,final,0.590,0.000,0.100,0,0,454957,Metal4 0.0; sign-off slack 48 of 48 (setup 0.478 hold 0.064); port buffers and shift port skew fail
top-route-34,2026-12-25,bcaccc4-dirty,rxa_top,final,0.294,0.000,0.100,1,4,452891,port band of four rows under the partitions and bypass delay; band's top rail shorts the partitions' Metal1 (4 router violations)
top-route-35,2026-12-25,bcaccc4-dirty,rxa_top,final,0.500,0.000,0.120,1,0,450639,three rows and a free row; port_buffers passes; flat shift hold -0.001 at fast; cap 339 fF at u_carrier1/cfg_rdata[23]
top-route-36,2026-12-25,bcaccc4-dirty,rxa_top,final,0.529,0.000,0.119,1,0,447661,bypass delay ends 20 ps late and ECO repair_design at a 20% cap margin; flat timing passes in both modes; cap 367 fF at u_carrier2/cfg_rdata[29]
carrier-signoff-3,2026-12-25,09a3edd,rxa_carrier,signoff,2.027,0.000,0.055,0,0,265577,SIGNOFF PASS; output ports on sg13g2_buf_4
top-signoff-1,2026-12-25,d4e8804,rxa_top,signoff,,,,0,0,,SIGNOFF FAIL: VDD grid in two pieces; 76 ports without buffer; LVS opens
top-signoff-2,2026-12-25,09a3edd,rxa_top,signoff,,,,0,0,,SIGNOFF FAIL: lvs and levels found no matching partition run; DRC clean
top-signoff-3,2026-12-25,09a3edd,rxa_top,signoff,0.395,0.000,0.101,0,0,455567,SIGNOFF OPEN: every check but mutants (21 of 30)
top-route-37,2026-12-25,b601d42-dirty,rxa_top,final,0.584,0.000,0.107,0,,,each bank's launch side on its own hook up to the macro pin; skew within clk_ref 0.52/0.60 ns but clk_div2 to clk_ref hold 0.725 ns
top-route-38,2026-12-25,4a3015b-dirty,rxa_top,final,0.515,0.000,0.103,0,,,both bank sides to the clk_ref registers' mean at a tree skew bound of 0.2 ns; four skew figures up to 0.754 ns
top-route-39,2026-12-25,7b10f78,rxa_top,final,0.547,0.000,0.102,0,,,tree skew bound 0.05 ns; every skew figure met; flat shift hold -0.010 ns at rx0_data
top-route-40,2026-12-25,7b10f78-dirty,rxa_top,final,0.526,0.000,0.103,0,,,receive inputs behind delay cells; flat shift hold -0.102 ns in the partitions' overflow synchronizers
top-route-41,2026-12-25,2e03047,rxa_top,final,0.526,0.000,0.103,0,,440406,test inputs of the divided roots aligned at the partition pins; flat timing and skew met; shift ECO 389 cells
top-route-42,2026-12-25,2e03047-dirty,rxa_top,final,0.557,0.000,0.112,0,,,tie nets shared out over 1038 tie cells; skew 0.705 and 0.729 ns missed; not taken
top-route-43,2026-12-25,2e03047-dirty,rxa_top,final,0.419,0.000,0.119,0,,,as 42 with the placer's repairs virtual; 20493 cells; flat shift hold -0.067 ns; not taken
top-route-44,2026-12-25,f70703f-dirty,rxa_top,final,0.396,0.000,0.121,0,,,tie buffers removed and ties shared at detailed placement; four skew figures and flat shift hold missed; not taken
top-signoff-4,2026-12-25,7b10f78,rxa_top,signoff,,,,0,0,441390,layout of top-route-39: SIGNOFF FAIL on record (cell area 3% under the recorded run) and mutants open; DRC and LVS clean
carrier-signoff-4,2026-12-25,f70703f,rxa_carrier,signoff,2.027,0.000,0.055,0,0,265577,SIGNOFF PASS on the layout of 09a3edd; recorded
top-signoff-5,2026-12-25,f70703f,rxa_top,signoff,0.468,0.000,0.108,0,0,440406,layout of top-route-41: SIGNOFF OPEN with the mutants alone open; bench coverage and mutants recorded again at 527ff95 (24 of 30)
top-route-45,2026-12-25,ec65e99-dirty,rxa_top,final,0.534,0.000,0.099,0,,,banks' test inputs padded and the divided roots' test arc from the delay calculator; shift skew 0.631/0.636 ns but flat shift hold -0.037 ns
top-route-46,2026-12-25,312c5fa,rxa_top,final,0.547,0.000,0.100,0,,442436,divided pins 0.08 ns ahead in shift mode; flat timing and function-mode skew met; shift skew 0.640/0.783 ns
release-candidate-1,2026-12-25,ec65e99,both,signoff,0.468,0.000,0.108,0,0,440406,make signoff in a clean clone on top-route-41: every step passed; rxa_carrier SIGNOFF PASS; rxa_top SIGNOFF OPEN on mutants alone; superseded by the shift-mode review
carrier-signoff-5,2026-12-25,312c5fa,rxa_carrier,signoff,2.027,0.000,0.055,0,0,265577,SIGNOFF PASS; recorded
top-signoff-6,2026-12-25,312c5fa,rxa_top,signoff,0.325,0.000,0.098,0,0,442436,layout of top-route-46: SIGNOFF OPEN with the mutants alone open; recorded
release-1,2026-12-25,9dc4e0b,both,signoff,0.325,0.000,0.098,0,0,442436,make signoff in a clean clone of the release commit: DEFs equal to the recorded run; record passed at both levels; rxa_carrier SIGNOFF PASS; rxa_top SIGNOFF OPEN on mutants; own checks all pass but clock-skew-shift
release-1-bars,2026-12-25,9dc4e0b,both,signoff,0.325,0.000,0.098,0,0,442436,signoff run --release: rxa_carrier SIGNOFF PASS (30); rxa_top SIGNOFF FAIL on mutants (21 of 30 by the design's own bench)
carrier-route-4,2026-12-25,d0f60ca,rxa_carrier,final,2.025,0.000,0.048,0,,267537,ECO holds paths between clock pins to 0.15 ns in shift mode (224 cells)
top-route-47,2026-12-25,d0f60ca,rxa_top,final,0.585,0.000,0.105,0,,440983,divided pins aligned in shift mode on carrier-route-4; own checks all pass: shift skew 0.634/0.588 ns, flat shift hold +0.060 ns, flat setup +0.514 ns
carrier-signoff-6,2026-12-25,d0f60ca,rxa_carrier,signoff,2.027,0.000,0.055,0,0,267537,layout of carrier-route-4: SIGNOFF PASS; recorded
top-route-48,2026-12-25,0a29b6a,rxa_top,final,0.627,0.000,0.121,0,,410559,tie nets shared and global placement repairs kept virtual; 20063 placed cells; own checks all pass: worst skew 0.584 ns, flat setup +0.155 ns, flat shift hold +0.075 ns
top-signoff-7,2026-12-25,0a29b6a,rxa_top,signoff,0.137,0.000,0.094,0,0,410559,layout of top-route-48: SIGNOFF OPEN with the mutants alone open; recorded
release-2,2026-12-25,2b3ab7d,both,signoff,0.137,0.000,0.094,0,0,410559,make signoff in a clean clone of the release 1.1 commit: DEFs and top GDS equal to the recorded run; record passed at both levels; rxa_carrier SIGNOFF PASS; rxa_top SIGNOFF OPEN on mutants; every own check passed
release-2-bars,2026-12-25,2b3ab7d,both,signoff,0.137,0.000,0.094,0,0,410559,signoff run --release: rxa_carrier SIGNOFF PASS (30); rxa_top SIGNOFF FAIL on mutants (21 of 30 by the design's own bench)
top-mutants-1,2026-12-25,fda8bdf,rxa_top,signoff,,,,,,,signoff run --only mutants with the bench's out_frame check: 25 of 30 caught (21 by the design's own bench); frame_seen without reset caught in test=resets
mutant-proofs-1,2026-12-25,8f56207,rxa_top,proof,,,,,,,make mutant-proofs: the five survivors proved equal under the specified environment (1 to 9 s each); make mutant-proofs-fault: five counterexamples as required
release-3,2026-12-25,26c9ad8,both,signoff,0.137,0.000,0.094,0,0,410559,make signoff in a clean clone of the release 1.1 commit: both DEFs and GDS equal to the recorded runs; record passed at both levels; rxa_carrier SIGNOFF PASS; rxa_top SIGNOFF OPEN on mutants (25 of 30); every own check passed with the mutant proofs
release-3-bars,2026-12-25,26c9ad8,both,signoff,0.137,0.000,0.094,0,0,410559,signoff run --release: rxa_carrier SIGNOFF PASS (30); rxa_top SIGNOFF FAIL on mutants (22 of 30 by the design's own bench)
top-route-49,2026-12-25,9d1dd0a-dirty,rxa_top,final,0.575,0.000,0.118,0,0,409653,release 1.1 RTL with the reset tree and repeater sizing (runs/top-reset-repeaters.rst): reset spread 5.43 -> 0.73 ns; recovery +0.48 -> +5.51 ns; Gray copies moved to the partition pins
gate-1,2026-12-25,47bcf4d-dirty,rxa_top,final,,,,0,,,top RTL gated with 1.1 partition; trees in one call: gated registers 0.8 to 1.0 ns late; own skew within clk_ref 1.782 ns; power 65.1 mW (runs/power-gating.rst)
gate-2,2026-12-25,47bcf4d-dirty,rxa_top,final,,,,0,,,trees behind gates built first: gated registers balanced; two banks' launch sides without an early net; skew within clk_ref hold 1.549 ns; power 68.5 mW
gate-3,2026-12-25,47bcf4d-dirty,rxa_top,eco,,,,,,,SRAM wrapper data gated by byte: seven launch sides 0.9 to 1.2 ns late; shift hold repair stopped at its buffer limit (RSZ-0060); wrapper gates dropped
gate-4,2026-12-25,1a33358-dirty,both,final,,,,0,,,both levels gated with reset tree and Gray copies at the partition pins: partition 10.71 mW; skew within clk_ref setup 0.735 ns and within the test clock 0.756 / 0.844 ns
gate-5,2026-12-25,1a33358-dirty,both,final,,,,0,,,Gray copies left to the placer: every own check passed but the test clock's hold skew 0.748 ns
gate-6,2026-12-25,1a33358-dirty,both,final,0.448,0.000,0.073,0,0,424297,divided pins 0.08 ns after clk_ref in shift mode: every own check passed; the flow of release 1.2
gate-7,2026-12-25,1a33358-dirty,rxa_top,final,,,,0,,,clock tree built without sg13g2_buf_16: top's own logic 23.74 against 23.22 mW and insertion 4.14 ns; dropped
carrier-route-5,2026-12-25,3c6b4b1,rxa_carrier,final,1.954,0.000,0.074,0,0,257013,clock-gated partition (18 gates); make signoff in a clean clone
top-route-50,2026-12-25,3c6b4b1,rxa_top,final,0.448,0.000,0.073,0,0,424297,clock-gated top (88 gates) with the reset tree and repeater sizing; make signoff in a clean clone
release-4-pre,2026-12-25,3c6b4b1,both,signoff,0.448,0.000,0.073,0,0,424297,make signoff in a clean clone: top power 66.05 mW; failed the top's gate-level runs (partition RTL checks before reset from a random start); partition mutants 25 of 30 before its second bench; record; one own broken-input case; the mutant proofs of 1.1
carrier-signoff-7,2026-12-25,2e4094f,rxa_carrier,signoff,1.954,0.000,0.074,0,0,257013,signoff run --record on the layouts of 3c6b4b1: SIGNOFF PASS; power 10.707 mW; mutants 27 of 30 with the second bench
top-signoff-8,2026-12-25,2e4094f,rxa_top,signoff,0.448,0.000,0.073,0,0,424297,signoff run --record on the layouts of 3c6b4b1: SIGNOFF PASS (29 checks); power 66.047 mW (goal 70.0); mutants 27 of 30; gate-level runs 24 of 24
release-4-pre-bars,2026-12-25,2e4094f,both,signoff,0.448,0.000,0.073,0,0,424297,signoff run --release on the layouts of 3c6b4b1: SIGNOFF FAIL at both levels on mutants alone by the design's own bench (rxa_carrier 25 of 30; rxa_top 24 of 30); record passed 18 of 18 at both levels
release-4,2026-12-25,b98e48c,both,signoff,0.448,0.000,0.073,0,0,424297,make signoff in a clean clone of the release 1.2 commit (38 min): both DEFs and the top GDS equal to those of release-4-pre; record passed 18 of 18 at both levels; rxa_carrier SIGNOFF PASS (29); rxa_top SIGNOFF PASS (30); every own check passed with the mutant proofs in both modes
release-4-bars,2026-12-25,b98e48c,both,signoff,0.448,0.000,0.073,0,0,424297,signoff run --release on the build of release-4: SIGNOFF FAIL at both levels on the mutants alone by the design's own bench (rxa_carrier 25 of 30; rxa_top 24 of 30; bar 26); record 18 of 18 at both levels
release-5-bars,2026-12-25,576c249,both,signoff,0.448,0.000,0.073,0,0,424297,signoff run --release on the build of release-4 with the partition's overflow run: rxa_carrier SIGNOFF PASS (mutants 27 of 30; gate-level runs 24 of 24); rxa_top SIGNOFF FAIL on the mutants alone (24 of 30; bar 26)
carrier-signoff-8,2026-12-26,9024580,rxa_carrier,signoff,1.954,0.000,0.074,0,0,257013,signoff run on the layouts of 3c6b4b1 with the 1.2 bench: SIGNOFF PASS (30 checks) and the record within 2%; the levels basis of the top and the ECO
eco1-1,2026-12-26,2a985f8-dirty,rxa_top,eco,,,,0,370,,whole cones copied (213 gates) and placed among all their neighbours: read multiplexers between the partitions and the north strip; 370 routing violations over the top bank row left
eco1-9,2026-12-26,9f5fe7e,rxa_top,eco,0.539,0.000,0.096,0,0,425662,the ECO of release 1.3: 83 of 198 cone gates copied; 123 cells added; 37 removed; none moved; routed clean; own checks of the patched top all pass
eco1-signoff-1,2026-12-26,9f5fe7e,rxa_top_eco1,signoff,0.331,0.000,0.072,0,0,425662,signoff run --record of the ECO configuration: SIGNOFF PASS (31 checks); frozen table passes; power 66.181 mW; mutants 27 of 30 with the second bench; setup worst in shift mode on scan_en into u_carrier3
top-signoff-9,2026-12-26,c6a35aa,rxa_top,signoff,0.448,0.000,0.073,0,0,424297,signoff run on the layouts of 3c6b4b1 with the bench of release 1.3: SIGNOFF PASS (31 checks); record 18 of 18
release-6,2026-12-26,142848d,all,signoff,0.419,0.000,0.072,0,0,425662,make signoff in a clean clone of the release 1.3 commit (69 min): 1.2 DEFs and GDS equal to release-4 and the ECO equal to eco1-signoff-1; rxa_carrier SIGNOFF PASS (29); rxa_top SIGNOFF PASS (30); rxa_top_eco1 SIGNOFF PASS (31); every own check of both tops passed
release-6-bars,2026-12-26,142848d,all,signoff,0.419,0.000,0.072,0,0,425662,signoff run --release on the build of the release commit: rxa_carrier SIGNOFF PASS (mutants 27 of 30); rxa_top and rxa_top_eco1 SIGNOFF FAIL on the mutants alone (24 of 30; bar 26); record passed at each
carrier-56-1,2026-12-26,7b52dca-dirty,rxa_carrier,final,1.954,0.000,0.052,0,0,259806,outline 799.68 x 721.98 um at 55.9%; paths between clock pins repaired to 0.19 ns beyond the uncertainty (166 cells); hold share 1.23%
carrier-56-4,2026-12-26,2ba2a55,rxa_carrier,final,2.046,0.000,0.036,0,0,260033,scan_en tree after 254 repeaters taken out; hold to the ends that miss only; ECO hold margin 0.05 ns; the partition of release 1.4
top-56-1,2026-12-26,7b52dca-dirty,rxa_top,final,0.574,0.000,0.045,0,0,424940,outline 3293.76 x 1678.32 um at 56.0%; hold margin 0.05 ns; scan_en tree; hold share 3.98% (shift ECO 776 cells at the output bus; 616 at global route)
top-56-2,2026-12-26,7b52dca-dirty,rxa_top,final,0.590,0.000,0.065,0,0,421284,output bus behind sg13g2_dlygate4sd3_1; hold share 3.69%; global route still 653 hold buffers for 47 ends
top-56-3,2026-12-26,ca4f031-dirty,rxa_top,final,0.533,0.000,0.043,0,0,414286,hold repaired at the ends that miss only; hold share 1.51%
top-56-4,2026-12-26,2ba2a55,rxa_top,final,0.356,0.000,0.052,0,0,412965,hold share 1.69%; own flat timing: setup -0.043 ns on scan_in[21] into partition 3 (top view +1.614 ns); shift hold +0.007 ns
top-56-5,2026-12-26,2ba2a55-dirty,rxa_top,final,0.482,0.000,0.050,0,0,413594,repeaters under 2.0 ns sized; flat setup +0.009 ns; flat shift hold 0.000 ns at u_out_stage/skid_index[38]
top-56-6,2026-12-26,2ba2a55-dirty,rxa_top,final,0.482,0.000,0.092,0,0,414901,shift hold repaired to 0.10 ns; hold share 1.94%; flat setup +0.012 ns; flat shift hold +0.054 ns
top-56-7,2026-12-26,e466a54,rxa_top,final,0.477,0.000,0.100,0,0,415075,repair target of 6.9 ns on the scan inputs; flat setup +0.338 ns (scan_in route +1.548 ns); flat shift hold +0.043 ns; hold share 1.86%; the top of release 1.4
top-signoff-10,2026-12-26,e466a54,rxa_top,signoff,0.318,0.000,0.057,0,0,415075,first whole sign-off of top-56-7: every check passed but record (die and core area moved) and levels (the partition's run not yet recorded)
carrier-signoff-9,2026-12-26,e466a54,rxa_carrier,signoff,2.042,0.000,0.095,0,0,260033,signoff run --record of carrier-56-4: SIGNOFF PASS (29 checks); power 10.831 mW
carrier-signoff-10,2026-12-26,e466a54,rxa_carrier,signoff,2.042,0.000,0.095,0,0,260033,signoff run of carrier-56-4 into the levels basis of the top: SIGNOFF PASS (30 checks) with the record
top-signoff-11,2026-12-26,e466a54,rxa_top,signoff,0.318,0.000,0.057,0,0,415075,signoff run --record started while the partition's run refilled its folder: lvs ERROR and levels FAIL; power read without the partitions (23.7 mW); overwritten by top-signoff-12
top-signoff-12,2026-12-26,e466a54,rxa_top,signoff,0.318,0.000,0.057,0,0,415075,signoff run --record of top-56-7: SIGNOFF PASS (30 checks); power 67.004 mW; die area goal met
release14-bars,2026-12-26,e466a54,both,signoff,0.318,0.000,0.057,0,0,415075,signoff run --release on the build of top-56-7: rxa_carrier SIGNOFF PASS (mutants 27 of 30); rxa_top SIGNOFF FAIL on the mutants (24 of 30; bar 26) and the record (written after)
release14-bars-2,2026-12-26,29229a8,rxa_top,signoff,0.318,0.000,0.057,0,0,415075,signoff run --release of the top on the build of the release commit: SIGNOFF FAIL on the mutants alone (24 of 30; bar 26); record 18 of 18
release-7,2026-12-26,29229a8,all,signoff,0.318,0.000,0.057,0,0,415075,make signoff in a clean clone of the release 1.4 commit (41 min): DEFs and GDS equal to carrier-56-4 and top-56-7; rxa_carrier SIGNOFF PASS (29); rxa_top SIGNOFF PASS (30); every own check passed; CI passed in 18.2 min
spares-1,2026-12-26,29f65b6,both,final,0.479,0.000,0.095,0,0,,spare lattice 200 x 100 um and reach 150 um: 28 clusters in the partition and 124 at the top (26323 um2 of spares at the top); setup and hold are the top's from the flow's final report; spare area 26323 um2 at the top
spares-2,2026-12-26,29f65b6-dirty,both,final,0.611,0.000,0.084,0,0,,lattice 300 x 100 um and reach 200 um: 22 and 84 clusters; floorplan check failed the reach at both levels (north hub clusters pushed out of their region)
carrier-signoff-11,2026-12-26,29f65b6-dirty,rxa_carrier,signoff,1.958,0.000,0.069,0,0,264740,sign-off of spares-2's partition: SIGNOFF PASS (30); power 10.943 mW
spares-3,2026-12-26,8bea224-dirty,both,final,0.047,0.000,0.101,0,0,,clusters join their placement region and skip rows under 60 um: 77 clusters at the top; the top's setup on one bank-reader path
eco2-1,2026-12-26,8bea224-dirty,rxa_top,eco,0.611,0.000,0.084,0,10212,,ECO with detailed routing limited to Metal5: 1271 nets routed anew and 10212 shorts left; stopped
eco2-2,2026-12-26,8bea224-dirty,rxa_top,eco,0.627,0.000,0.096,0,0,,ECO with the touched nets' global routes on Metal2 to Metal5: 15 nets rerouted and 0 violations
spares-4,2026-12-26,8bea224,both,final,0.581,0.000,0.096,0,0,435788,cells centred on the cluster's point and reach 220 um: every row point within 220 um at both levels
carrier-signoff-12,2026-12-26,8bea224,rxa_carrier,signoff,2.026,0.000,0.065,0,0,263520,sign-off of spares-4's partition: SIGNOFF PASS (30); power 10.910 mW
top-signoff-13,2026-12-26,eb6edfb,rxa_top,signoff,0.230,0.000,0.038,0,0,435790,sign-off of spares-4's top: 30 passed and the record failed on cell area and power (69.625 mW against 67.004 recorded; the goal is 70.0 mW): the spare flops on clk_ref drew 2.4 mW of clock power
eco2-signoff-1,2026-12-26,eb6edfb,rxa_top_eco2,signoff,0.230,0.000,0.038,0,0,435790,sign-off of ECO 2 on spares-4's top: 31 passed and the record failed (no figures recorded yet); frozen passed with 0 cells changed and 15 nets rerouted
spares-5a,2026-12-26,eb6edfb-dirty,both,final,0.654,0.000,0.100,0,0,,a delay cell in each cluster and points 25 um inside the reach: 32 and 97 clusters; the margin went back to 20 um
spares-5,2026-12-26,1468840,both,final,0.581,0.000,0.099,0,0,433634,a delay cell in each cluster and the top's spare flops on clk_div4: 22 clusters (5030 um2) and 77 (17603 um2)
carrier-signoff-13,2026-12-26,1468840,rxa_carrier,signoff,2.072,0.000,0.050,0,0,264750,sign-off of spares-5's partition: SIGNOFF PASS (30); power 10.886 mW
top-signoff-14,2026-12-26,1468840,rxa_top,signoff,0.314,0.000,0.030,0,0,433630,signoff run --record of spares-5's top: SIGNOFF PASS (30); power 67.634 mW; hold 0.053 ns (function) and 0.030 ns (shift) at the fast corner
eco2-signoff-2,2026-12-26,1468840,rxa_top_eco2,signoff,0.313,0.000,0.030,0,0,433630,signoff run --record of ECO 2 on spares-5's top: SIGNOFF PASS (31); frozen passed with 0 cells added removed moved or resized and 15 nets rerouted; power 67.634 mW
spares-6a,2026-12-26,1468840-dirty,both,final,,,,0,0,,the clock family balanced without the spare flops: target 3.421 ns against 3.425 ns; no change
spares-6b,2026-12-26,1468840-dirty,both,final,0.416,0.000,0.101,0,0,,no flop in the top's port band clusters: family target 2.988 ns; own flat hold 0.072 ns inside a partition and 0.032 ns in shift mode
spares-6c,2026-12-26,1468840-dirty,both,final,,,,0,0,,spares-6b with the partition's pin tolerances at 0.21 and 0.17 ns: 0.075 ns inside a partition but the top's out_stage 0.024 ns in both modes; taken back
spares-6,2026-12-26,1468840-dirty,both,final,0.668,0.000,0.100,0,0,437800,spares-6b with the partition's spare flops on clk_div4: own flat hold 0.087 ns inside a partition and 0.056 ns in shift mode; release 1.5's base
carrier-signoff-14,2026-12-26,69f60b4,rxa_carrier,signoff,2.069,0.000,0.063,0,0,265230,signoff run --record of spares-6's partition: SIGNOFF PASS (29 and the record written); power 10.894 mW
top-signoff-15,2026-12-26,69f60b4,rxa_top,signoff,0.655,0.000,0.048,0,0,437800,signoff run --record of spares-6's top: SIGNOFF PASS (30 and the record written); power 68.023 mW; shift hold 0.054 ns; every own check passed (make signoff-own)
eco2-signoff-3,2026-12-26,69f60b4,rxa_top_eco2,signoff,0.655,0.000,0.048,0,0,437800,signoff run --record of ECO 2 on spares-6's top: SIGNOFF PASS (31 and the record written); frozen: 0 cells added removed moved or resized and 15 nets rerouted; every own check of the patched top passed (make signoff-own-eco)
release15-bars,2026-12-26,dac9d4d,all,signoff,0.655,0.000,0.048,0,0,437800,signoff run --release on the build of the release commit: rxa_carrier SIGNOFF PASS (30); rxa_top and rxa_top_eco2 SIGNOFF FAIL on the mutants alone (24 of 30; bar 26); record 18 of 18 at each
ci-15,2026-12-26,dac9d4d,rxa_carrier,ci,,,,0,0,,env HOME= bash .ci/run in a clean clone of the release commit: every step passed in 20.7 min
release-8,2026-12-26,dac9d4d,all,signoff,0.655,0.000,0.048,0,0,437800,make signoff in a clean clone of the release 1.5 commit (72 min): DEFs and GDS of both levels and the patched top equal to spares-6 and eco2-2; rxa_carrier SIGNOFF PASS (29); rxa_top SIGNOFF PASS (30); rxa_top_eco2 SIGNOFF PASS (31); every own check passed on the base and the patched top
reach-base,2026-12-26,f9262d5,rxa_top,signoff,0.299,0.000,0.035,0,,,signoff run --only timing on the top before the short-row change: setup met; electrical fails with 4 pins over the slew limit (2.594 ns at load_slew68931/A into u_bank_reader_c1_0); flow final +0.610 ns
spares-reach-1,2026-12-26,f9262d5-dirty,both,final,-0.639,-1.077,0.100,0,,434580,short rows counted for spare reach: 2 more clusters at the top (79) and the partition's final.def equal to release 1.5's; sign-off timing -1.176 ns into u_bank_reader_c1_0/read_enable[0] after the shift round's reroute took a carry-chain net from 85 to 203 fF
spares-reach-2,2026-12-26,f9262d5-dirty,both,final,0.253,0.000,0.100,0,0,434583,spares-reach-1 with function mode timed and mended again after the shift round: sign-off timing -0.241 ns on the same reader (inv_1 on 249 fF) and electrical passes; every spare kind within 220 um of every row (worst 213.8 um)
spares-reach-2b,2026-12-26,f9262d5-dirty,rxa_top,final,0.071,0.000,,0,,,spares-reach-2 with the shift round's margins in the last round: sign-off timing -0.455 ns; taken back
scan-inputs-0,2026-12-26,fcd5b40,rxa_top,final,0.610,0.000,0.099,0,0,434580,layout of fcd5b40 as built: the scan inputs read 0.94 to 1.21 ns better at the top than flat at the slow corner; signoff run --only timing: electrical FAIL (4 slow-corner slew pins over 2.507 ns) and 7 groups passed with setup 0.299 and hold 0.035 ns; own flat timing passed in both modes
scan-inputs-e1,2026-12-26,a65e29a-dirty,rxa_top,final,0.583,0.000,0.100,0,0,435222,trial: the old scan-input constraints without the repair target; own clock skew passed in both modes (0.381 ns within clk_ref); not signed off
scan-inputs-1,2026-12-26,a65e29a,rxa_top,final,0.595,0.000,0.101,0,0,434540,scan inputs bounded with latency at both ends and no repair target: top within 0.14 ns of flat on them; signoff run --only timing: 8 groups passed with setup 0.460 and hold 0.059 ns; own flat timing passed in both modes (hold 0.014 ns inside partition 1); own clock skew FAIL at 0.782 ns within clk_ref and 0.718 and 0.717 ns from clk_ref to the divided clocks
b1k-layout-1,2026-12-26,f9262d5-dirty,rxa_top_b1k,final,0.345,0.000,0.101,,,236449,derivative's first layout on rxa_top's settings; the Gray copies in the port rows for want of rows above the partitions; the ECO's shift mode added 517 cells (2.75%)
b1k-layout-3,2026-12-26,f9262d5-dirty,rxa_top_b1k,final,0.555,0.000,0.099,,,239733,two rows in the gap above the partitions and the bank wrappers' clock sides timed from their latest pin; every launch side within 0.08 ns of the target
b1k-layout-4,2026-12-26,6acba71,rxa_top_b1k,final,0.299,0.000,0.100,,,237810,banks kept out of the hubs' region
so-b1k-t1,2026-12-26,6acba71,rxa_top_b1k,signoff,0.193,0.000,-0.007,,0,237810,signoff run --only timing,layout of b1k-layout-4: FAIL on the slew at the banks' A_BM pins (0.541 ns against 0.476) and hold at 2 scan hops into out_stage (-0.007 ns at fast)
b1k-layout-5,2026-12-26,1bd2782,rxa_top_b1k,final,0.577,0.000,0.095,2,0,235502,tie cells at the A_BM pins and the routes extracted with the technology LEF's cut resistances
so-b1k-t2,2026-12-26,1bd2782,rxa_top_b1k,signoff,0.572,0.000,0.080,2,0,235502,signoff run --only timing,layout of b1k-layout-5: SIGNOFF PARTIAL with all 15 checks passed; shift setup 1.546 ns and hold 0.080 ns
b1k-regions,2026-12-26,1bd2782-dirty,rxa_top_b1k,final,0.055,0.000,0.069,1,,236480,trial of a 60.48 um band for each frame store above its bank: clk_ref setup -2.342 ns after placement and more ECO cells; not kept
so-b1k-eq,2026-12-26,17feff1,rxa_top_b1k,signoff,,,,,,,signoff run --only lock,design,equiv on the synthesized netlist: design and equiv pass
so-b1k-struct,2026-12-26,17feff1-dirty,rxa_top_b1k,signoff,,,,,,,signoff run --only structure,rtl,crossings: all three pass
so-b1k-decks,2026-12-26,baba904,rxa_top_b1k,signoff,,,,2,0,235502,signoff run --only drc,lvs of b1k-layout-5 (44 min): DRC passes; LVS 11 of 12 items and an error on rxa_carrier for want of the partition's own sign-off run in this build folder
b1k-base,2026-12-26,ecb8ba2,rxa_top_b1k,final,0.542,0.000,0.100,,0,231111,main's derivative layout as built: own hold share 3.70% (636 cells and 8555 um2) against the goal of 2.5%; 2611 um2 on the lane registers into out_stage's skid registers
b1k-hold-1,2026-12-26,ecb8ba2-dirty,rxa_top_b1k,final,0.516,0.000,0.051,,0,228952,lane gates alone delayed 0.08 ns behind the skid registers and shift-mode hold repaired to 0.05 ns: hold share 2.87%; not kept
b1k-hold-2,2026-12-26,ecb8ba2-dirty,rxa_top_b1k,final,0.542,0.000,0.052,,0,228304,read and lane gates delayed together to 0.20 ns: hold share 2.82% with 117 buffers left on skid_data in shift mode since the skid tree grew 0.12 ns once routed; not kept
b1k-hold-3,2026-12-26,19cf7a9,rxa_top_b1k,final,0.520,0.000,0.051,,0,227716,read and lane gates delayed to 0.32 ns and shift-mode margin 0.05 ns: hold share 2.29% (363 cells and 5209 um2); own flat timing and skew checks pass in both modes (hold 0.045 ns at fast; skew within clk_ref 0.585 ns)
so-hold,2026-12-26,19cf7a9,rxa_top_b1k,signoff,0.502,0.000,0.045,,,227716,signoff run --only slack and electrical and clocks of b1k-hold-3: all three pass; SIGNOFF PARTIAL
carrier-signoff-15,2026-12-26,fcd5b40,rxa_carrier,signoff,2.069,0.000,0.063,0,0,265233,signoff run of the partition rebuilt from release 1.5's frozen RTL and scripts: final.def and GDS byte-equal to release 1.5's; SIGNOFF PASS (30 checks; record 18 of 18 without --record)
top-signoff-16,2026-12-26,b253122,rxa_top,signoff,0.301,0.000,0.088,0,0,437466,signoff run --record of rxa_top laid out from rtl/ with ECO 2 folded in (scan inputs timed with latency; short rows counted for spare reach; routes extracted with the LEF's cut resistances): SIGNOFF PASS (30 checks); mutants 27 of 30 with the second bench; power 67.80 mW
b1k-signoff-1,2026-12-26,f21e7bf,rxa_top_b1k,signoff,0.502,0.000,0.045,0,0,227716,signoff run --record of the derivative b1k-hold-3: SIGNOFF PASS (30 checks); mutants 26 of 30 with its second bench (25 by the design's bench); power 57.58 mW; die 4531950 um2
own-16a,2026-12-26,266c211,both,own,0.315,0.000,0.092,,,,make signoff-own on the partition and rxa_top: every own check passed (flat timing both modes, skew 0.556 and 0.603 ns, hold buffers 2.30%, IR summed 0.240 and 0.265%, floorplan 0 of 53 failed, each broken input failing)
own-b1k-16a,2026-12-26,266c211,rxa_top_b1k,own,0.920,0.000,0.045,,,,make signoff-own-b1k: every check passed but the derivative's four-state broken-input case, which named the write-data gate that the plan's review took out; the case now leaves the write-data registers unloaded and fails the check as it must; bank read +7.455 ns over two periods and -0.683 ns in one
ci-16a,2026-12-26,4a568a0,all,ci,,,,0,0,,env HOME= bash .ci/run in a clean clone: every step passed in 21.7 min with the derivative's lock, design, bench and coverage
ci-16b,2026-12-26,c9ad74a,all,ci,,,,0,0,,env HOME= bash .ci/run in a clean clone of the release commit: every step passed in 20.8 min
rel16-bars,2026-12-26,c9ad74a,all,signoff,0.301,0.000,0.045,0,0,,signoff run --release on the checkout's build of the release layouts: rxa_carrier SIGNOFF PASS (30); rxa_top FAIL on the mutants alone (24 of 30; survivors 1 2 7 19 20 22) and rxa_top_b1k FAIL on the mutants alone (25 of 30; survivors 1 2 7 20 30); record passes at each
release-9,2026-12-26,c9ad74a,all,signoff,0.301,0.000,0.045,0,0,,make signoff in a clean clone of the release 1.6 commit (63 min): DEF and GDS of all three levels equal to the checkout's (the partition's to release 1.5's); rxa_carrier SIGNOFF PASS (29); rxa_top SIGNOFF PASS (30); rxa_top_b1k SIGNOFF PASS (30); every own check of both tops passed
pw-rxa_carrier-1,2026-12-26,9a94d93-dirty,rxa_carrier,power,,,,,,,signoff run --only power,ir with the capture buffer's macro_mw 0.938: power 11.832 mW; IR 0.034% VDD unchanged; its report holds no GDS digest, so the tops passed it over
pw-rxa_top-1,2026-12-26,d252570-dirty,rxa_top,power,,,,,,,signoff run --only power,ir with the banks' macro_mw 0.381: 30.319 mW with the partitions counted as nothing (no partition report on their GDS)
pw-rxa_top_b1k-1,2026-12-26,d252570-dirty,rxa_top_b1k,power,,,,,,,signoff run --only power,ir with the banks' macro_mw 2.259: 23.041 mW with the partitions counted as nothing
pw-rxa_carrier-2,2026-12-26,d252570-dirty,rxa_carrier,power,,,,,,,signoff run --only power,ir,lvs: power 11.832 mW; IR 0.034% VDD 0.028% VSS; LVS passes; the tops take this report
pw-rxa_top-2,2026-12-26,22f912b,rxa_top,power,,,,,,,signoff run --only power,ir --record: power 77.648 mW (goal 79.848) with each partition at 11.83 mW; IR 0.207% VDD 0.237% VSS
pw-rxa_top_b1k-2,2026-12-26,22f912b,rxa_top_b1k,power,,,,,,,signoff run --only power,ir --record: power 70.370 mW (goal 74.788) with each partition at 11.83 mW; IR 0.502% VDD 0.406% VSS
pw-rxa_carrier-3,2026-12-26,22f912b-dirty,rxa_carrier,power,,,,,,,signoff run --only power --record: power 11.832 mW (goal 14.178) recorded
win-rxa_carrier-1,2026-12-26,b798f25-dirty,rxa_carrier,power,,,,,,,trial: signoff run --only power with the window 53817 to 187150 ns in place of macro_mw: 11.811 mW; 12.600 mW with the window's left-out access (0.790 mW)
win-rxa_top-1,2026-12-26,b798f25-dirty,rxa_top,power,,,,,,,trial: the same over the window: 81.30 mW with the access added and the partitions at their window figure, 1.45 mW over the goal of 79.848 mW
win-rxa_top_b1k-1,2026-12-26,b798f25-dirty,rxa_top_b1k,power,,,,,,,trial: the same over the window: 74.29 mW with the access added and the partitions at their window figure (goal 74.788 mW)
b1k-scan-1,2026-12-26,59898dd,rxa_top_b1k,final,0.570,0.000,0.050,15,0,227640,derivative's scan inputs timed as rxa_top's (mean clk_ref arrival and latency at both ends); netlist unchanged; placement setup -3.399 ns against -4.078 ns on release 1.6
so-b1k-1,2026-12-26,59898dd-dirty,rxa_top_b1k,signoff,0.434,0.000,0.042,,0,227640,signoff run of b1k-scan-1: SIGNOFF PASS (30 checks)
own-b1k-1,2026-12-26,59898dd-dirty,rxa_top_b1k,own,,,,,,,make signoff-own-b1k on b1k-scan-1: every check passed but the hold-buffer goal (2.52% against 2.5%); 49 shift-mode hold buffers on out_stage's skid data registers where three frame stores' lane gates stopped short of the 0.32 ns lag
b1k-scan-2,2026-12-26,542cac4,rxa_top_b1k,final,0.483,0.000,0.050,15,0,227680,lane gates' delay buffers rounded up to the lag: hold share 2.31%
so-b1k-2,2026-12-26,542cac4-dirty,rxa_top_b1k,signoff,0.313,0.000,0.044,,0,227680,signoff run of b1k-scan-2: SIGNOFF FAIL on the record alone (setup 0.313 ns at ref_time[2] to align_ctrl/lane_index[9] against 0.502 ns recorded); the flow read that path at 0.675 ns and its 0.50 ns round stopped at the ref_time_gray bound
b1k-scan-3,2026-12-26,f74d183,rxa_top_b1k,final,0.483,0.000,0.050,15,0,227800,last function-mode ECO round to 0.85 ns with the ref_time_gray bound eased while it runs: 29 cells resized
so-b1k-3,2026-12-26,f74d183-dirty,rxa_top_b1k,signoff,0.438,0.000,0.044,,0,227800,signoff run of b1k-scan-3: SIGNOFF PASS (30 checks); lane_index[9] at 0.772 ns; scan inputs at the top 0.105 to 0.179 ns under flat at the slow corner (0.933 to 1.200 ns over on release 1.6)
own-b1k-3,2026-12-26,f74d183-dirty,rxa_top_b1k,own,0.573,0.000,0.044,,,227800,make signoff-own-b1k on b1k-scan-3: every check passed but the sparse-top broken-input case: it kept a fill cell of the new DEF and stopped on no standard cell
own-b1k-4,2026-12-26,2d1581e-dirty,rxa_top_b1k,own,0.573,0.000,0.044,,,227800,make signoff-own-b1k on b1k-scan-3 with the sparse-top case mended: every check passed; reference time spread 0.835 ns at slow and 0.361 ns at fast; skew clk_ref to clk_div4 0.678 ns
ref-time-1,2026-12-26,ac26511-dirty,rxa_top,own,,,,,,,make ref-time-spread on release 1.6's layout: 0.742 ns at slow and 0.264 ns at fast against 1 ns; rxa_top laid out again after its constraint comment changed: netlist DEF GDS and views byte-equal to release 1.6's
own-faults-top-1,2026-12-26,b906b39,rxa_top,own,,,,,,,make signoff-own-faults on rxa_top of release 1.6: every case caught; the reference time with partition 3's copies four times slower fails at 2.276 ns and the sparse top at 47.9%
mb17,2026-12-26,bd451f8,all,bench,,,,,,,signoff run --only lock design bench coverage at the three levels on the merged bench: every run passes; lines and branches 100% by the design's bench alone
rel17a,2026-12-26,bd451f8,all,signoff,0.301,0.000,0.044,0,0,,signoff run --release as a trial on the merged bench before its last scan-run phase: rxa_carrier PASS (30; 27 of 30); rxa_top PASS (31; 26 of 30); rxa_top_b1k PASS (31; 27 of 30); the tops took the partition's power with its access added
mut17,2026-12-26,56f19f4,all,mutants,,,,,,,signoff run --only design bench coverage mutants with the extra benches taken out of copies of both tops' configurations: rxa_top 27 of 30 and 16 of 20 (survivors 1 2 20); rxa_top_b1k 27 of 30 and 18 of 20 (survivors 1 2 30)
b1k-signoff-2,2026-12-26,471a9b8,rxa_top_b1k,signoff,0.438,0.000,0.044,0,0,227800,signoff run --record on the derivative's new layout: SIGNOFF PASS (30) but it took the partition's power from an older report without the capture buffer's access (66.505 mW); its record was not kept and own-b1k-17a failed only its IR sum on the stale report
ci-17,2026-12-26,471a9b8,all,ci,,,,0,0,,env HOME= bash .ci/run in a clean clone of the release commit: every step passed in 24.5 min beside the release run and the release bars
rel17b,2026-12-26,471a9b8,all,signoff,0.301,0.000,0.044,0,0,,signoff run --release on the checkout's build of the release layouts: rxa_carrier SIGNOFF PASS (30; 27 of 30 and 18 of 20); rxa_top SIGNOFF PASS (31; 27 of 30 and 16 of 20; survivors 1 2 20); rxa_top_b1k SIGNOFF PASS (31; 27 of 30 and 18 of 20; survivors 1 2 30); record passes at each
rel17b-b1k-record,2026-12-26,471a9b8,rxa_top_b1k,signoff,0.438,0.000,0.044,0,0,227800,signoff run --record on the release build beside the partition's release run: SIGNOFF PASS (30); power 70.257 mW with each partition at 11.83 mW; runs/signoff.csv written for the derivative's new layout
release-10,2026-12-26,471a9b8,all,signoff,0.301,0.000,0.044,0,0,,make signoff in a clean clone of the release 1.7 commit (63 min): DEF and GDS of all three levels equal to the checkout's (the partition's and rxa_top's to release 1.6's); rxa_carrier SIGNOFF PASS (29); rxa_top SIGNOFF PASS (30); rxa_top_b1k SIGNOFF PASS (30); every own check of both tops passed
ci-17b,2026-12-26,21fc4f3,all,ci,,,,0,0,,env HOME= bash .ci/run in a clean clone of the release documents' commit (no source change after 471a9b8): every step passed in 21.6 min alone
base18-pre,2026-12-26,4cae27b-dirty,all,power,,,,,,,"signoff run --only power at each level on the release 1.7 layouts with the workload window and release 1.7's macro_mw: the window activity from which each SRAM's macro_mw was derived again (0.790; 0.404; 2.364 mW); the tops counted no partition power"
base18-rxa_carrier,2026-12-26,4cae27b-dirty,rxa_carrier,signoff,2.069,0.000,0.063,,0,265233,"whole signoff run on the release 1.7 layout with the window and macro_mw 0.790: 12.601 mW; every check passes except record (power_mw 12.601 against the recorded 11.832); IR 0.035% VDD and 0.030% VSS"
base18-rxa_top,2026-12-26,4cae27b-dirty,rxa_top,power,,,,,,,"signoff run --only power,ir,goals on the release 1.7 layout with the window and macro_mw 0.404: 81.297 mW with each partition at 12.60 mW; goal power_mw fails (at most 79.848); IR 0.207% and 0.237%; summed with the partition 0.242% and 0.266%"
base18-rxa_top_b1k,2026-12-26,4cae27b-dirty,rxa_top_b1k,power,,,,,,,"signoff run --only power,ir,goals on the release 1.7 layout with the window and macro_mw 2.364: 74.180 mW with each partition at 12.60 mW; goal power_mw passes (at most 74.788); IR 0.447% and 0.398%; summed 0.482% and 0.428%"
h-rtl-top,2026-12-26,be814e4,rxa_top,rtl,,,,,,,signoff run --only lock,design,bench,coverage with the frame-bank wrappers' launch gates: bench 19 of 19 items (12 runs BENCH PASS) and coverage 100% of lines and branches with the extra bench; lock N/A in the worktree
h-rtl-b1k,2026-12-26,be814e4,rxa_top_b1k,rtl,,,,,,,the same for the derivative: bench 19 of 19 items and coverage 100% of lines and branches with the extra bench
h-rtl-carrier-mutants,2026-12-26,77fa4e6,rxa_carrier,rtl,,,,,,,signoff run --only mutants with the bank wrapper out of the partition's files: mutated.v and the draw (53 rows of number and change) equal to rel17b's; all 90.0% and control 90.0% by the design's bench; mutant 93 caught by the extra bench, which rel17b's release run leaves out
h-rtl-top-gatesim,2026-12-26,be814e4,rxa_top,synth,,,,,,,signoff run --only gatesim: 12 runs pass on the synthesized netlist from three random starts and all ones; the final-netlist half fails for want of a layout
h-rtl-b1k-gatesim,2026-12-26,be814e4,rxa_top_b1k,synth,,,,,,,the same for the derivative: 12 runs pass on the synthesized netlist, the final-netlist half fails for want of a layout
corr-17,2026-12-26,4cae27b-dirty,both tops,probe,,,,,,,release 1.7's final databases timed in the flow's session against rel17b: the flow reads the sign-off's ten worst setup ends up to 0.230 ns (rxa_top) and 0.049 ns better; with the sign-off's SPEF 0.002 and 0.001 ns; program; corners; -for_timing; derates and settings no factor (run record "Flow against sign-off timing")
so-top-new,2026-12-26,21ce76e,rxa_top,final,0.468,0.000,0.098,15,0,,routes extracted in OpenROAD with each corner's capacitance scale; sign-off timing passes; ten worst ends within 0.002 ns of the flow
so-b1k-eased,2026-12-26,21ce76e,rxa_top_b1k,final,0.473,0.000,0.051,15,0,231138,the same at the derivative; with the eased-bound round to 0.85 ns; ten worst ends within 0.001 ns
so-b1k-plain,2026-12-26,21ce76e-dirty,rxa_top_b1k,final,0.473,0.000,0.046,15,0,227595,without the eased-bound round: same worst setup; worst other path 0.490 ns against 0.914 ns; round dropped
so-slew064,2026-12-26,b5cb459-dirty,both tops,final,-3.599,,0.051,15,0,,slew limit 0.64 ns: rxa_top 21 pins over (setup 0.586 ns); rxa_top_b1k rst_n bound -3.599 ns after the shift-mode repair strung 40 buffers along rst_n; limit raised
so-slew080,2026-12-26,b5cb459-dirty,both tops,final,0.462,0.000,0.051,15,0,,slew limit 0.80 ns; ECO as before: 22 pins over at rxa_top (worst 1.351 ns on a scan_mode branch); 3 at rxa_top_b1k by at most 2 ps
so-slew-r3,2026-12-26,b5cb459-dirty,both tops,final,-0.812,,0.047,15,0,,a last repair_design round with every tree net free: rxa_top still 22 pins over; rxa_top_b1k setup -0.812 ns at stop_meta through the rebuilt reset tree
so-final,2026-12-26,f877336,rxa_top,final,0.464,0.000,0.069,15,0,446595,last slew round after the ECO; limit 0.80 ns: sign-off timing passes every item; 0 pins over; ten worst ends within 0.001 ns; hold buffers 2.02%
so-final-b1k,2026-12-26,f877336,rxa_top_b1k,final,0.474,0.000,0.052,15,0,237908,the same at the derivative: every timing item passes; ten worst ends within 0.000 ns; hold buffers 2.38%
