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
