run,rtl_commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
r01,c1ddfbc,synthesis,-15,,,,,,46382,layout estimate of the synthesis tool; worst path kernel register to lane multiplier
r02,c1ddfbc,placement,-13,-14,,0,,7754,46393,ideal clocks at SS with scan flops; die 213.84 x 152.82 um
r03,cccb517,synthesis,-40,,,,,,48612,layout estimate; lanes keep their own kernel copy and add in two-input stages
r04,cccb517,placement,21.3,0,,0,,8677,48612,ideal clocks at SS with scan flops; die 217.30 x 155.25 um; IR estimate 1.44%
r05,cccb517,route,8.2,0,6.2,0,0,,,flow's own extraction; 2218 hold cells at the tree; SRAM clocks hung 17-42 ps ahead at FF
r06,cccb517,signoff,13.8,0,-156,0,0,9331,48534,first whole sign-off; shift-mode hold on crossings; 1130 unlisted crossings; port buffers; scan-enable slew
r07,d23bd91,signoff,22.0,0,3.9,0,0,9413,48304,second whole sign-off; every check passes but record (no runs/signoff.csv)
r08,d23bd91,signoff,22.0,0,3.9,0,0,9413,48304,whole sign-off with --record: SIGNOFF PASS; IR 2.02% at the workload
r09,d23bd91,signoff,22.0,0,3.9,0,0,9413,48304,make signoff from a clean checkout of 2d06a58: byte-identical DEF; SIGNOFF PASS with record; own checks 7 passed
r10,d23bd91,eco,16.9,0,6.8,0,0,9413,48304,make eco on the signed-off database: nothing to repair; 7_eco.def equals 6_final.def; own extraction
r11,d23bd91,signoff,22.0,0,3.9,0,0,9413,48304,whole sign-off with --record at 60f2968 (write-buffer run; feed points on the straps): SIGNOFF PASS; IR 2.00%; control mutants 90%
r12,d23bd91,route,24.0,0,7.3,0,0,9305,48304,hold cells by class: 1994 in r08; HB delay cells, miss-only tree repair and clock-gate chain order leave 470; trial layouts only
r13,d23bd91,signoff,23.3,0,6.4,0,0,9305,48304,whole sign-off with --record at 709bee3 (chain order by clock gate): SIGNOFF PASS; 470 hold cells; own checks 9 passed
r14,d23bd91,release,23.3,0,6.4,0,0,9305,48304,make release on a clone of ecfe0fe outside the project's folder: SIGNOFF PASS with --release but lock not compared; layout equal to r13
r15,d23bd91,release,23.3,0,6.4,0,0,9305,48304,release 1.0: make release on a clone of cc46180 beside the project: SIGNOFF PASS with --release (29 checks; lock and record compared); own checks 9 passed
r16,d23bd91,eco,23.3,0,10.1,0,0,9309,48304,make eco with a 10 ps hold margin on the release layout: 47 hold cells and 94 nets rerouted in 27 s; sign-off slack electrical routing placement PASS; not adopted
r17,d23bd91,eco,18.4,0,5.6,0,0,9340,48760,ECO stage of release 1.1 on the 1.0 routed database (make eco1-layout): 325 patch cells and 35 repair cells; trials mended the reset-gate copy, cell names, clock-leaf loading and chain balance; stage's own extraction
r18,d23bd91,signoff,23.3,0,6.3,0,0,9340,48760,make signoff --record at 631e105: monviso SIGNOFF PASS as r13; monviso_eco1 SIGNOFF FAIL on gatesim alone (bench race on the AHB reset check); own checks passed on both layouts
r19,d23bd91,release,23.3,0,6.3,0,0,9340,48760,release 1.1: make release on a clone of bce8511 beside the project: monviso SIGNOFF PASS (29) and monviso_eco1 SIGNOFF PASS (31) with --release; own checks 18 passed; both layouts byte for byte as r15 and r18
r20,d23bd91,placement,-32.8,-67.2,,0,,,50840,trial of the 1.1 RTL at 800 ps: lane multiplier classes worst; routed +10.7 ps (flow) and +16.8 ps sign-off timing; three-stage multiplier +17.7 ps routed (flow)
r21,d23bd91,layout,,,,0,0,,,one set of make rules for the levels (LEVEL) and a shared ECO route script: from an empty build folder the 1.0 and 1.1 DEF and GDS byte for byte as r19; hold ECO unchanged at margins of 5 and 10 and 25 ps; function and own checks of both released levels and the grade's function and early checks passed; no sign-off run
r22,d23bd91,signoff,13.5,0,7.2,0,0,10461,55387,first whole sign-off of the grade on trial g5: 26 passed; power and IR not run (workload name) and no record row; then power and IR: 122.07 mW and 2.58% on VSS
r23,d23bd91,route,9.2,0,5.2,0,0,,55387,grade with M8 and M9 straps at 1 um spacing and four groups a bump pitch: power and IR only, 1.81% at 121.99 mW; flow's own extraction
r24,d23bd91,signoff,19.1,0,5.2,0,0,10557,55387,whole sign-off of the grade with --record at 19830ae: SIGNOFF PASS (28 checks); IR 1.77% at 122.17 mW; own checks passed; SLVT 7.6%; 65 spare islands
r25,d23bd91,release,19.1,0,5.2,0,0,10557,55387,release of the three levels: make release on a clone of 8f3dd23: SIGNOFF PASS with --release on monviso (29) monviso_eco1 (31) and monviso_1g25 (29); 1.0 and 1.1 byte for byte; own checks 26 of 27 (the ECO level's floorplan check had no utilization; passed at 5155607)
r26,d23bd91,release,,,,0,0,,,make release on a clone of f56595c (with the floorplan-check fix) at 14 sign-off threads: monviso and monviso_eco1 SIGNOFF PASS with --release and all 18 of their steps passed (the ECO floorplan check included); all three layouts byte for byte as r25; the grade's sign-off run was still running at the end of the session and did not finish
r27,350a33b,function,,,,,,,,row interrupt tests of release 1.3 at 782eb3a: 12 of 12 runs pass; lines 100% and branches 99.1%; mutants of the sign-off's draw 30 of 30; seeds 1 to 3 caught 83.3% 96.7% 93.3% (seed 1 under the bar as on the grade); each new check fails once on the 1.2 RTL or a variant
r28,c0b580f,function,,,,,,,,write-buffer wait under stream stalls: bound 12 cycles by the schedule (10 with TREADY at 1); seed 297 of the added bench reaches 12 and passes on data with the scoreboards; the sign-off's added bench runs seeds 1 to 4; the 1.3 patch sets the assertion to 12
r29,c0b580f,route,19.1,0,5.2,0,0,10557,55387,metal-only fix of release 1.3: one NOR2 spare on the AO21's request input; 5 nets rerouted with every other wire held; layout sign-off 23 checks passed with frozen 17 of 17 and no cell changed; new path +1663.3 setup SS and +80.6 hold FF; masks V1 to M4
r30,c0b580f,signoff,19.1,0,5.2,0,0,10557,55387,whole sign-off of monviso_1g25_eco1 with --record (figures landed in the sign-off record at eac256a): SIGNOFF PASS (30 checks); 122.17 mW; IR 1.77%; own checks on its layout passed
r31,c0b580f,release,19.1,0,5.2,0,0,10557,55387,make release on a clone of 793ecbe at 14 sign-off threads: 36 of 36 steps in 63 minutes; SIGNOFF PASS with --release on monviso (29) monviso_eco1 (31) monviso_1g25 (29) monviso_1g25_eco1 (31); 1.0 to 1.2 byte for byte; 1.3 as r29
r32,c0b580f,function,,,,,,,,mutant survivors of release 1.3 and the grade: eco/survivor_tests.patch at 56d49d1 catches mutants 1 and 5 of seed 1 and 109 of seed 2 and 99 of seed 3; seed 1 83.3% to 90% and control 80% on both levels; default draw 30 of 30 and 18 of 20 unchanged; 6 survivors equivalent by argument and 3 only past AXI rules and 1 in HRDATA of writes and 5 timing only (caught by the internal scoreboards); synthesis inputs unchanged
