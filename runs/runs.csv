run,commit,stage,lanes,wns_func_ps,tns_func_ps,wns_mbist_ps,hold_ps,overflow,drc,cells,cell_area_um2,utilization_pct,record,threads
trial-synthesis-16,ce0778f,synthesis,16,,,,,,,116271,14271,,runs/trial_synthesis.rst,
trial-synthesis-8,ce0778f,synthesis,8,,,,,,,101519,12485,,runs/trial_synthesis.rst,
place-1,134998d,global placement,8,-160.4,-76368.5,-160.4,,,,101519,12485,54.1,runs/place.rst,
place-2,5200306,global placement,8,-3.7,-8.6,-3.7,,,,102611,12650,54.2,runs/place.rst,
cts-1,134998d,clock tree,8,-83.6,-1000.6,-83.6,-70.3,,,,,57,runs/cts.rst,
cts-2,2594754,clock trees and repair,8,-0.4,-0.4,-0.4,-33.4,,,115116,14917,56.2,runs/cts.rst,
route-1,2594754,global and detailed routing,8,-389.7,-158995.3,-389.7,-80.5,0,46468,,,,runs/route.rst,
route-2,fdd1e21,detailed routing stopped after iteration 3,8,-473.5,,-473.5,-88.6,0,19991,,,,runs/route.rst,
place-3,06a3ed9,global placement (routability-driven 0.62) and congestion probe,8,-47.9,,,,1,,,,55,runs/place.rst,
place-4,06a3ed9,global placement (routability-driven 0.58) and congestion probe,8,-86.2,,,,0,,,,55,runs/place.rst,
place-5,06a3ed9,global placement (density 0.56) and congestion probe,8,-12.9,,,,96,,,,54,runs/place.rst,
place-6,06a3ed9,global placement (routability-driven 0.58 on the narrow via stacks) and congestion probe,8,-4.5,,,,0,,,,54,runs/place.rst,
cts-3,c4a4cf9,clock trees and repair,8,0.1,,0.1,,,,116463,,56,runs/cts.rst,
route-3,c4a4cf9,global and detailed routing stopped after iteration 6,8,-122.0,-33490,-122.0,-25.4,0,15,116463,14851.9,56.5,runs/route.rst,14
route-4,c4a4cf9 with route.mk changed,detailed routing to the end (trial on the build of route-3),8,-122.0,,-122.0,-25.4,0,0,,,,runs/route.rst,14
eco-1,c4a4cf9 with route.mk changed,ECO repair on route-4 (stopped in incremental global route with GRT-0116),8,,,,,,,,,,runs/route.rst,14
eco-2,c4a4cf9 with route.mk and eco.tcl changed,ECO repair on route-4 (stopped in detailed routing with DRT-1231),8,,,,,,,,,,runs/route.rst,14
eco-3,7b0bb33,ECO repair on route-4 and route of the changed nets only (602 violations after 64 iterations),8,5.0,,,,,602,,,,runs/route.rst,8
eco-4,82ed02e,ECO route of eco-3's repair with every wire cleared and routed again on the guides,8,,,,,,0,,,,runs/route.rst,6
route-5,06648ba,closure run: global route (estimates of flow/rc.tcl) and detailed route to the end,8,-47.3,-4150.7,-47.3,-7.7,0,0,116440,,,runs/route.rst,14
eco-5,06648ba,closure run: ECO repair and route of the changed nets; sign-off SIGNOFF FAIL,8,-43.6,-5408.3,-43.6,6.9,0,0,,14995,,runs/signoff.csv,14
grt-1,debbbd4 with flow/global_route.tcl changed,trial: global route of cts-4 with the resistance-aware incremental route after repair (not taken),8,-49.6,-3290.2,,-7.5,0,,,,,runs/eco.rst,6
swap-1,debbbd4,trial: Vt repair on eco-5's routed database and its final extraction,8,-37.6,-952.2,-37.6,8.0,,,,,,runs/eco.rst,6
eco-6,debbbd4,trial: ECO on a copy of route-5 with the resistance-aware incremental route; route with every wire cleared; Vt and flip-flop swaps,8,2.6,,2.6,6.9,,0,,,,runs/eco.rst,8
route-6,c89040a,release run: global route (no overflow) and detailed route to the end,8,-47.3,-4150.7,-47.3,-7.7,0,0,,,,runs/signoff.rst,14
eco-7,a0131a0,release run: ECO repair -91.3 to +5.1 ps; route with every wire cleared (0 violations) -10.3 ps; 33 Vt and flip-flop swaps +5.2 ps; sign-off SIGNOFF FAIL on one M4 spacing,8,5.2,0.0,5.2,6.0,0,1,116769,14997.5,56.8,runs/signoff.rst,14
drc-1,34490ea,trial: routing repair on a copy of eco-7's swapped database; router's check 2 supply markers to 0; one net rerouted; timing reports unchanged; sign-off drc on its GDS nothing under the row,8,5.2,0.0,5.2,6.0,,0,116769,,,runs/drc_repair.rst,4
drc-2,9447e03,release run: routing repair on eco-7's swapped database (2 supply markers to 0); sign-off SIGNOFF PASS (28 passed),8,5.2,0.0,5.2,6.0,0,0,116769,14997.5,56.8,runs/signoff.rst,14
pins-1,882a0b8,floorplan: rebuilt from the release netlist with the explicit pin lists; DEF digests and pin lists equal to the release floorplan and LEF,8,,,,,,,,,,runs/pin_order.rst,4
eco1-dev,6326120,trial: ECO stages on a development RTL change; patch 387 cells added; 122 removed; 0 moved; detailed route killed at 19.1 GB in its first iteration (794 violations at 30%),8,,,,,0,,117034,,,runs/eco1.rst,4
eco1-1,7fb032c,ECO 1 patch of eco/eco1/rtl.patch on the release database: 67 new and 15 changed endpoints; 419 cells added; 80 removed; 0 moved; 628 nets globally routed without overflow; detailed route and later stages not run,8,,,,,0,,117108,,,runs/eco1.rst,4
rebuild-2,16b7713,second build from an empty folder in another checkout: through global route; digests of every stage equal to rebuild-1's,8,-36.8,-2055.0,-36.8,-0.5,0,,,,,runs/repeatability.rst,14
eco1-2,f83e13a,trial: ECO stages on the release database of 9447e03; patch route with the release wires kept left 278 router violations; repair route 0; final +5.1 ps setup and +6.1 ps hold; frozen and equiv pass; 768 cells added and 1418 nets rerouted over their goals,8,5.1,0.0,5.1,6.1,,0,,,,runs/eco1.rst,4
rebuild-1,16b7713,make signoff from an empty build folder: detailed route 0 violations after 8 iterations; ECO -60.4 to +5.2 ps; after its route -6.0 ps; 17 swaps +5.0 ps; sign-off SIGNOFF PASS (28 passed),8,5.0,0.0,5.0,6.7,0,0,116651,14982.9,56.7,runs/signoff.rst,14
pins-2,250f546,floorplan to placement from an empty folder with the floorplan script of 250f546: digests of the floorplan; scan; grid and placement equal to rebuild-1's,8,,,,,,,,,,runs/eco1.rst,8
eco1-3,b37cb8b,ECO 1 by make eco1 on a copy of rebuild-1's build folder: 419 patch cells; 62 flops moved to their leaf; patch route 0 violations in one attempt with the release wires kept; hold -15.6 ps before repair; repair 16 cells; final +5.6 ps setup and +7.1 ps hold; SIGNOFF PASS carluke_cps_eco1 (29 passed); 435 cells added; 82 removed; 0 moved; 957 nets rerouted,8,5.6,0.0,5.6,7.1,0,0,117004,15032.9,56.8,runs/eco1.rst,14
rebuild-3,250f546,make handoff from an empty build folder in a fresh clone: detailed route killed by the kernel beside a sign-off run and taken up again; digests of every stage equal to rebuild-1's; hand-off equal but for time stamps,8,5.0,0.0,5.0,6.7,0,0,116651,14982.9,56.7,runs/repeatability.rst,14
eco1-4,6f8784a,make eco1 on rebuild-3's build folder: every ECO stage's digest equal to eco1-3's; final +5.6 ps setup and +7.1 ps hold,8,5.6,0.0,5.6,7.1,0,0,117004,,,runs/eco1.rst,14
clean-1,693b81d,make signoff from an empty build folder in a fresh clone: release 1.0 to its final database; digests of every stage equal to rebuild-1's; SIGNOFF PASS carluke_cps (28 passed),8,5.0,0.0,5.0,6.7,0,0,116651,14982.9,56.7,runs/signoff.rst,14
clean-1-eco1,693b81d,ECO 1 in the same make signoff on clean-1's final database: digests of every ECO stage equal to eco1-3's; SIGNOFF PASS carluke_cps_eco1 (29 passed); 435 cells added; 82 removed; 0 moved; 957 nets rerouted,8,5.6,0.0,5.6,7.1,0,0,117004,15032.9,56.8,runs/eco1.rst,14
mkfix-1,8172955,make final of the dry-run fix on a copy of clean-1's release folder without its final stage: all 16 digests of make digests equal to clean-1's,8,5.0,0.0,5.0,6.7,0,0,116651,14982.9,56.7,runs/repeatability.rst,8
eco2-grid,88d3484,ECO 2 grid stage on clean-1's release 1.1 database (1632 stacks added; three V5 cuts; no bank M8 straps) and the sign-off command's IR check alone on it: 0.771% on VDD and 0.604% on VSS before any reroute,8,,,,,,,117004,15032.9,56.8,runs/eco2.rst,4
eco2-r8,88d3484,trial: ECO 2 route at 8 threads outside make: the same 579 nets and 0 violations as eco2-1 in 19 min 22 s at 24.6 GB; nothing built from it,8,,,,,,0,117004,15032.9,56.8,runs/eco2.rst,8
eco2-1,88d3484,make eco2 on clean-1's build folder: 579 nets rerouted in one round; 0 markers between a supply and a signal net after it; 602 nets with new wires; final +5.6 ps setup and +7.2 ps hold,8,5.6,0.0,5.6,7.2,0,0,117004,15032.9,56.8,runs/eco2.rst,14
eco2-so-1,88d3484,sign-off of eco2-1's hand-off: SIGNOFF PASS carluke_cps_eco2 (29 passed); IR drop 0.77% on VDD and 0.60% on VSS; 0 cells added; removed; resized or moved; 603 nets rerouted,8,5.55,0.0,5.55,7.224,0,0,117004,15032.9,56.8,runs/eco2.rst,8
s20,424ee21,make signoff of all three releases in a fresh clone on clean-1's release 1.0 and 1.1 folders (9820 s): SIGNOFF PASS carluke_cps; carluke_cps_eco1 and carluke_cps_eco2; ECO 2 digests equal to eco2-1's,8,5.55,0.0,5.55,7.224,0,0,117004,15032.9,56.8,runs/eco2.rst,14
trace-1,cf4c7a0,reading of the sign-off reports of clean-1 (release 1.1) and eco2-so-1 (release 1.2) with scripts/trace: 331 more stock DRC markers from one swapped DRC window and V5 cuts added by the reroute; hold 2 to 3 ps lower at TT and SS from lighter launch clock nets,8,,,,,,,117004,15032.9,56.8,runs/eco2.rst,1
ir-taps-1,e4e11f7,make eco2-ir-taps on clean-1's release 1.1 and eco2-1's release 1.2 with the activity of eco2-so-1 (2762 s): M9 fed at 13.7 um taps gives 5.45 mV (0.78%) worst on VDD in 1.2; 1.2 better than 1.1 at every bank with every feed; six narrow M9 pin pieces need taps,8,,,,,,,117004,15032.9,56.8,runs/ir_drop.rst,4
s21,7067816,make signoff of all three releases from an empty build folder in a fresh clone (22295 s): SIGNOFF PASS carluke_cps; carluke_cps_eco1 and carluke_cps_eco2; every own check passed; digests of every release; ECO 1 and ECO 2 stage equal to clean-1; eco2-1 and s20,8,5.55,0.0,5.55,7.224,0,0,117004,15032.9,56.8,runs/eco2.rst,14
s25-synth,a19d13a,synthesis of release 2.0 at 950 MHz (make g950-synth): netlist byte-equal to release 1.1's,8,,,,,,,98481,11993.4,,runs/g950.rst,
s25-function,a19d13a,make function-g950 (284 s): lock; design; bench; coverage and mutants of carluke_cps_950 passed; latency 535 cycles; BIST 2584 cycles,8,,,,,,,,,,runs/g950.rst,6
s25-pins,a19d13a,signal pins of release 1.0's floorplan database against release 1.2's LEF (run s21): 324 equal shapes,8,,,,,,,,,,runs/g950.rst,1
trial-1,a19d13a,placed trial of release 2.0 with 1.0's grid stage and the placement settings of 1.x (repair of 20% of endpoints),8,-97.8,-19918.7,,,,,100778,,54,runs/g950.rst,8
trial-2,a19d13a,repair_timing of all endpoints with a 10 ps margin on trial-1 outside make,8,5.8,0.0,,,,,100778,,54,runs/g950.rst,4
place-1,a19d13a,make g950-place and g950-scan_stitch with the settings and grid of release 2.0,8,-15.3,-888.7,,,,,100756,,54,runs/g950.rst,8
cts-1x,a19d13a,make g950-cts G950_CTS_SCRIPT=cts: the tree of 1.x on the 2.0 placement and its repair (467.6 ps mean insertion at SS),8,-19.9,-69.3,-19.9,14.1,,,,,,runs/g950.rst,8
cts-1,333be8c,make g950-cts with flow/g950_cts.tcl: tree at 322.3 ps mean insertion at SS (axi 329.7 ps); setup repair after the tree from -112.6 ps on 2670 endpoints to -20.5 ps on 8 (key lane); hold repair still running at the record,8,-20.5,-73.6,,,,,,,,runs/g950.rst,8
review-g950,333be8c,review of the 950 MHz plan with the placed trial and the tree trials (SG-R1 to SG-R8 in doc/design_review.rst),8,,,,,,,,,,doc/design_review.rst,4
ci-g950,3a4a8e7,.ci/run in a fresh clone with an empty build folder and HOME (1144 s): passed with the function checks of releases 1.0; 1.1 and 2.0,8,,,,,,,,,,runs/ci.rst,
s26-function,0f3bc4e,make function-g950 with eco/g950/key_lane.patch (545 s at 6 jobs): lock; design; bench; coverage and mutants passed with latency 535; BIST 2584; 29 of 30 mutants,8,,,,,,,,,,runs/g950.rst,6
s26-synth,0f3bc4e,make g950-synth with eco/g950/key_lane.patch,8,,,,,,,99483,11288.0,,runs/g950.rst,
cts-2,36d773d,tree stage of flow/g950_cts.tcl with clock cells kept where both pocket rails are fed and the settling balance (placement of 0f3bc4e): IR estimate of the tree 3.52 mV on VDD against 7.45 mV,8,,,,,,,,,,runs/g950.rst,8
cts-3,9d7451c,make g950-cts with spread leaves split (placement of 0f3bc4e): setup +9.9 ps after the repair; hold -2.7 ps; clock-pin slew 69.7 ps at SS against 120.4 ps in s26; IR estimate 3.52 mV VDD and 4.63 mV VSS,8,9.9,,,-2.7,,,,,,runs/g950.rst,8
s26,0f3bc4e,make signoff-950 in a fresh clone from an empty build folder (15129 s; largest process 23.6 GB): SIGNOFF FAIL carluke_cps_950; 26 passed; failed ir (9.69 mV VDD at the centre clock drivers); clocks (93.1 ps clock-pin slew at TT on a spread leaf) and electrical (8 tie-net pins over 0.32 ns); own clock check failed on port-register skew,8,5.0,,,4.0,0,0,119250,14872.2,56.1,runs/g950.rst,14
cts-4,6a4bfb1,make g950-cts with each load of a tie cell on its own tie cell (placement of 0f3bc4e): tree and repair figures equal to cts-3; IR estimate with clock wires 8.57 mV VDD at the centre clock drivers and 6.50 mV VSS,8,9.9,,,-2.7,,,,,,runs/g950.rst,8
cts-5,7f71e77,tree stage with the shared branch's driver one strap pitch from the root (placement of 0f3bc4e): core_clk 327.0 ps at SS; IR estimate with clock wires 5.85 mV VDD and 5.65 mV VSS at the root,8,,,,,,,,,,runs/g950.rst,8
ci-g950-2,7f71e77,.ci/run in a fresh clone with an empty build folder and HOME (823 s): passed with the function checks of releases 1.0; 1.1 and 2.0 (key-lane patch),8,,,,,,,,,,runs/ci.rst,
cts-5r,7f71e77,make g950-cts and global route of the tree of cts-5 (placement of 0f3bc4e): setup +10.0 ps after the repair; global route -23.5 ps TNS -4488.7 ps; hold -4.6 ps; no overflow,8,-23.5,-4488.7,,-4.6,0,,,,,runs/g950.rst,8
balance-1,35773ef,copy of flow/g950_cts.tcl with the first balance limited to 1 round on the stitched placement of 0f3bc4e: the stage stopped with the round-limit error (37 groups still changing),8,,,,,,,,,,runs/g950.rst,2
digests-s27,35773ef,1.x stamps recomputed in run s21's build folder (37 unchanged) and make digests of releases 1.0 (159 lines) and 1.1 (71) and the 4 ECO 2 stage digests: all equal to run s21,8,,,,,,,,,,runs/g950.rst,4
s27,35773ef,make signoff-950 in a fresh clone from an empty build folder (17188 s; largest process 23.9 GB): SIGNOFF PASS carluke_cps_950 (29 passed; ir 0.92% VDD and 0.74% VSS); own checks passed but the zero-delay shift simulation (chain 3 one stage short; a probe with 10 ps clock-to-output passed); pins equal to 1.x,8,5.0,,5.0,5.5,0,0,119588,14896.8,56.1,runs/g950.rst,14
ci-g950-3,f3820e4,.ci/run in a fresh clone with an empty build folder and HOME (991 s): passed with the function checks of releases 1.0; 1.1 and 2.0,8,,,,,,,,,,runs/ci.rst,
ci-eco3-1,4d9c1ca,.ci/run in a fresh clone with an empty build folder and HOME: stopped in the CI placement of release 1.3 (flow/eco3.mk read the source copy from build/eco3/ci); fixed by 566b885,8,,,,,,,,,,runs/ci.rst,8
ci-eco3-2,566b885,.ci/run in a fresh clone with an empty build folder and HOME (1476 s; 8 cores beside the ECO route of run s28): passed with the function checks of releases 1.0; 1.3 and 2.0 and the CI placement of release 1.3,8,,,,,,,,,,runs/ci.rst,8
s28,5dc3e91,make signoff-eco3 (make signoff) of release 1.3 in a fresh clone from an empty build folder (17584 s; largest process 25.9 GB; own checks and sign-off from 4d9c1ca): SIGNOFF PASS carluke_cps_eco3 (29 passed; ir 0.82% VDD and 0.72% VSS); every own check passed; pins equal to 1.x; collar select paths in mbist +699.1 ps setup at SS and +37.1 ps hold at FF,8,5.1,0.0,5.1,8.3,0,0,114168,14813.8,56,runs/eco3.rst,14
