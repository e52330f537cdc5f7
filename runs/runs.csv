date,level,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC count,area (um2),cells,commit
2026-12-24,dce_lane,synthesis,,,,,,18200,82765,uncommitted
2026-12-24,dce_lane,synthesis,,,,,,18191,82713,uncommitted
2026-12-25,dce_lane,synthesis,,,,,,18167,82506,uncommitted
2026-12-25,dce_lane,detailed placement,-0.891,-858.0,-0.010,,,19447,88900,uncommitted
2026-12-25,dce_lane,synthesis,,,,,,17869,79023,uncommitted
2026-12-25,dce_lane,detailed placement,-0.628,-191.1,-0.010,,,18943,82918,uncommitted
2026-12-25,dce_lane,synthesis,,,,,,17980,79889,uncommitted
2026-12-25,dce_lane,detailed placement,-0.276,-96.4,-0.011,,,18960,82747,uncommitted
2026-12-25,dce_lane,synthesis,,,,,,17533,76207,uncommitted
2026-12-25,dce_lane,detailed placement,-0.143,-17.7,-0.010,,,18357,77393,uncommitted
2026-12-25,dce_lane,detailed placement,-0.154,-14.7,-0.011,,,18360,78909,uncommitted
2026-12-25,dce_lane,global route (overflow),-0.001,-0.001,0.016,1605,,19314,90302,uncommitted
2026-12-25,dce_top,global placement (failed GPL-0301),,,,,,,,uncommitted
2026-12-25,dce_top,global placement (failed GPL-0304),,,,,,,,uncommitted
2026-12-25,dce_top,detailed placement (failed DPL-0036),,,,,,,,uncommitted
2026-12-25,dce_top,detailed placement,-0.038,-0.073,-0.005,,,6929,52808,uncommitted
2026-12-25,dce_top,global route,,,,0,,6929,52808,uncommitted
2026-12-25,dce_top,detailed placement,-0.190,-3.231,0.006,,,,,uncommitted
2026-12-25,dce_top,detailed placement,-0.032,-0.038,0.006,,,,,uncommitted
2026-12-25,dce_top,detailed placement,-0.003,-0.003,0.007,,,7401,54441,uncommitted
2026-12-25,dce_top,global route,,,,0,,7401,54441,uncommitted
2026-12-25,dce_top,detailed placement,-0.392,-2.285,0.006,,,,,uncommitted
2026-12-25,dce_top,detailed placement,-0.045,-0.911,0.010,,,7753,54589,uncommitted
2026-12-25,dce_top,global route,,,,0,,7753,54589,uncommitted
2026-12-25,dce_top,detailed placement,-0.062,-1.038,0.007,,,7748,54773,uncommitted
2026-12-25,dce_top,detailed placement,-0.075,-0.833,0.008,,,7704,54478,uncommitted
2026-12-25,dce_top,global route,-0.107,-1.934,0.008,0,,7704,54478,uncommitted
2026-12-25,dce_lane,global route (no overflow; repair unfinished),-0.419,-62.9,0.019,0,,19299,89981,uncommitted
2026-12-25,dce_lane,synthesis,,,,,,17494,76311,uncommitted
2026-12-25,dce_lane,detailed placement (run R1),-0.147,-26.048,,,,,79158,854341a
2026-12-25,dce_lane,clock tree (run R1),0.000,0.000,0.019,,,,,854341a
2026-12-25,dce_lane,global route (run R1),-0.238,-49.788,,0,,,,854341a
2026-12-25,dce_lane,detailed route and GDS (run R1),-0.226,-61.938,-0.010,0,8,19481,87326,854341a
2026-12-25,dce_top,detailed placement (scan),-0.087,-2.428,0.002,,,8750,57345,uncommitted
2026-12-25,dce_top,clock tree (first full pass),-0.180,-0.191,-0.123,,,,,c875fc2
2026-12-25,dce_top,global route (first full pass),-0.297,-1.484,-0.222,0,,9851,70974,c875fc2
2026-12-25,dce_top,detailed route pass 1 (first full pass),,,,0,32995,,,c875fc2
2026-12-25,dce_top,detailed route pass 3 (first full pass; stopped),,,,0,7882,,,c875fc2
2026-12-25,dce_top,global route (second pass; guides read again),0.027,0.000,-0.097,0,,,,6472e95
2026-12-25,dce_lane,global route (second pass; read buffers),-0.086,-21.431,,0,,,,6d09009
2026-12-25,dce_top,detailed route 5 passes and GDS (second pass; signoff),-0.342,,-0.175,0,2473,9664,64391,6472e95
2026-12-25,dce_top,sign-off of the routed second pass (one full run),-0.342,-1.183,-0.175,0,349,,,5e44fef
2026-12-25,dce_top,ECO repairs on the second pass (own STA; detailed route failed),0.003,0.000,-0.028,,,,,7917b74
2026-12-25,dce_lane,global route (third run; read buffers tied),-0.086,-21.431,0.006,0,,,,efa3014
2026-12-25,dce_lane,detailed route and GDS (third run; signoff without drc),-0.094,-20.55,0.003,0,8,,,efa3014
2026-12-26,dce_lane,detailed placement (run 4),-0.158,-18.069,,,,,,cd1c3d8
2026-12-26,dce_lane,placement-stage repair (run 4; side step),0.000,0.000,,,,,,cd1c3d8
2026-12-26,dce_lane,global route (run 4),-0.154,-26.810,-0.015,0,,,,cd1c3d8
2026-12-26,dce_lane,detailed placement (run 4a; third run's synthesis),-0.178,-26.519,,,,,,cd1c3d8
2026-12-26,dce_lane,placement-stage repair (run 4a; side step),0.000,0.000,,,,,,cd1c3d8
2026-12-26,dce_lane,synthesis (run 5),,,,,,17406,75570,8c77d5a
2026-12-26,dce_lane,detailed placement (run 5),-0.131,-12.969,,,,,,8c77d5a
2026-12-26,dce_lane,placement-stage repair (run 5; side step),0.000,0.000,0.015,,,,,8c77d5a
2026-12-26,dce_lane,clock tree (run 5),0.000,0.000,0.017,,,,,8c77d5a
2026-12-26,dce_lane,global route (run 5),-0.077,-8.246,0.010,0,,19419,,8c77d5a
2026-12-26,dce_lane,third run after the routed-layout ECO (sign-off slack only),-0.061,-1.348,,,8,,,8c77d5a
2026-12-26,dce_lane,detailed route and GDS (run 5; one full sign-off run),-0.072,-11.61,0.014,0,8,,,990c6ef
2026-12-26,dce_top,detailed placement (third pass trial 1; region file by script; run 5 lane views),-0.035,-0.067,-0.028,,,,,5bfd4a8
2026-12-26,dce_top,clock tree (third pass trial 1b),-0.046,-0.046,-0.111,,,,,bac617c
2026-12-26,dce_top,global route (third pass trial 1; stopped at iteration 10; gcells over),,,,505,,,,bac617c
2026-12-26,dce_top,detailed placement (third pass run 2; new merge; run 5 lane views),0.044,0.000,-0.029,,,,,d20f3b1
2026-12-26,dce_top,clock tree (third pass run 2),-0.190,-0.490,-0.153,,,,,bac617c
2026-12-26,dce_top,global route and repair (third pass run 2; hold repair stopped),-0.277,-0.743,-0.102,0,,,,cf6f8b0
2026-12-26,dce_lane,global route (trial 6a; run 5 netlist; gaps and row order),-0.0329,-0.26,,0,,,,b362751
2026-12-26,dce_lane,sign-off (trial 6a routed; routing slack clocks electrical only),-0.0079,-0.041,0.0118,,0,,,ecde6a9
2026-12-26,dce_lane,detailed placement (trial 6c; timing weights),-0.1026,-7.07,,,,,,ecde6a9
2026-12-26,dce_lane,global route (run 6; split RTL),-0.0535,-1.83,,0,,17800,79337,8d5e64f
2026-12-26,dce_lane,sign-off (run 6 after its ECO),-0.0132,-0.155,0.0077,0,0,10577,79322,9fd023e
