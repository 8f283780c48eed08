run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,notes
synth_first,2026-12-22,d06be34,synthesis,-0.48,,,,,2205176,22290,"estimated WNS at the slow corner; area with pads and SRAMs; LANES 3"
place_first,2026-12-22,5ce2937,global placement (legal),0.749,0,,,,436053,25329,"func and mbist, slow corner, ideal clocks; cell area without SRAMs"
scan_first,2026-12-22,d1548e9,scan stitch (legal),0.369,0,-0.713,,,434469,24925,"func, slow corner, ideal clocks; shift hold +0.245; quarter rule missed by 139 flops in group 3; scan shift simulation passed"
checks_first,2026-12-22,99543ae,final database (project checks),,,,,,487194,29613,"all seven project checks pass; hold cells 3.99%; shift skew 0.143 ns; shift IR 0.24% at 1.25x; area and count of standard cells without fillers"
route_first,2026-12-22,e730af7,clock tree,-0.886,-6.011,0.100,,,475690,,"func, slow setup and fast hold, estimates from extraction rules; misses are scan_out port paths; group skew under 0.08 ns, SRAM clocks 0.79 to 0.83 ns early; hold cells 1.35%"
route_first,2026-12-22,e730af7,global route,,,,5,,,,"5 Metal2 gcell edges over the reduced capacity at lane 2's upper band, all with free tracks"
route_first,2026-12-22,e730af7,detailed route,-0.906,-6.195,0.115,,0,488700,29804,"extracted, after routed repair; registers +2.164 ns, misses are scan_out port paths; sign-off hold +0.114 ns in all modes; no antenna faults; GDS density met"
signoff_first,2026-12-23,8f6d2cb,full sign-off,0.173,0,0.058,5,10290,479196,28608,"SIGNOFF FAIL: gatesim 1 run, crossings, electrical 23 pins, drc at bond pads, record"
signoff_second,2026-12-23,28fb5e7,full sign-off,0.312,0,0.082,5,10290,473094,28174,"SIGNOFF FAIL: crossings 1 bit, drc at bond pads, record"
drc_bondpad,2026-12-23,1ac468e,drc of the GDS,,,,,0,,,"kit deck: 10,290 bond-pad markers before, 0 after"
checks_final,2026-12-23,1ac468e,project checks,,,,,,473094,28174,"all pass: hold cells 1.72%, shift skew 0.168 ns, shift IR 0.21%"
signoff_final,2026-12-23,1ac468e,full sign-off,0.312,0,0.082,5,0,473094,28174,"SIGNOFF PASS, 30 checks"
signoff_record,2026-12-23,28fb5e7,full sign-off with --record,0.312,0,0.082,5,10290,473094,28174,"SIGNOFF FAIL on record only (pending row left in), drc open at the bond pads; wrote runs/signoff.csv"
ir_shift,2026-12-23,1ac468e,shift IR (project check),,,,,,,,"scripts at a102de0; activity from 128 frames of simulated shift on final.v, 99.86% of pins; core 11.57 mW; VDD 0.14%, VSS 0.16% at 1.25x (0.20%, 0.21% at the stated activity)"
signoff_clean_first,2026-12-23,7144726,make signoff (clean checkout),0.312,0,0.082,5,0,473094,28174,"SIGNOFF PASS, 30 checks, layout equal to 1ac468e; project checks ran on the stitched netlist (make rule fixed in 898681d)"
groute_overflow,2026-12-23,c4ce8b9,global route,0.319,0,0.041,1,0,471764,27904,"1 Metal2 gcell edge over the reduced capacity (4 before), beside a TopMetal1 strap at lane 1's upper band; detailed route 0 violations; setup +0.640 after route repair"
groute_stacks,2026-12-23,c4ce8b9,global route,-0.963,0,0.052,2,,476919,28131,"corner blockages and four-cut rail stacks: 2 edges, one Metal3 at lane 1's upper band; not kept"
groute_metal5,2026-12-23,c4ce8b9,global route,,,,5,,470485,28049,"corner blockages and Metal5 strap pitch of 16 rows: 5 edges; with four-cut stacks as well, 1; not kept"
power_peak,2026-12-23,69cc8a2,power and IR (sign-off checks),,,,,,,,"layout of 1ac468e; peak window 1,803 ns inside a run; 101.46 mW, 100% of pins annotated; IR VDD 0.390%, VSS 0.608% at 1x"
fill_density,2026-12-23,cdcf70a,GDS fill and DRC (layout of 1ac468e),,,,,0,,,"Activ 37.85% (35-55), GatPoly 17.79% (min 15), Metal2 windows 37.6-56.6% (25-75); every margin at least 2.8 points; DRC and LVS pass"
signoff_candidate_1,2026-12-23,5651574,make signoff (clean checkout),0.665,0,0.067,1,0,471780,27907,"SIGNOFF FAIL: crossings (SPI flop ends chain 7 at scan_out), electrical (4.5 ns slew on a net behind mbist_en), record; check-groute 1"
signoff_candidate_2,2026-12-23,ce7f0ba,make signoff (clean checkout),,,,4,,473283,28032,"stopped after electrical failed again (4.7 ns on the same net); crossing listed; check-groute 4"
signoff_candidate_3,2026-12-23,e1bca28,make signoff (clean checkout),0.714,0,0.032,7,0,477443,28526,"SIGNOFF FAIL on record only; a partial run with --record wrote runs/signoff.csv; check-groute 7"
release_1_0,2026-12-23,f35d942,make signoff and signoff --release (clean checkout),0.714,0,0.032,7,0,477443,28526,"SIGNOFF PASS in both runs, 30 checks; all project checks pass but check-groute (7 gcells); views written"
checks_bad_inputs,2026-12-23,8f77c91,project checks on bad inputs (layout of 1ac468e),,,,,,,,"every check failed on its bad input: xprop, mbist-sim, r8, hold-buffers, skew, utilization, scan-sim, shift-ir twice"
handoff,2026-12-23,313ddd7,hand-off views (layout of 1ac468e),,,,,,,,"every view written and read back; the three SPEF files share one RC model"
groute_seeds_1_1,2026-12-23,2384a73,global route and its repairs (flow's placement and seeds 2 to 5),0.643,0,0.100,0,,,28544,"overflow over seeds 0 0 0 16 0 with the read chain, band split 140:130, narrow rail stacks and spares; mean 5.2 before (narrower repair on release 1.0's RTL); runs/groute_overflow.rst"
release_1_1,2026-12-23,9202fde,make signoff and signoff --release (clean build of d1e670d; both runs repeated on 9202fde),0.783,0,0.075,0,0,474843,28545,"all project checks pass, check-groute among them; first runs failed only record (release 1.0's figures), which was then recorded; views written; every check failed on its bad input"
release_1_1_first,2026-12-23,9809158,make signoff (clean checkout; stopped during DRC),,,,0,,,,"crossings failed: the entry from SPI flops to scan_out matched no crossing, since no chain of this layout ends on an SPI flop; entry removed at d1e670d"
eco1,2026-12-23,1c812a3,ECO stage on the rebuilt release 1.1 base and sign-off of vcp_chip_eco1 (with --record),0.532,0,0.075,0,0,474843,28545,"SIGNOFF PASS (30 checks); 19 spare gates in clusters 6, 8, 9, 21; 45 nets rerouted; no cell added, removed, moved or resized; masks Metal1 to Metal5 and Via1 to Via4; every project check passes on the ECO layout; runs/eco1.rst"
release_1_2,2026-12-23,0572059,make signoff and signoff --release of vcp_chip and vcp_chip_eco1 (clean clone of 0572059),0.532,0,0.075,0,0,474843,28545,"SIGNOFF PASS for both configurations in the whole run and the release bars; check-base and check-masks pass; every project check passes on both layouts; views of both written, ECO GDS checksum equal to the judged one; every check failed on its bad input; runs/release_1_2.rst"
release_1_2_first,2026-12-23,a5a0a97,make signoff (clean clone; stopped after 7 min),,,,,,,,"no make rule for the spare stage's DEF, which CI's early sign-off now reads; rule added at 0572059"
compact_floorplan,2026-12-23,29504be,global route before the clock trees on five seeds; route stage on the flow's seed,0.899,0,0.157,0,0,478330,28252,"packed top tier, lanes 0 and 2 at 70 um from the core ends, split 140:130, density 0.70, no lane regions; gcells over before the tree 1 0 0 3 0 (seeds 1 to 5), placed WNS +0.51 to +0.86 ns; route stage 0 over; lane regions in three forms and other corner fixes worse; runs/compact_floorplan.rst"
compact_signoff,2026-12-23,d57d282,signoff run --record of vcp_chip_compact and its project checks,1.011,0,0.072,0,0,478330,28252,"SIGNOFF PASS (29 checks); every project check passes; figures recorded in runs/signoff.csv; runs/compact_signoff.rst"
compact_first,2026-12-23,83368a6,first full layout of the compact die: signoff run and project checks,1.011,0,0.072,0,0,478330,28252,"every sign-off check passed but record (no row yet); check-fill-density failed on GatPoly 1.31 points over its minimum; fixed by the compact fill tiles at 47d307d; runs/compact_first.rst"
release_1_3,2026-12-24,a4ef6b5,make signoff and signoff --release of vcp_chip vcp_chip_eco1 and vcp_chip_compact (clean clone of a4ef6b5),1.011,0,0.072,0,0,478330,28252,"SIGNOFF PASS for the three configurations in the whole run and the release bars; check-base and check-masks pass; every project check passes on the three layouts; views of all three written; every check failed on its bad input; figures of the compact die; runs/release_1_3.rst"
pad_power,2026-12-24,a4ef6b5,pad power by pad of the release_1_3 sign-off runs of vcp_chip_eco1 and vcp_chip_compact (make pad-power; no rebuild),,,,,,,,"pads 8.4524 against 10.1663 mW; scan_out[0] +2.094 mW (chain 0 ends on a flop at 33.8 M toggles/s), scan_out[5] -0.515, scan_out[4] +0.172, scan_out[3] -0.034; 54.45 pJ a toggle in the 10 pF board load in both; no layout fault; the scan outputs repeat chain-end flops in function (open); runs/pad_power.rst"
rebuild_upkeep,2026-12-24,0b8d2c6,"make eco-synth, gds, eco-gds and compact-gds on a clean clone",,,,,,,,"final.def of vcp_chip, vcp_chip_eco1 and vcp_chip_compact byte-identical to release_1_3 (SHA-256 d1e93a8a, 5e55512a, 2bccd8f5); GDS equal in every record but the BGNLIB and BGNSTR time stamps; no sign-off run"
eco2,2026-12-24,9839221,"ECO 2 stage, GDS, project checks and whole sign-off run with --record of vcp_chip_compact_eco2 (base: clean rebuild of 304a741 matching the compact fingerprint)",1.012,0,0.072,0,0,478330,28252,"SIGNOFF PASS, 30 checks; 8 spare MUX2s and 1 BUF4; 0 cells added, removed, moved or resized; 55 nets rerouted by sign-off's count, two clock root nets among them; 2 antenna jumpers; masks Metal1-5, Via1-4 only; power 103.44 to 93.45 mW, pads 10.17 to 0.18 mW; group 1 port skew 0.060 to 0.072 ns; runs/eco2.rst"
release_1_4,2026-12-24,5404145,make signoff and signoff --release of vcp_chip vcp_chip_eco1 vcp_chip_compact and vcp_chip_compact_eco2 (clean clone of 5404145),1.012,0,0.072,0,0,478330,28252,"SIGNOFF PASS for the four configurations in the whole runs and the release bars; make signoff exited 1 because its ECO 2 run was killed for memory (four runs at once), and that run passed when repeated alone with the same command in the same build; both fingerprints match; masks of both changes Metal1-5 and Via1-4 only; every project check passes on the four layouts; views of all four written; every check failed on its bad input; figures of ECO 2; runs/release_1_4.rst"
release_1_5,2026-12-24,46c0769,make signoff (memory queue) and make signoff-release of the four levels on a clean clone of 46c0769,1.012,0,0.072,0,0,478330,28252,"make signoff exit 0 in 117 min; SIGNOFF PASS for vcp_chip (30), vcp_chip_eco1 (31), vcp_chip_compact (30), vcp_chip_compact_eco2 (31) in the whole runs and the release bars; two runs at a time; whole-tree peaks 13.3, 14.4, 12.5, 13.5 GiB (bars 11.5, 12.7, 10.2, 11.0), project checks 2.4 GiB, machine 15 cores 47.2 GiB; the two changes 0.4 and 0.5 GiB over their budgets (raised in a220622); both fingerprints match; every project check passes; views written; antenna target and its bad input failed for a relative report path (fixed in 700945c); figures of ECO 2; runs/release_1_5.rst"
antenna,2026-12-24,a220622,make antenna (kit's antenna deck as shipped and stricter) and make check-bad-inputs on the GDS of the release_1_5 build,,,,,0,,,"0 markers on all 31 rules for vcp_chip, vcp_chip_eco1, vcp_chip_compact and vcp_chip_compact_eco2 in both forms; deck runs 710 to 948 s, 1.9 to 3.3 GB; bad input (floating gate on a 589 um Metal1 strip in ECO 2's GDS) fails both forms with 7 Ant.b markers at ratio 1359.9 against 200; check-bad-inputs exit 0; runs/antenna.rst"
release_1_5_budgets,2026-12-24,a220622,make signoff (memory queue with the revised budgets) on a clean clone of a220622,1.012,0,0.072,0,0,478330,28252,"make signoff exit 0 in 180 min (beside the antenna runs and CI); SIGNOFF PASS 30/31/30/31; whole-tree peaks 13.8, 14.6, 12.7, 13.3 GiB against budgets 14, 15, 13, 14; project checks 2.4 GiB; both fingerprints match; final DEFs unchanged; release bars, views and bad inputs not run on this clone; runs/release_1_5.rst"
release_1_5_d135de8,2026-12-24,d135de8,make signoff (memory queue with a220622's budgets) then check-bad-inputs and the four views targets on a clean clone of d135de8,1.012,0,0.072,0,0,478330,28252,"make signoff exit 0 in 120 min; SIGNOFF PASS 30/31/30/31; whole-tree peaks 13.9, 15.1, 12.6, 13.5 GiB against budgets 14, 15, 13, 14 (revision 2 0.1 GiB over, inside the margin); project checks 2.4 GiB; check-bad-inputs exit 0; four views exit 0; release bars and antenna runs lost when the machine was shut down; led to the budgets of 64a4e4b; runs/release_1_5.rst"
release_1_5_64a4e4b,2026-12-25,64a4e4b,"release 1.5: make signoff, make signoff-release, check-bad-inputs, four views targets and make antenna on a clean clone of 64a4e4b with an empty build folder",1.012,0,0.072,0,0,478330,28252,"make signoff exit 0 in 201 min; SIGNOFF PASS vcp_chip (30), vcp_chip_eco1 (31), vcp_chip_compact (30), vcp_chip_compact_eco2 (31) in the whole runs and the release bars; both fingerprints match; both mask comparisons pass; every project check passes; two runs at a time; whole-tree peaks 13.1, 14.9, 12.7, 13.3 GiB against budgets 15, 17, 14, 15 (bars 11.5, 12.5, 10.7, 11.0); project checks 2.4 GiB; machine 15 cores 47.2 GiB; check-bad-inputs exit 0; four views exit 0; make antenna exit 0 with 0 markers in both forms on the four GDS; figures of ECO 2; runs/release_1_5.rst"
antenna_64a4e4b,2026-12-25,64a4e4b,make antenna (kit's antenna deck as shipped and stricter) in the release run of 64a4e4b,,,,,0,,,"0 markers on all 31 rules for the four layouts in both forms; deck runs 1701 to 5031 s two at a time beside the sign-off runs and bars; bad input fails both forms with 7 markers; runs/antenna.rst"
antenna_pad,2026-12-25,7a38eac,antenna pad probe and the new bad input (second gate inside u_pad_mbist_done) on ECO 2's GDS of the release run of 64a4e4b,,,,,,,,"c2p island of u_pad_mbist_done up to Metal2: gate 3.66 um2, source/drain diffusion 4.50 um2; 2x500 um Metal2 strip on it (ratio 290) gives 0 markers in both forms on a clip; new bad input fails both forms with 14 markers on 2 nets, the pad's gate placed at u_pad_mbist_done/c2p on net _00992_ (ratio 1386.2); decks 3176 and 2942 s; run by hand, not yet in a whole check-bad-inputs; runs/antenna.rst"
p512_floorplan_first,2026-12-25,42455b4,global route of the stitched placement before the tree (derivative: split top tier with the gap region; middle and bottom tiers and band split as release 1.1),-0.494,-3.681,,983,,,,"flow's seed; Metal3 and Metal5 of lane 1's upper band full from x = 1700 to 2000 um; without the gap region 25 over and +0.137 ns but SPI slave and host interface mostly outside the gap; runs/p512_floorplan.rst"
p512_floorplan_seeds,2026-12-25,ba50040,global route of the stitched placement before the tree on five seeds (settings that stayed),0.047,0,,1,,,,"gcells over 1 0 0 0 1 (seeds 1 to 5; Metal3 in the pin row of lane 1's upper variable SRAM); placed WNS +0.047 to +0.125 ns; lane 1's variable SRAMs 400 um west; split 130 : 140; reference pin strip; runs/p512_floorplan.rst"
p512_route,2026-12-25,ba50040,detailed route of the flow's seed; GDS and views,0.386,0,0.069,0,0,479247,28665,"func slow setup and func fast hold after detailed routing; 0 gcells over on the repaired global routes; 0 antenna violations; hold cells 0.82%; 512-row SRAMs 1.24 to 1.28 ns ahead; shift skew at most 0.110 ns; read paths +1.17 to +1.26 ns after the tree; cell area after the clock tree stage; rebuilt at ba50040 with the same final DEF; check-fill-density fails Metal4 at 1.01 points of margin; runs/p512_floorplan.rst"
p512_signoff_first,2026-12-25,ba50040,whole sign-off run of vcp_chip_p512 on the routed layout with the kit's metal fill,0.457,0,0.074,0,0,486862,28665,"SIGNOFF FAIL only on record (no row in runs/signoff.csv yet); 29 checks passed; power 105.48 mW; IR 0.863% at 1x; pad power 0.146 mW; 46.9 min, peak 13.8 GiB; check-fill-density failed Metal4 at 1.01 points of margin, fixed by our own Metal3 and Metal4 fill at 4.8 um (4b12f78); runs/p512_signoff_first.rst"
p512_signoff,2026-12-25,4b12f78,whole sign-off run of vcp_chip_p512 with --record on the routed layout with Metal3 and Metal4 fill; make p512-check and p512-check-bad-inputs,0.457,0,0.074,0,0,486862,28665,"SIGNOFF PASS, 29 checks; figures as p512_signoff_first; goals bench_run_steps 512, pad power 0.146 mW, die area 6066252 um2; every project check passes (self-test 7702 cycles, hold cells 1.96%, shift skew 0.125 ns, shift IR 0.19%, fill margin 2.45); bad inputs fail as they must; antenna deck 0 markers as shipped and strict; memory not sampled; CI 23 min 41 s at 407b438; runs/p512_signoff.rst"
p512_release_bar,2026-12-25,b2169cd,release bar of vcp_chip_p512 (signoff run --release) on the layout of 4b12f78,0.457,0,0.074,0,0,486862,28665,"SIGNOFF PASS, 30 checks, record 22 of 22 figures within their bounds; 37.2 min, peak 11.8 GiB; runs/p512_signoff.rst"
scan_enable,2026-12-25,ff7066b,"check-scan-enable, scan-sim-timed and sign-off's timing group with --record on the five layouts, rebuilt byte-identical from 6dcff68",0.457,0,0.074,,,,,"sampled scan enable untimed before; after: hold at fast +0.428 (release 1.1), +0.439 (revision 2), +0.374 (compact die and ECO 2), +0.310 (derivative), setup at slow +36.93 to +38.95 with the two-period relation, -1.05 to -3.07 without it; timing group passes on all five; WNS and hold are the derivative's func figures"
scan_enable_signoff,2026-12-25,a917b49,"make signoff on a clean clone of a09d066 (layouts, project checks, five sign-off runs), check-bad-inputs and views; the four levels other than the derivative run whole again at a917b49 on the same build",0.457,0,0.074,0,0,486862,28665,"SIGNOFF PASS on all five levels (30, 31, 30, 31 and 30 checks): the first runs of release 1.1, revision 2, the compact die and ECO 2 failed crossings alone (spi_cs_n synchronizer in shift and capture), fixed by a test-mode crossing entry; every project check passes; peaks 13.7, 14.4, 12.8, 13.3 and 14.2 GiB; figures are the derivative's"
bist_edges_stage,2026-12-25,ee31fc0,"metal-only stage of the self-test edge fix on ECO 1's and on ECO 2's routed database, flow's extraction, func",0.568,0,0.076,0,0,,,"four runs on ECO 1's database: -1.592 (sources tapped at their roots), +0.040 (weak copy chosen by driver distance), +0.560 (nearest copy) and +0.568 ns (copies below fanout 8, bist_active through a spare BUF4); ECO 2 +0.889 ns; 24 spares each, 0 gcells over, 0 DRC, 0 antennas; runs/bist_edges.rst"
bist_edges_eco1_signoff,2026-12-25,4b72bb5,whole sign-off run of vcp_chip_eco1 with --record on the layout of ee31fc0,0.368,0,0.076,0,0,474843,28545,"SIGNOFF PASS, 30 checks; the earlier run on the third stage failed electrical (fanout 10 and 9) and record (setup 0.362 against 0.532); 96 nets rerouted against release 1.1, 43 spares used, mutants 29 of 30 and 19 of 20"
bist_edges_eco2_signoff,2026-12-25,4b72bb5,whole sign-off run of vcp_chip_compact_eco2 with --record on the layout of ee31fc0,1.012,0,0.072,0,0,478330,28252,"SIGNOFF PASS, 30 checks; the earlier run on the third stage failed electrical (fanout 10 and 9); 111 nets rerouted against the compact die, 33 spares used, mutants 29 of 30 and 19 of 20"
bist_edges_p512_signoff,2026-12-25,4b72bb5,whole sign-off run of vcp_chip_p512 with --record on its new layout with the fix in its RTL,0.509,0,0.092,0,0,482919,28728,"SIGNOFF PASS, 29 checks; the first run on this layout failed record alone (excepted endpoints 32574 against 32518, power 103.3 against 105.5 mW); mutants 27 of 30 (0, 19 and 26 survive) and 19 of 20; make p512-check passes"
bist_edges_frozen_stage,2026-12-26,d866ac8,"metal-only stage of the self-test edge fix on release 1.1's and the compact die's frozen routed databases, flow's extraction, func",0.683,0,0.076,0,0,,,"release 1.1 +0.693 -> +0.683 ns, compact die +0.899 -> +0.890 ns (hold +0.073); 24 spares each, 29 and 27 nets lost their wires, 0 gcells over, 0 DRC, 0 antennas; ECO 1 and ECO 2 rebuild byte for byte with the stage script taking its start by path; runs/bist_edges.rst"
bist_edges_release11_signoff,2026-12-26,d866ac8,whole sign-off run of vcp_chip with --record on release 1.1 with the fix,0.424,0,0.075,0,0,474843,28545,"SIGNOFF PASS, 30 checks; worst setup from the reset synchronizer through the fix's gates into status_fail (was +0.783 on a scan input port path); 54 nets rerouted against release 1.1, 24 spares used, mutants 28 of 30 (1 and 26 survive) and 19 of 20; every project check and both mask comparisons pass"
bist_edges_compact_signoff,2026-12-26,d866ac8,whole sign-off run of vcp_chip_compact with --record on the compact die with the fix,1.012,0,0.072,0,0,478330,28252,"SIGNOFF PASS, 30 checks; 56 nets rerouted against the compact die, 24 spares used, mutants 29 of 30 (1 survives) and 19 of 20; every project check and the mask comparison pass"
bist_edges_probe_requests,2026-12-26,4db1229,"RTL simulation probe of the fixed bench's requests behind a run (revision 2), edges of seq_busy, host_grant, bist_active and the enable synchronizer's first stage",,,,,,,,"BUSY clears on n + 269, the grant on n + 270, bist_active on e + 3: a waiting request is carried out when its run ends on e + 1 or earlier (the interface said e + 3); the bench's tries started one edge later than their messages said; runs/bist_edges.rst"
