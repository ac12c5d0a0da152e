run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow_pct,drc,util_pct,cells,note
001,2026-12-20,copy_engine,3_3,27.8,0.0,-6.0,17.9,not run,49.38,,straight crossing pins with the former macro plan; peak 201%
002a,2026-12-20,copy_engine,3_3,26.5,0.0,-8.5,21.0,not run,,31247,SRAM and tag files side by side in the gap; 67.176 um; peak 154%
002b,2026-12-20,copy_engine,3_3,-182.2,-3032.4,-5.9,29.4,not run,,31000,as 002a with placement density 0.55; peak 165%
002c,2026-12-20,copy_engine,3_3,-8.9,-16.8,-7.8,14.4,not run,,30820,SRAM in the gap and tag files beside it in the upper write band; 67.176 um; peak 149%
002c,2026-12-20,copy_engine,4,6.4,0.0,-0.4,16.3,not run,49.14,32910,clock tree and repair; peak 147%
002d,2026-12-20,copy_engine,3_3,42.7,0.0,-8.9,17.2,not run,,30785,as 002c at 65.016 um; peak 152%
002d,2026-12-20,copy_engine,4,6.2,0.0,1.7,20.4,not run,51.08,,clock tree and repair; peak 147%
002e,2026-12-20,copy_engine,3_3,11.6,0.0,-8.6,33.7,not run,49.72,32074,tag files in the lower write band; peak 140%
002f,2026-12-20,copy_engine,3_3,16.1,0.0,-8.2,17.5,not run,49.07,30134,kept arrangement; west strip 5.7 um; peak 148%
002f,2026-12-20,copy_engine,4,7.4,0.0,-12.4,18.9,not run,50.85,32404,hold miss on feedthroughs only (registers -6.8); peak 151%
003,2026-12-20,bank_group,4,-45.9,-14560.4,0.7,2.4,not run,55.4,38332,former width 187.488 um; utilisation from report_design_area; peak 109%
004a,2026-12-20,bank_group,3_3,-16.3,-405.6,-4.3,1.8,not run,51.08,34245,width 196.128 um; first RTL; peak 106%
004a,2026-12-20,bank_group,3_5,-14.0,-67.4,-8.8,2.0,not run,51.0,34079,after resize and legalisation; peak 107%
004a,2026-12-20,bank_group,4,-53.2,-24266.0,0.9,2.3,not run,53.10,38347,3814 hold buffers; port paths fail; peak 108%
004b,2026-12-20,bank_group,3_3,-20.1,-109.9,-9.1,1.7,not run,51.04,34063,bank RTL changed; peak 105%
004b,2026-12-20,bank_group,4,-41.8,-5589.9,1.1,2.3,not run,53.28,38618,4268 hold buffers; all misses start at input ports; peak 107%
005,2026-12-20,acb,3_3,-670.7,-103205.2,1.3,22.1,not run,90.53,35370,on abstracts of 004b and 002f; peak 781%
005,2026-12-20,acb,3_5,-920.3,-158539.5,1.4,20.3,not run,,40212,repair_design only; ideal clocks; peak 1415%
005,2026-12-20,acb,4,-365.6,-25958.8,19.9,26.2,not run,,41207,clock tree and repair; stall to kill worst; peak 1404%
002g,2026-12-20,copy_engine,3_3,-7.7,-94.2,-6.5,23.3,not run,47.32,28719,partner pins one track from their pair; tag table RTL changed (fewer cells); peak 162%
002g,2026-12-20,copy_engine,4,12.4,0.0,-13.4,30.0,not run,49.67,31749,hold miss on feedthroughs; under the utilisation window; peak 154%
006,2026-12-20,bank_group,3_3,8.2,0.0,-11.6,1.6,not run,51.92,36002,new ports; stall and kill on the inner edge; events at the inner corner; peak 107%
006,2026-12-20,bank_group,4,-9.5,-512.3,19.2,2.4,not run,52.92,37707,1264 hold buffers; misses on port paths with early capture clocks; peak 109%
006,2026-12-20,copy_engine,3_3,-190.1,-4006.2,-7.7,16.3,not run,49.23,30673,new ports only; crossing nets unbuffered; peak 148%
007a,2026-12-20,copy_engine,3_3,-199.1,-4078.7,-14.0,15.5,not run,50.71,33556,one buffer a crossing bit; macro halo 2 um; peak 149%
007a,2026-12-20,copy_engine,4,-112.0,-2760.6,6.9,16.3,not run,51.53,34062,stall to kill worst; peak 146%
007b,2026-12-20,copy_engine,3_3,-214.0,-4480.8,-6.0,18.4,not run,50.63,33219,lanes spread among writes; tag files in the gap; peak 150%
007c,2026-12-20,copy_engine,3_3,-204.0,-4264.4,-9.4,21.0,not run,50.48,32909,as 007b at density 0.55; peak 139%
007d,2026-12-20,copy_engine,3_3,-205.4,-3922.4,-12.9,17.2,not run,50.76,33820,SRAM in the middle of the gap; tag files above it; peak 121%
007d,2026-12-20,copy_engine,3_3,-198.1,-4062.0,-11.5,18.9,not run,48.81,31803,second placement of 007d; peak 124%
007d,2026-12-20,copy_engine,4,-119.2,-2701.8,8.9,17.5,not run,49.53,32169,lane-kill OR at the south edge; peak 122%
007e,2026-12-20,copy_engine,3_3,-107.0,-2116.1,-11.2,18.1,not run,48.88,31907,lane-kill ORs held between the bands; peak 122%
007e,2026-12-20,copy_engine,4,-61.6,-1686.8,10.2,16.7,not run,49.71,32444,stall to kill on the planned route; under the utilisation window; peak 121%
008,2026-12-20,acb,3_3,-1097.9,-226034.6,1.3,17.5,not run,,34972,on abstracts of 006 and 007e; no wire buffered yet; peak 427%
008,2026-12-20,acb,4,-83.5,-4765.0,18.8,25.6,not run,,42820,7130 hold buffers; crossing lanes and event stage worst; peak 685% in the east channel
007f,2026-12-20,copy_engine,3_3,-74.0,-2010.4,-12.1,22.4,not run,50.60,31829,as 007e at 62.856 um (trial of the width only); peak 124%
007f,2026-12-20,copy_engine,4,-71.4,-1915.1,7.4,23.1,not run,51.21,32209,inside the window after the tree; more overflow; peak 124%
009a,2026-12-20,acb,3_3,-850.5,-71464.6,1.8,16.0,not run,,33794,macro halo 1 um; channels open to global placement; peak 417%
009a,2026-12-20,acb,4,-107.2,-5832.8,20.0,15.5,not run,,40804,6742 hold buffers; event stage to wake_valid worst; peak 658% at group 2's inner edge
009b,2026-12-20,acb,3_3,-729.7,-163410.6,1.7,26.9,not run,,35085,009a with wait table and event stage regions; peak 1233%
009b,2026-12-20,acb,4,-162.4,-32981.3,20.0,25.0,not run,,41095,lane queues to wait table worst; peak 3994% at the engine's south-east corner
009c,2026-12-20,acb,3_3,-1524.8,-244624.7,1.4,22.5,not run,,33794,009a with event stage regions only; peak 464%
009c,2026-12-20,acb,4,-232.8,-7983.2,20.0,26.1,not run,,41461,event path 1006 um for 113 um; peak 888%
009d,2026-12-20,acb,3_3,-1177.3,-355623.5,1.6,39.8,not run,,35377,009b with a wait table box 240 um wide; peak 1453%
009d,2026-12-20,acb,4,-196.9,-43654.3,18.1,35.4,not run,,40874,peak 2957% at the engine's south-east corner
010,2026-12-20,unit,synthesis,,,,,not run,,148319,TAGS 128 (148848 at 256); all levels proved equal to the RTL
011,2026-12-20,acb,bench,,,,,not run,,,"workload wake worst over seeds 1 to 10: 15 before the flush change, 14 after it, 13 with the record read from the pins"
012a,2026-12-20,copy_engine,5_route,-72.6,,,18.4,305,,,first detailed route; tag files facing across 4 um
012b,2026-12-20,copy_engine,5_route,-61.5,,,18.4,382,,,facing tag files across 8 um
012c,2026-12-20,copy_engine,5_route,-65.1,,,19.4,1,,,"both tag files mirrored, pins east"
013,2026-12-20,acb,5_1_grt,,,,15.5,not run,,,far lanes climb the vertical channels; global route fails (134550 tracks over)
013a,2026-12-20,copy_engine,5_1_grt,-79.8,,,53.1,not run,,,fan-out of the far lanes inside the engine; dropped
013b,2026-12-20,copy_engine,5_1_grt,-63.8,,,44.2,not run,,,013a with the SRAM at the north end; dropped
014a,2026-12-20,bank_group,5_route,-61.6,,,5.8,0,,,far lanes through the group
014b,2026-12-20,bank_group,5_route,-45.6,,,9.2,0,,,far lanes and scan chains
014c,2026-12-20,acb,5_1_grt,,,,8.6,not run,,,far lanes through the groups; 52298 tracks over
014d,2026-12-20,acb,5_1_grt,,,,10.1,not run,,,HB cells and hold margin 10 ps; 5125 hold buffers
015a,2026-12-20,copy_engine,5_route,-57.5,,,14.4,0,,,tag files at the north end
015b,2026-12-20,copy_engine,5_route,-67.0,,,16.3,0,,,commands and fabric read on the south edge
016a,2026-12-20,acb,5_1_grt,,,,8.9,not run,,,hold margin 0; 3465 hold buffers; 51275 tracks over
016b,2026-12-20,acb,5_1_grt,,,,35.8,not run,,,wait table held in the west channel; dropped
017,2026-12-20,bank_group,signoff,-49.2,,15.2,,0,54.04,28681,first full pass; sign-off FAIL (slack)
017,2026-12-20,copy_engine,signoff,-38.0,,15.5,,0,52.76,23912,first full pass; sign-off FAIL (slack; IR 0.705%)
017,2026-12-20,acb,signoff,,,,,140378,,19353,first full pass; route not closed; timing not judged
018,2026-12-20,bank_group,signoff,-47.8,,17.8,,0,53.96,28559,budgets re-split; sign-off slack and IR (0.510%) open
018,2026-12-20,copy_engine,signoff,19.5,,13.4,,0,53.28,23959,budgets re-split; slack met; IR VDD 0.580% open
018,2026-12-20,acb,signoff,,,,,156723,,19353,route not closed; flat setup -740.7 ps and hold -28.7 ps
019a,2026-12-21,acb,5_1_grt,-61.2,-6730.7,,4.3,not run,,,views with wires; 3426 hold buffers; detailed route 79104 then 394370 violations after two passes; stopped
019b,2026-12-21,acb,5_1_grt,-85.4,-21342.5,,3.7,not run,,,019a with the top tree bounded to 30 ps; tree 490 to 664 ps; dropped
019c,2026-12-21,acb,5_1_grt,-579.0,-69115.3,,23.8,not run,,,019a with command response and read pins under the engine's pins; dropped
019d,2026-12-21,acb,5_1_grt,-576.6,-89419.0,,25.7,not run,,,019b and 019c; dropped
019e,2026-12-21,acb,5_1_grt,-201.3,-62549.8,,15.9,not run,,,019d with a wait table region at the west junction; dropped
019f,2026-12-21,acb,5_1_grt,-340.2,-84249.6,,15.4,not run,,,019e over the west horizontal channel without pending bits; dropped
019g,2026-12-21,acb,5_1_grt,-2120.8,-1085473.8,,24.6,not run,,,019e over the whole west side; dropped
019h,2026-12-21,acb,5_1_grt,-307.3,-65741.2,,16.0,not run,,,wait table entries split between both junctions; dropped
019i,2026-12-21,acb,5_1_grt,-377.3,-99637.6,,13.6,not run,,,019e without timing-driven placement; dropped
019j,2026-12-21,acb,5_1_grt,-374.2,-69493.0,,12.1,not run,,,019f without timing-driven placement; dropped
019k,2026-12-21,acb,5_1_grt,-502.6,-284164.6,,35.7,not run,,,019f with pending bits and stored wait; dropped
019l,2026-12-21,acb,5_1_grt,-93.9,-13796.2,,8.3,not run,,,run 019 partitions; fabric response pins alone under the engine's pins; dropped
019m,2026-12-21,bank_group,signoff,-51.7,,,,0,54.22,,tree bounded to 30 ps; port registers still 37 ps before the mean; dropped
019n,2026-12-21,acb,5_1_grt,-45.2,-1194.8,,4.6,not run,,,run 019 partitions; timing-driven placement off; 2531 hold buffers
019o,2026-12-21,acb,5_1_grt,-186.8,-36515.1,,5.6,not run,,,run 019 partitions; placement density 0.50 for 0.60
019,2026-12-21,bank_group,signoff,-42.1,,17.3,7.0,0,54.15,28551,row-end straps; IR 0.276/0.251%; sign-off OPEN (setup)
019,2026-12-21,copy_engine,signoff,18.7,,13.7,17.9,0,53.79,23956,row-end straps; IR 0.315/0.296%; SIGNOFF PASS
019p,2026-12-21,acb,5_1_grt,-79.0,-14234.1,,5.3,not run,,,copy engine's commands and reads on its side edges below the bands and its response over the whole south edge; the wait table took the freed tracks; dropped
019,2026-12-21,acb,signoff,,,,4.9,66070,,19348,views with wires; 14 open nets and 474 shorts; sign-off OPEN; flat setup -267.3 ps and hold -16.4 ps
020a,2026-12-21,copy_engine,6_final,,,,,0,50.27,,whole wait table in the engine; 84.456 um wide; under its window
020b,2026-12-21,copy_engine,signoff-slack,-167.6,,16.8,,0,51.52,,whole wait table; 82.296 um; wait_warp to wait_hold -167.6 ps (output setup); setup -88.2 ps at the aligner
020b,2026-12-21,acb,5_1_grt,-21.3,,,0.1,not run,,,whole wait table in the engine; 547418 um of wire; 2478 hold buffers
020c,2026-12-21,copy_engine,6_final,,,,,0,50.62,,wait entries only (order in the top); 82.296 um; under its window
020d,2026-12-21,acb,6_final,-43.1,,,0.3,230,,,entries in the engine at 80.136 um; detailed route run to its end stalls at the west channel's edges
020e,2026-12-21,acb,5_1_grt,,,,,not run,,,020d with the repair after global routing: 101324 buffers; stopped; dropped
021,2026-12-21,bank_group,signoff-slack,-33.3,,,,0,,,outputs bounded to 200 ps of slew; output setup -22.1 ps (83 ends); partial sign-off
021,2026-12-21,copy_engine,signoff-slack,19.6,,16.3,,0,52.59,,outputs bounded to 200 ps of slew; slack and electrical pass; partial sign-off
021,2026-12-21,acb,signoff-slack,-54.4,,-7.6,0.5,0,,,on run 021 partitions; store_word path -54.4 ps; slew 1 pin; partial sign-off
022,2026-12-21,acb,signoff-slack,-36.3,,-5.3,0.2,0,,,winning word through a lane register; slew passes; lane to group 3 request -36.3 ps (76 ends); partial sign-off
020s1,2026-12-21,bank_group,signoff-slack,-26.5,,13.8,,0,54.49,,useful-skew step after the tree (port registers' clocks delayed); run 019 netlist; lane_kill 395; output setup -26.0 ps (89 ends); not kept
020s2,2026-12-21,bank_group,signoff-slack,-46.5,,17.2,,0,54.35,,020s1 with hold limits on the delay; output setup -41.1 ps (165 ends); hold repair took back the skew; not kept
020,2026-12-21,bank_group,signoff,-39.7,,18.3,7.4,0,54.12,28643,make signoff from a clean clone; IR 0.306/0.266%; sign-off OPEN (setup 421 ends; output setup -38.2 ps)
020,2026-12-21,copy_engine,signoff,19.0,,12.0,17.1,0,52.66,32703,make signoff from a clean clone; IR 0.315/0.296%; sign-off FAIL (gatesim at one start; budgets missing from its configuration)
020,2026-12-21,acb,signoff,-12.9,,0.5,0.8,0,89.51,11411,make signoff from a clean clone; routes clean; DRC and LVS pass; IR 2.52/2.44%; sign-off FAIL (gatesim; ir); flat setup -12.8 ps and hold -1.5 ps
022,2026-12-21,bank_group,signoff,-33.3,,18.0,7.4,0,53.84,28651,whole sign-off on the run 021 layout; OPEN on slack alone (output setup -22.1 ps)
022,2026-12-21,copy_engine,signoff,19.6,,16.3,17.1,0,52.53,32703,whole sign-off on the run 021 layout; 27 passed; FAIL on record alone (wire length 754240 um against 730847 recorded from run 020)
023,2026-12-21,acb,signoff-slack,-36.3,,-5.3,0.2,0,,,machine replaced; run 022 rebuilt from commit 800e779; 87 edges over adjusted capacity; partial sign-off
023a,2026-12-21,acb,signoff-slack,-67.9,,4.5,0.2,0,,,engine and top south pins aligned; send slots one buffer early; hold margin 10 ps; 108 edges over; not kept alone
023c,2026-12-21,acb,signoff-slack,-33.9,,8.4,0.2,0,,,023a with the router's repair settings; 16 ends; 85 edges over
023d,2026-12-21,acb,signoff-slack,-6.8,,7.2,0.2,0,,,send slots two buffers early and in-flight bits one; port buffers under their pins; 2 ends; 106 edges over; IR at the bumps 3.74/4.93% (sign-off)
023e,2026-12-21,acb,signoff-slack,8.7,,6.3,0.2,0,,,group clock pins within 10 ps; 111 edges over; spread IR 2.003/1.324%
023f,2026-12-21,acb,signoff-slack,5.6,,4.3,0.2,287,,,M8 and M9 2 um every 5 um; M8 wide-metal spacing broken; IR 2.41/2.93% (sign-off) and 0.749/0.652% (spread); not kept
023g,2026-12-21,acb,signoff-slack,-14.7,,6.4,0.2,0,,,M8 and M9 2 um every 6 um; reset fanout 8 ends; IR 2.50/3.14% (sign-off) and 0.803/0.908% (spread)
023h,2026-12-21,acb,signoff-slack,1.5,,3.5,0.2,0,,,023g with 15 ps setup margin in the repair; 144 edges over (tightest 112%); kept
024a,2026-12-21,bank_group,signoff-slack,-33.3,,18.0,,,,28651,commit 800e779 rebuilt; output setup -22.1 ps (83 ends); clocks pass; partial sign-off
024t1,2026-12-21,bank_group,signoff-slack,-54.1,,,,,,28113,raw lane port register with the mask test still in the valid flop; output setup -41.3 ps; not kept
024t2,2026-12-21,bank_group,signoff-slack,-9.0,,17.8,,,53.41,28050,empty_q behind the register; SLVT tree (166.6 to 179.3 ps); SRAMs on the register tree; output setup -19.6 ps (21 ends)
024t3,2026-12-21,bank_group,signoff-slack,1.4,,16.1,,,53.45,28050,t2 with 20 ps of setup margin in the repair; output setup -20.7 ps (43 ends)
024t4,2026-12-21,bank_group,5_route,,,,,30,,28050,output registers 2 um from their pins after global placement; 30 violations left; not kept
024t5,2026-12-21,bank_group,5_1_grt,,,,17.2,,,28050,output registers alone at 8 um; global route over capacity at the east edge; not kept
024,2026-12-21,bank_group,signoff-slack,1.4,,16.1,,,53.45,28050,t3 layout rebuilt; register setup met at every corner; output setup -20.7 ps (43 ends); SLVT 13.6%; partial sign-off
025,2026-12-21,copy_engine,signoff,15.8,,14.2,,0,52.42,32700,whole sign-off on the layout of run 023 with --record; SIGNOFF PASS (27 passed); IR 0.315%
025,2026-12-21,bank_group,signoff,-20.7,,16.1,,0,53.31,28042,whole sign-off on the layout of run 024 with --record; OPEN on output setup alone (43 ends); IR 0.298%
025,2026-12-21,acb,flat,10.7,0.0,0.1,,,,,flat timing over all levels with sign-off parasitics: setup +10.7 ps (SS); hold +5.0 ps (SS) and +0.1 ps (FF)
026a,2026-12-21,acb,eco,,,,,0,,,repair stage on run 025's routed top: blanket repair_design 230 buffers and -64 ps setup (not kept); targeted: 1 resized and 3 new buffers; 0 pins over the slew limit after
026b,2026-12-21,acb,5_1_grt,33.8,,8.4,0.0,,,,paired group pins and lane pins under them: 2 edges over capacity by 2 tracks (71 by 72 in run 025); top slack and electrical by sign-off; bank group outputs -9.0 ps (7 ends)
026c,2026-12-21,acb,5_1_grt,,,,0.0,,,,strip without the M6 straps at 5.328 and 11.808 um: no edge over capacity; detailed route not read
026d,2026-12-21,bank_group,signoff-slack,-6.4,,16.8,,,,28074,second budget step: outputs met; six lane inputs miss; top 4 edges over capacity and 2 markers on supply pins without metal (top setup +26.6 ps hold +7.3 ps)
026e,2026-12-21,bank_group,signoff-slack,4.2,,16.8,,0,,28074,repair stage's setup step: 58 cells resized or swapped; every slack item passes; top's supply pins lost (166 markers); not kept at the top
026f,2026-12-21,acb,5_1_grt,,,,,,,,placement density 0.50: 689 edges over capacity by 778 tracks; not kept
026g,2026-12-21,acb,5_2_route,,,,0.0,0,,,density 0.60 and supply pins rewritten: 2 edges over capacity by one track each; detailed route clean
026h,2026-12-21,acb,5_1_grt,,,,0.0,,,,every second M5 strap also out of the strip: still 2 edges by one track; not kept
026,2026-12-21,bank_group,signoff,4.2,,16.8,,0,53.39,28074,whole sign-off of commit e4a40cc's layout with --record; SIGNOFF PASS (27 passed); IR 0.349%; SLVT 15.2%
026,2026-12-21,acb,signoff,39.9,,7.5,0.0,0,89.43,11598,whole sign-off of commit e4a40cc's layout with --record; SIGNOFF OPEN (28 passed; ir on its tool row); 2 gcell edges over capacity by one track; ir-spread 0.87/0.93%
026,2026-12-21,acb,flat,10.7,0.0,7.4,,,,,flat timing over all levels with sign-off parasitics: setup +10.7 ps (SS); hold +24.9 ps (SS) and +7.4 ps (FF)
026i,2026-12-21,acb,5_1_grt,,,,,,,,lane pins at the group pins' pair pitch (0.286 um): 5 edges over capacity by 5 tracks; not kept
026j,2026-12-21,acb,5_1_grt,,,,,,,,global route without slack weights (critical nets 0%): 2 edges over capacity by one track; not kept
027a,2026-12-21,acb,5_1_grt,,,,0.0,,,,fabric read ports under the east channel's mouth: 1 edge over capacity by one track; tightest 103%; 311 nets across the strip at x = 285.85 um (390 in run 026); kept as run 027
027b,2026-12-21,acb,5_1_grt,,,,0.0,,,,partial placement blockage (60%) over the strip's upper rows between the groups: 92 edges over by 94 tracks; tightest 110% in the lower rows; not kept
027c,2026-12-21,acb,5_1_grt,,,,0.0,,,,fabric response and command clock gates one buffer early: 2335 hold buffers (2309 in 027a); 1 edge over by one track; tightest 101%; not kept
027d,2026-12-21,acb,5_1_grt,,,,0.0,,,,no M2 rails (M1 rails joined to the M5 straps): M2 resources +15%; 2 edges over by one track; tightest 100%; 100 rounds end at round 10 alike; not kept
027e,2026-12-21,acb,5_1_grt,,,,0.0,,,,027d with every second M5 strap out of the strip: 1 edge over by one track; tightest 104%; not kept
027f,2026-12-21,acb,5_1_grt,,,,0.0,,,,placer's routability target 90%: 1 edge over by one track; tightest 101%; 2949 hold buffers; not kept
027g,2026-12-21,acb,5_1_grt,,,,0.0,,,,fabric response and command registers moved over their ports: 7 edges over; tightest 103%; not kept
027h,2026-12-21,acb,5_1_grt,,,,0.0,,,,wait order's eligibility as a select of the pending bit (RTL trial): 251 edges over; tightest 110%; not kept
027i,2026-12-21,acb,5_1_grt,,,,0.0,,,,strip's top 2 um at a capacity adjustment of 0.4: 78 edges over; tightest 104%; not kept
027,2026-12-21,acb,signoff,22.4,,6.1,0.0,0,89.49,11598,whole sign-off of commit cf4a166's top on run 026's partitions with --record; SIGNOFF OPEN (28 passed; ir on its tool row); 1 gcell edge over capacity by one track; ir-spread 0.95/0.99%
027,2026-12-21,acb,flat,10.7,0.0,6.0,,,,,flat timing over all levels with sign-off parasitics: setup +10.7 ps (SS); hold +19.6 ps (SS) and +6.0 ps (FF)
028a,2026-12-21,acb,5_1_grt,,,,0.0,,,,run 027's design placed with the placer's seeds 2 and 3: one edge over by one track on each; tightest 106%
028b,2026-12-21,acb,5_1_grt,,,,0.0,,,10935,wait order looks up only the lowest offering lane's warp (RTL trial): 17 edges over (16 in the channels' crossing bands); wire 512 mm against 471 mm; not kept
028c,2026-12-21,acb,5_1_grt,,,,0.0,,,10775,028b with the winning word registered once: 20 edges over; wire 527 mm; not kept
028d,2026-12-21,acb,5_1_grt,,,,0.0,,,,HB1xp67 barred at the top: 2 / 0 / 4 edges over on seeds 1 / 2 / 3; not kept
028e,2026-12-22,acb,5_1_grt,,,,0.0,,,,copy engine pads its command and fabric inputs (minimum 20 ps) and the top clocks their registers' gates one buffer early: 0 / 1 / 3 edges over on seeds 1 / 2 / 3; tightest 102% to 104%; kept as run 028
028f,2026-12-22,acb,5_1_grt,,,,0.0,,,,028e with HB4xp67 delay cells as the response and command port buffers: 2 / 0 / 2 edges over; not kept
028g,2026-12-22,acb,5_1_grt,,,,0.0,,,,028f with the pending bits in a region beside the engine's event pins: tightest 140% to 200%; 6544 and 8184 edges over on seeds 2 and 3; not kept
028h,2026-12-22,acb,5_1_grt,,,,0.0,,,11449,028f with the winning word registered once (RTL trial): 2 and 0 edges over on seeds 1 and 3; not kept
028i,2026-12-22,acb,5_1_grt,,,,0.0,,,10950,028h with one lookup for each half of the lanes (RTL trial): 1 / 0 / 1 edges over; tightest 100% to 101%; not kept
028j,2026-12-22,acb,5_1_grt,,,,0.0,,,10915,028i with each half's word selected on its side (RTL trial): 0 / 2 / 2 edges over; wire 510 to 516 mm; not kept
028k,2026-12-22,acb,5_1_grt,,,,0.0,,,10930,028j with the lookup written as a decode (RTL trial): 5 edges over on seed 1; wire 536 mm; not kept
028l,2026-12-22,acb,5_1_grt,,,,0.0,,,10930,028k with the straight crossings between partitions kept from repair: 51 and 23 edges over on seeds 1 and 2; not kept
028,2026-12-22,acb,5_1_grt,,,,0.0,,,,no gcell edge over the adjusted capacity; tightest 102% at (248.5 8.0) um; wire 470.9 mm; nets across the strip 331 at x = 264.75 um and 327 at x = 285.85 um
028,2026-12-22,copy_engine,signoff,12.5,,13.2,,0,52.93,32700,whole sign-off of commit 75796fe's copy engine with --record; SIGNOFF PASS (27 passed); mutants 96.7% (control 100%); drop 0.315%; power 31.7 mW
028,2026-12-22,acb,signoff,21.8,,5.1,0.0,0,89.49,11598,whole sign-off of commit 75796fe's top on run 026's bank group and run 028's copy engine with --record; SIGNOFF OPEN (28 passed; ir on its tool row); a first whole run started before the copy engine's own run had judged its new GDS and failed levels alone; ir-spread 0.92/0.97%
028,2026-12-22,acb,flat,21.8,0.0,7.0,,,,,flat timing over all levels with sign-off parasitics: setup +21.8 ps (SS); hold +18.9 ps (SS) and +7.0 ps (FF)
029,2026-12-22,bank_group,signoff,4.2,,16.8,,0,53.39,28074,whole sign-off of run 026's layout with the limits of commit 515ada0 (SRAM power from Liberty alone; outline goal) and --record; SIGNOFF PASS (28 passed); power 35.99 mW; drop 0.349%/0.262%
029,2026-12-22,copy_engine,signoff,12.5,,13.2,,0,52.93,32700,whole sign-off of run 028's layout with the limits of commit 515ada0 and --record; SIGNOFF PASS (28 passed); power 25.75 mW; drop 0.238%/0.242%
029,2026-12-22,acb,signoff,,,,,,,,sign-off's drop check alone on run 028's top at the partitions' run 029 power: 1.53% (VDD) and 1.91% (VSS) against 2.0%; pending row removed
029a,2026-12-22,acb,5_1_grt,,,,0.0,,,,lanes' 24 entry gates clocked one buffer early: 2 1 and 4 edges over the adjusted capacity on seeds 1 to 3; hold cells at the tree 2216 1951 2832; not kept
029b,2026-12-22,acb,5_1_grt,,,,0.0,,,,029a with M7 straps of each net every 5.4 um: 3 2 and 1 edges; not kept
029c,2026-12-22,acb,5_1_grt,,,,0.0,,,,029b with the response and command gates two buffers early: 2 0 and 4 edges; the response registers still 9 ps after the mean; not kept
029d,2026-12-22,acb,5_1_grt,,,,0.0,,,,M7 straps of each net every 5.4 um alone: 3 2 and 6 edges; not kept
029e,2026-12-22,acb,5_1_grt,,,,0.0,,,,M7 every 5.4 um over the partitions only: no edge over the adjusted capacity but 39 42 and 42 M7 edges with more wires than free tracks; not kept
030,2026-12-22,bank_group,signoff,4.2,,16.8,,0,53.53,28074,make signoff from a clean clone of commit 21232ba into an empty build folder (130 min); SIGNOFF PASS (28 passed); DEF equal to run 026's
030,2026-12-22,copy_engine,signoff,12.5,,13.2,,0,52.99,32700,make signoff of commit 21232ba; SIGNOFF PASS (28 passed); DEF equal to run 028's
030,2026-12-22,acb,signoff,21.8,,5.1,0.0,0,89.59,11598,make signoff of commit 21232ba; SIGNOFF PASS (29 passed); drop 1.53%/1.91%; power 179.41 mW; every own check passed
030,2026-12-22,acb,flat,21.8,0.0,7.0,,,,,flat timing over all levels with sign-off parasitics: setup +21.8 ps (SS); hold +18.9 ps (SS) and +7.0 ps (FF)
031,2026-12-22,bank_group,signoff,4.5,,17.4,,0,53.53,28055,error-bit ECO on run 030's routed bank group by make eco-layout: 105 cells added and 23 removed (0.347%); SIGNOFF PASS bank_group_eco (29 passed)
031,2026-12-22,acb,signoff,21.8,,5.1,0.0,0,89.59,11598,top over the ECO'd bank group (closed top DEF and GDS merged again): SIGNOFF PASS acb_eco (29 passed) after naming the bank group's ECO run for levels; flat setup +21.8 ps hold +16.4 ps SS / +7.0 ps FF
032,2026-12-22,bank_group,signoff,4.2,,16.8,,0,,28074,make signoff from a clean clone of 4843283 under the release bars: SIGNOFF PASS bank_group (29 passed; record 21 of 21 within 2%)
032,2026-12-22,copy_engine,signoff,12.5,,13.2,,0,,32700,same run: SIGNOFF PASS copy_engine under the release bars (29 passed; record 20 of 20)
032,2026-12-22,bank_group,signoff,4.5,,17.4,,0,,28055,same run: SIGNOFF PASS bank_group_eco under the release bars (30 passed; record 22 of 22; 0.346% touched); the two top runs were stopped at the landing time
033r,2026-12-23,acb,5_1_grt,10.3,,2.4,0.0,0,,11603,RTL of 922f821 rebuilt as the reference for the wait order trials: no gcell edge over the adjusted capacity; router setup and hold after its routed repair
033a,2026-12-23,acb,4_1_cts,-68.6,,,,,,,tickets from the pins into every lane entry: 3187 edges over the adjusted capacity and 603029 um of wire at global route; ticket logic placed in the centre channel; not kept
033b,2026-12-23,acb,5_4_eco,-11.9,,-4.0,,0,,12650,tickets written a cycle after the take: 3198 edges over; five pins over the slew limit; not kept
033c,2026-12-23,acb,5_1_grt,,,,,,,13130,a decoder per lane for the killed winner: 654822 um of wire; stopped before timing
033d,2026-12-23,acb,4_1_cts,-65.6,,,,,,13042,tickets queued in the wait order with the turn registered there: 976 edges over; wait_turn to the groups' lane_req_valid; stopped
033e,2026-12-23,acb,5_4_eco,18.9,,2.1,,0,,13032,turn registered in the lane: 342 edges over with free tracks; 536960 um; kept for run 033
033f,2026-12-23,acb,5_3_route,,,,,4,,13229,a registered block per lane entry: 617 edges over; four nets left shorted by the router; not kept
033,2026-12-23,bank_group,signoff,4.2,,16.8,,0,53.53,28074,make signoff SIGNOFF_RUN_FLAGS=--record from a clean clone of 7b1de76: SIGNOFF PASS (28 passed); DEF equal to run 026's
033,2026-12-23,copy_engine,signoff,21.8,,12.0,,0,52.91,32645,same run: SIGNOFF PASS copy_engine (28 passed) with the mended command queue
033,2026-12-23,bank_group,signoff,4.5,,17.4,,0,,28055,same run: SIGNOFF PASS bank_group_eco (29 passed; 0.346% touched)
033,2026-12-23,acb,signoff,25.2,,3.5,,0,89.80,13027,same run: SIGNOFF PASS acb and acb_eco (29 passed each); drop 1.53%/1.91%; power 179.25 mW; 342 edges over the adjusted capacity at global route
033,2026-12-23,acb,flat,26.5,0.0,6.2,,,,,flat timing over all levels: setup +26.5 ps (SS) hold +17.8 ps (SS) and +6.2 ps (FF); 184 of 696 port budget rows over so the check fails
034a,2026-12-23,acb,5_2_route,,,,,,,13473,held wait released by a held warp and a release flop per lane in the wait order: 1959 gcell edges over the adjusted capacity at global route (249 short of tracks) and 564456 um of wire; stopped in detailed routing
034b,2026-12-23,acb,5_4_eco,-16.9,,4.3,,0,,13276,one held warp captured from the holds and a block flop per lane: 1679 edges over with free tracks; the winner's path to the pending bits -16.9 ps (+31.4 in run 033); not kept
034c,2026-12-23,acb,5_4_eco,12.9,,5.3,,0,,12898,held warp taken from the lanes' registered cancels: 341 edges over with free tracks; 530829 um of wire; kept for run 034
034,2026-12-23,bank_group,signoff,4.2,,16.8,,0,53.53,28074,make signoff SIGNOFF_RUN_FLAGS=--record from a clean clone of 0ae2306: SIGNOFF PASS (28 passed); DEF equal to run 026's
034,2026-12-23,copy_engine,signoff,21.8,,12.0,,0,52.91,32645,same run: SIGNOFF PASS copy_engine (28 passed); DEF equal to run 033's
034,2026-12-23,bank_group,signoff,4.5,,17.4,,0,,28055,same run: SIGNOFF PASS bank_group_eco (29 passed; 0.346% touched)
034,2026-12-23,acb,signoff,31.0,,5.9,,0,89.76,12893,same run: SIGNOFF PASS acb and acb_eco (29 passed each); drop 1.53%/1.91%; power 179.30 mW; 341 edges over the adjusted capacity at global route
034,2026-12-23,acb,flat,26.5,0.0,5.6,,,,,flat timing over all levels: setup +26.5 ps (SS) hold +22.3 ps (SS) and +5.6 ps (FF); 173 of 696 port budget rows over so the check fails
035,2026-12-23,bank_group,signoff,4.2,,16.8,,0,53.53,28074,release bars: SIGNOFF PASS bank_group (29 passed) and bank_group_eco (30 passed; 0.346% touched)
035,2026-12-23,copy_engine,signoff,21.8,,12.0,,0,52.91,32645,release bars: SIGNOFF PASS copy_engine (29 passed)
035,2026-12-23,acb,signoff,31.0,,5.9,,0,89.76,12893,release bars: SIGNOFF PASS acb and acb_eco (30 passed each); the closed top's run again alone after its first was killed for memory
035,2026-12-23,acb,flat,26.5,0.0,5.6,,,,,flat timing over all levels: 173 of 696 port budget rows over so the check fails; 41 of 100 ports over fit no budget of their own
