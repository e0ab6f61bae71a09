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
r33,c0b580f,function,,,,,,,,write-buffer model and wait search in the repository: the model equals the RTL word for word in 87 frames (wait 12 of seed 297 in frame 9 not 8); search of 1 to 4 by 1 to 4 tiles finds 12 under stalls and 10 with TREADY at 1 and no longer wait (a search not the exhaustive count of r28); new added bench whose seed draws its frames: seeds 1 to 4 pass in coverage at f6916d8 (25.6 s for all 20 runs)
r34,c0b580f,power,19.1,0,5.2,0,0,10557,55387,power check alone on the rebuilt 1.2 layout: 122.17 mW as released; breakdown by unit and kind (scripts/power_breakdown.py): line-store and fetch-buffer clocks run every cycle for 40 and 160 cycles of work a tile (6.2 and 2.3 mW of idle edges); lanes busy every cycle
r35,c0b580f,function,,,,,,,,ports of the power patch draft (sha256 3154b45594f9803f) against release 1.3 by scripts/port_compare.py at fb1d4a9: 16 of 16 runs identical at every clk and hclk edge over 725656 clk cycles; a shadow gate one cycle late passes the bench yet differs at m_axi_arcache from clk cycle 112; release 1.2 differs first at s_ahb_hrdata in 4 runs
r36,c65e626,route,9.6,0,6.3,0,0,,55575,release 1.4 level: measures judged at placement 118.34 to 107.89 mW (estimate with placement parasitics); power recovery stage changed no cell (left out); density 0.62 raised to 0.693 gave 16 congested places on global routes; 0.70 routed clean
r37,605a083,function,,,,,,,,kernel copies and mutant draws of the power patch: copy gated by the capture strobe fails the bench and the port compare in 20 of 20 runs (first at m_axis_tdata clk cycle 1705); flag set on reset only fails 11 of 20; draws default 30/30 and 18/20 and seed 2 29/30 and 14/20; new-logic survivor 93 (shadow gate enable without reset) answered by lp/tests.patch (fails 6 of 20 runs on the mutant; level passes 20 of 20); seed 1 drawn (24/30 fails the bar; its survivor 3 in new logic argued) at the same time as seed 2; seed 3 argued
r38,c65e626,signoff,16.0,0,4.0,0,0,10562,55575,whole sign-off of monviso_1g25_lp with --record: SIGNOFF PASS (28 checks) at 111.80 mW against the goal of 116.0; IR 1.76%; 85.2% of registers behind a gate; an earlier run failed only the port buffer of s_ahb_haddr[2]
r39,c65e626,release,16.0,0,4.0,0,0,10562,55575,release run of 1.4 at 9675f66 not complete: monviso and monviso_1g25_lp SIGNOFF PASS --release (29 each) with own checks passed; 1.0 and 1.2 layouts byte for byte; monviso_1g25 SIGNOFF FAIL --release on its pending row alone (nothing under it at a release); 1.1 and 1.3 not run
r40,c65e626,release,16.0,0,4.0,0,0,10562,55575,release run of 1.4 at 99fe6d4 (make release on a clean clone with empty HOME; 7410 s): five levels SIGNOFF PASS --release (29/31/29/31/29 checks) with their own checks passed; layouts of 1.0 to 1.3 byte for byte as r31 and 1.4 as r38; added benches judged in a step of their own: 1.3 and 1.4 passed and the grade open on its listed write-buffer wait miss under monviso_1g25-added; 47 passed 1 open 0 failed
r41,c65e626,function,,,,,,,,mutant draw of seed 1 on monviso_1g25_lp with the survivor tests in its bench (1cb669e; alone on an idle machine; 291 s): 26 of 30 (86.7%) and control 16 of 20 (80%), passing the bar (24 of 30 in r37 without them); survivors 3 (power patch; r37 argument) and seven in the logic of release 1.3 survivors argued in r32
r42,c65e626,function,,,,,,,,port-level test for release 1.0 control survivor 100 on monviso_1g25_lp (1ae288e): mutant 101 (in-row prefetch at beat<6) moves AR handshakes in 16 of 20 runs and mutant 108 (entry 6 tag) changes no port in 20 of 20; lp/ar_timing_tests.patch holds the workload AR handshake cycles to release 1.3s (256); bench 16 of 16; default draw 30 of 30 and control 19 of 20 (18 in r38); the mutant fails at handshake 42
r43,c65e626,function,,,,,,,,port-level test for release 1.0 control survivor 107 (108 on monviso_1g25_lp): a search of about 8300 drawn frames with held bursts found one (seed 444) where the mutant moves TVALID; lp/stall_timing_tests.patch adds monviso_buffer_stall_tb holding each stream beat's first-offer cycle to release 1.3s; default draw 30 of 30 and control 20 of 20 (108 caught by the stall run); seed 1 draw 26 of 30 and 16 of 20 as r41
r44,c65e626,release,16.0,0,4.0,0,0,10562,55575,release run at 638fb51 (make release on a clean clone with empty HOME; 8922 s): five levels SIGNOFF PASS --release (29/31/29/31/29) with own checks passed; layouts of all five byte for byte as r40; added benches: 1.3 and 1.4 passed and the grade open on its listed miss; 47 passed 1 open 0 failed; 1.4 control mutants 18 of 20 by its own bench at the release; stall run passed on the final netlist by hand
r45,b2e1187,route,14.3,0,5.7,0,0,,55166,wide-frame level monviso_wide first layout: outline solved 241.110 x 171.180 um core at 52.8%; global routing 6 then 4 then 2 places over capacity at the fetch buffer's pin channel and the line-store select; fetch buffer halfway down the store pairs and lane cap over the band with 70% in the centre: 0 places; detailed route 0 violations; flow timing
r46,b2e1187,function,,,,,,,,wide-frame RTL and tests on monviso_wide: 12 of 12 bench runs and the added benches pass (six wide tests fail on release 1.4's RTL); lines 100% branches 98.7%; mutants default 30 of 30 control 20 of 20 (18 by own bench); seed 1 26/30 16/20; seed 2 29/30 17/20; seed 3 29/30 19/20; port compare 22 of 22 identical with two named GEOMETRY bit 5 reads; tile_cycles_w64 512.125
r47,b2e1187,signoff,18.3,0,3.3,0,0,10655,55166,monviso_wide whole sign-off at 92a4abc: SIGNOFF PASS with --record (28 passed); first run without --record failed only record; own checks passed (scan flush 16 chains, four-state, SLVT 12.9%, floorplan 52.9%, clock report, views); 126.75 mW; IR 1.80%; setup +18.3 ps SS, hold +3.3 ps FF; 13 macros, die 245.430 x 175.500 um
r48,e6d7fc7,ci,,,,,,,,CI on a clean clone of e6d7fc7 with an empty HOME on an idle machine: 15 min 49 s (steps 943 s), 17 passed 1 open (grade) 0 failed; the wide lane (early 305 s then function with mutants 636 s at 8 threads) the longest; at e8df2ff with the wide lane after the layout 20 min 51 s (1246 s)
r49,c26a33d,placement,,,,,,,,placement IR estimate with each level's macro figures from its limits: release 1.4 1.16% VDD 1.31% VSS (46.6 mW of macros; 1.12% and 1.26% with 41.0 mW); wide level 1.26% and 1.32% (60.2 mW); about 1.8% at sign-off by the worse rail
r50,c26a33d,eco,16.0,0,4.0,0,0,10562,55266,start fix: grade's metal-only level on release 1.4 (scan-input pins skipped; a fix with M5 wires failed frozen 2 of 17 and is now refused; one NOR2 at the AND4 of the capture term; 5 nets; V1 to M4); wide level laid out again (no overflow; 0 violations; +22.5 ps setup)
r51,c26a33d,function,,,,,,,,bench test start_reset_short inside reset_engine: 180 cases of pulse width 0.15 to 2.4 ns and phase; passes on both levels with the fix; 63 fail without it (59 run the dropped frame); coverage unchanged at 100% and 98.7%
r52,c26a33d,signoff,22.5,0,5.9,0,0,10730,55551,monviso_wide whole sign-off with --record at 9cf34bb: SIGNOFF PASS (28 passed); IR 1.81%; 126.74 mW; own checks passed; port compare 22 of 22 against release 1.4 with named reads of GEOMETRY bit 5
r53,c26a33d,signoff,16.0,0,4.0,0,0,10562,55266,monviso_1g25_lp_eco1 whole sign-off with --record at 4662af9: SIGNOFF PASS (30 passed); frozen 17 of 17; 0 cells changed; 5 nets; 111.80 mW; setup through the fix +74.9 ps; port compare 22 of 22 identical to release 1.4
r54,c26a33d,ci,,,,,,,,CI on a clean clone of 43f05d5 with an empty HOME on an idle machine: 10 min 20 s (steps 616 s); 19 passed 1 open (grade) 0 failed; the grade's start-fix lane (function with mutants 464 s) the longest
r55,c26a33d,release,22.5,0,5.9,0,0,10730,55551,release 1.5: make release on a clean clone of 0e7a7e6 with an empty HOME (8124 s): seven levels SIGNOFF PASS --release (29/31/29/31/29/31/29 checks) with own checks passed; 1.0 to 1.4 byte for byte; the two new levels and their packages as r52 and r53; 67 passed 1 open (grade's listed miss) 0 failed
r56,c26a33d,ci,,,,,,,,CI on a clean clone of 529a74d with an empty HOME on an idle machine after release 1.5 (every level in the released lanes): 8 min 30 s (steps 506 s); 19 passed 1 open (grade) 0 failed
r57,c26a33d,signoff,19.1,0,5.2,0,0,10557,55387,make signoff on a clean clone of f83e905 with an empty HOME (13176 s): six levels SIGNOFF PASS; grade FAIL on record (no row under monviso_1g25-added) with coverage open on its listed miss; 62 passed 0 open 1 failed; 7 layouts byte for byte as release 1.5; after recording the grade's figures (467a19c) its step reads SIGNOFF OPEN 28 passed open: coverage
r58,c26a33d,ci,,,,,,,,CI on a clean clone of 675be30 with an empty HOME: 14 min 46 s (steps 880 s); 19 passed 1 open (grade) 0 failed
