run,rtl,mc_window,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc,std_area_um2,cells,note
synth-0617,RTL of 06:17,4,floorplan,,,,,,20038.6,161807,timing-driven global placement stopped after 6 min in its first virtual repair; signoff --early passed on its floorplan
synth-0627,RTL of 06:27,4,floorplan,,,,,,19726.5,156440,global placement stopped again in the same step
synth-0641,RTL of 06:39,2,floorplan,,,,,,15540.2,125368,global placement failed on get_nets -of_objects of a port (script fault)
place-trial-free-scan-en,6b59ac414f99,2,place,-50.0,-118445.7,,0.0985,,,,scan_en free for all repair; 16175 endpoints on scan_en paths
place-trial,6b59ac414f99,2,place,217.5,0.0,14.5,0.0985,,16938.9,129358,placement parasitics and ideal clocks; 481 slew violations on scan-input ties; utilization 51.4%
cts-first,6b59ac414f99,2,cts,170.8,0.0,-48.3,,,17874.0,135841,placement of 07:22; BUFx16f tree 292.5 to 343.2 ps; 13034 hold buffers and RSZ-0064 at 663 SRAM data inputs
cts-leaf,6b59ac414f99,2,cts,174.7,0.0,-2.3,,,17241.8,125923,chains reordered by leaf net and HB cells for hold; 3116 hold buffers (1.8% of cell area)
route-stalled,6b59ac414f99,2,global_route,,,,,,,,placement of 07:22 with scan_en unbuffered (18707 pins); stopped after 12 min in overflow iterations
route-first,6b59ac414f99,2,global_route,76.7,0.0,9.2,0,,17523.7,126641,placement of 07:55; slack on global routes after repair (hold at FF) with 822 more hold buffers; area and cells after CTS; no overflow (26.7% usage); a first attempt was stopped by a SIGTERM from outside; detailed routing not finished
route-detail,6b59ac414f99,2,detailed_route,76.7,0.0,9.2,0,41212,17523.7,126641,rerun of route-first in the build folder with 14 threads; first detailed pass 19.5 min at 45.8 GB with 41212 violations (mostly M2); stopped at 10:35 in the second pass; slack on global routes
place-freeze,3ebb023b77c9,2,place,215.7,0.0,14.1,0.0989,,,125211,RTL of commit 5e5e57e; frozen core 272.16 x 181.44 um at 48.33% starting utilization; placement parasitics and ideal clocks
cts-freeze,3ebb023b77c9,2,cts,83.5,0.0,2.1,,,,,placement of place-freeze; flops 289.3 to 344.6 ps and SRAM pins 321.6 to 352.1 ps at SS (placement parasitics); 3173 hold buffers; global routing stopped during repair for the next tree
clock-root,3ebb023b77c9,2,global_route,130.7,0.0,10.0,0,,,,single-load root buffer taken out and a BUFx24 at the clk pin; flops 290.3 to 337.7 ps after CTS repair; on global routes sinks 297.0 to 355.7 ps and port registers 308.2 to 335.5 ps; 3065 + 125 hold buffers; hold at FF
route-freeze,3ebb023b77c9,2,detailed_route,,,,0,0,,,tree of clock-root; 10 threads; clean after 7 passes in 73.5 min at 43.8 GB peak; M2 145353 um of 1028664 um; slack in signoff-first
signoff-first,3ebb023b77c9,2,signoff,109.3,0.0,-1.9,0,0,17619.1,127255,whole signoff run in func and shift: FAIL on structure (now allowed with reasons) slack (hold -1.9 ps at SS on scan_in[14]) and electrical (8 pins at 349 ps slew; scan_in[14] unbuffered); IR 1.94%; 109.0 mW; ECO repair stopped twice on DRT-1231 and is off
bench-won,b7861b6,2,bench,,,,,,,,testbench 15 of 15 runs pass; mutants 30 of 30 and 19 of 20 control; coverage 100% lines and 98.3% branches on the RTL with the won count cleared in reset
cts-branch,3ebb023b77c9,2,cts,,,,,,,,branch buffers for port registers below 308 ps on the tree of signoff-first: port registers 308.2-342.6 ps (mean 327.8); all sinks 286.8-342.6 ps (placement estimates)
route-memory,3ebb023b77c9,2,detailed_route,,,,,,,,first pass again on the global routes of route-freeze: glibc 41.0 GB at 10 threads; jemalloc 39.0 GB at 10 threads with memory returned between batches; first batch 21 GB at 6 threads
eco-trial,3ebb023b77c9,2,signoff,109.9,0.0,2.6,,,,,ECO on the filled database of signoff-first: 22 cells added and 41 nets rerouted with held wiring; signoff slack and electrical pass (hold -1.9 to +21.8 ps at SS; slew 8 pins over to none)
tree-gates,b7861b6,2,cts,201.7,0.0,8.1,,,,,rebuilt placement; gated branches latest: 356.9 ps after repair with ICGx1; 366.3 ps with ICGx4 and the tree legalized and held; skew 78.6 ps (placement estimates)
place-closure,b7861b6,2,place,259.7,0.0,,,,15534.1,125805,clean clone; synthesis 125805 cells; pins from the frozen pin table; 48.52% starting utilization; placement parasitics and ideal clocks
route-closure,b7861b6,2,detailed_route,154.1,0.0,33.1,0,0,,,global routing 29.55% with no overflow (hold +9.7 ps at FF); detailed routing clean after 8 passes in 71.6 min at 8 threads with jemalloc; peak 39331 MB
eco-closure,b7861b6,2,eco,149.0,0.0,4.9,,,,,40 pins over the slew limit before the ECO and none after; 8 cells added; 16 changed nets routed in two rounds (one held-net short released); 1381 s and 9111 MB
signoff-closure,b7861b6,2,signoff,149.0,0.0,4.9,0,2,17811.1,128654,whole signoff run in func and shift: FAIL on routing only (2 M2 corner-spacing violations from the ECO routing); 28 checks pass incl. slack electrical clocks frozen drc lvs ir; own checks: clock_tree (360.4 ps) and xprop fail
xprop-won-load,f1c53b0,2,synth,,,,,,,125297,four-state reset check on the synthesized netlist: b7861b6 FAIL (desc_ready X 283 of 300 cycles; won clear folded into the hold mux as QN & ~QN); won loaded every cycle PASS; bench 15/15 and coverage pass
eco-check,b7861b6,2,signoff,149.0,0.0,4.9,0,0,17811.1,128654,ECO routing checked by the router checker after each round (commit 000a774): round 2 found the 2 M2 corner-spacing misses and released 2 held nets; round 3 clean; eco 1923 s at 15.8 GB; signoff routing clean (failed only on the stale pending row); 28 checks pass
tree-delay,f1c53b0,2,cts,175.8,0.0,5.7,,,,,clock tree legalized before adjustment; 4 of 13 latency-balancing delay buffers ahead of the gates taken out; flops 291.4-342.5 ps at SS (was 287.7-366.3) and skew 51.1 ps; 3260 hold buffers (placement estimates)
signoff-release,f1c53b0,2,signoff,143.0,0.0,4.4,0,0,17751.7,128014,rebuilt from synthesis in a clean clone (flow 078043c); ECO in two passes (15 cells then 4 delay cells; -2.8 ps hold at FF closed); whole signoff run in func and shift: SIGNOFF PASS with 29 checks; route 4143 s at 39131 MB
bench-offer-off,4d992cb,2,bench,,,,,,,,release 1.1 patched copy: bench 12 of 12 runs pass; OFFER_OFF at 1 carries 100.13% at 90% uniform unicast in 21 cycles; mutants 30/30 and 19/20 (none drawn in the new logic); coverage 100% lines 98.3% branches
rebuild-release,f1c53b0,2,gds,143.0,0.0,5.3,0,0,,,make signoff in a clean clone of commit f43375e; every stage figure equal to signoff-release; 6_final.odb sha256 equal to release 1.0 (bc629b39); about twice the stage times (route 8008 s at 39173 MB); whole sign-off run not ended at the record
eco-offer-off-trial,8844b37,2,eco,142.7,0.0,-3.7,,1,,,ECO script on the rebuild's filled database (not a release): 84 cells of the change plus 5 enable buffers; 171 nets rerouted; routing round 1 2203 s at 14067 MB with one M2 short released into round 2; slack figures are the start database's
ci-time,14a1c3c,2,global_place,241.6,0.0,,,,,125297,clean .ci/run: 3010 s at 961efbb with its steps in turn; 2605 s at 00ccf58 and 2356 s at 14a1c3c with the function checks beside the flow; other runs busy on the machine in all three; same netlist and 3_1_gpl.odb; about 1280 s estimated on a quiet machine
gpl-profile,f1c53b0,2,global_place,241.6,0.0,,,,,,global placement of the rebuild's floorplan at 8 threads with time-stamped lines: 1273 s at 1869 MB; the two repair_design calls of timing-driven placement 520 s and 363 s; same 3_1_gpl.odb sha256 as the rebuild
gpl-profile-1,f1c53b0,2,global_place,241.6,0.0,,,,,,same stage at 1 thread: 1347 s (1344 s user); repair_design 535 s and 381 s; same 3_1_gpl.odb sha256; 8 threads save 74 s
eco-offer-off,cc717a4+605a7c2,2,eco,143.1,0.0,5.3,,0,,,release 1.1 ECO on release 1.0's final database: 89 cells added (84 of the change and 5 repair buffers); 171 nets with changed pins and 28 held nets released over 4 routing rounds; 7742 s and 14445 MB; two failed attempts first (changed nets and then a released net without guides); slack from the ECO's own extraction
signoff-offer-off,a1d5df8,2,signoff,143.1,0.0,4.1,,,17760,,release 1.1 third ECO attempt: recorded whole run stopped by the out-of-memory killer; release run SIGNOFF FAIL: routing and LVS shorts (held M2 wires over the two new scan flops); nets_rerouted 197 against the goal of 190; no record rows; equiv frozen bench slack drc pass
drt-proto,9593921,2,route,,,,,,,,router given the fourth attempt's logic database with held nets as ordinary routed nets: track assignment of every net of the block (650041 vertical and 480569 horizontal wires); stopped at its first pass
eco-offer-off-5,91499b1,2,eco,143.1,0.0,5.3,,0,,,release 1.1 fifth ECO attempt on release 1.0's final database: fourth attempt's logic database (89 cells added; 179 nets to route incl. 8 held nets over new cells); misses become keep-outs of the next round; 21 keep-outs; 4 held nets released over 6 routing rounds at 12 threads; routing stage 6731 s and 14632 MB; slack from the ECO's own extraction
signoff-offer-off-5,91499b1,2,signoff,143.1,0.0,3.8,,0,17760,128103,release 1.1 fifth ECO attempt: recorded whole run in func and shift SIGNOFF PASS (29 passed) and --release run SIGNOFF PASS (30 passed incl. record); goals cells_added 89 nets_rerouted 183 setup +143.1 ps at SS; own checks and hand-off checks pass
bench-release-1-2,f94e541,2,bench,,,,,,,,release 1.2 copy: sign-off bench 12 of 12 pass (reset_phases fails on release 1.1 copy); mutants 30/30 and 19/20; coverage 100% lines 98.3% branches; burst head supply passes at MC_WINDOW 2 and fails at 4 and 8 (HEADS 45.7 to 56.0 per slot at 8 with depth 4 against 38.9 to 46.0 with depth 2); enqueue at MC_WINDOW 2 equal to release 1.1 but for desc_ready gt_ce gt_we
eco-release-1-2,f94e541+b015975,2,eco,142.9,0.0,5.3,,0,,,release 1.2 ECO on release 1.1 rebuilt database (sha256 97837c56): 23 cells added (18 of the change and 5 scan-enable delay cells) 8 removed; 63 nets to route; 3 routing rounds (9 keep-outs 1 held net released) 2835 s 21268 MB; after the ECO extracted 11 pins over the slew limit on the running_next tree (desc_ready AND2 wires); script mended with a buffer per region copy and run again; slack from the ECO own extraction
eco-release-1-2-3,f94e541+625fbd3,2,eco,143.1,0.0,5.4,,0,,,release 1.2 ECO third start on release 1.1 rebuilt database: 31 cells added (18 of the change 8 BUFx4 at the region copies of running 5 scan-enable delay cells) 8 removed; 71 nets to route; 3 routing rounds (11 keep-outs 1 held net released) 2679 s 20087 MB; after the ECO extracted 0 slew and 0 capacitance misses; slack from the ECO own extraction
bench-release-1-2-readahead,3e25610,2,bench,,,,,,,,release 1.2 copy with prefetch read-ahead: burst HEADS check 0 of 96 snapshots short at MC_WINDOW 2 4 8 (22 and 19 short at 4 and 8 before); burst run still fails at 4 and 8 on grant checks (matcher: HEADS 8 over MC_GRANTS at 4; 48 IM-slots granted 7 of 8 at 8); enqueue at MC_WINDOW 2 equal to release 1.1 but for desc_ready gt_ce gt_we
signoff-release-1-2,e1e8179+3e25610,2,signoff,143.1,0.0,2.7,,0,17762,128126,release 1.2 on the third start layout: recorded whole run SIGNOFF PASS (29 passed) with the patch of f94e541; --release runs SIGNOFF PASS (30 passed incl. record) with the patches of f94e541 and 3e25610 (of record); goals cells_added 31 nets_rerouted 80 setup +143.07 ps at SS; hold +2.7 ps shift FF from scan_en; own checks pass; hand-off checks pass
rebuild-signoff,10f2ee6,2,signoff,143.0,0.0,4.4,,0,,,whole --release runs of releases 1.0 and 1.1 on the clean-clone rebuilt databases: SIGNOFF FAIL on files the layout stages do not write (1.0: 28 passed, drc lvs without GDS; 1.1: 24 passed, gatesim size equiv drc lvs record without synthesis and GDS); after make gds eco-synth eco-gds the failed checks pass with --only (2 and 6 passed)
bench-release-1-3,release 1.2 RTL + bench patch,2,bench,,,,,,,,release 1.3 bench on release 1.2 copy: 12 of 12 runs pass with every FIGURE unchanged; the CREDIT_ERR clear fault passes release 1.2 bench and fails the credits run of release 1.3 (also as [[fault]] in the faults check); mutants 30 of 30 and 19 of 20; coverage 100% of 823 lines and 98.3% of 301 branches; whole sign-off run not run
signoff-release-1-3,4a56528+b53c1d8,2,signoff,143.1,0.0,2.7,,0,17762,128126,release 1.3 (bench only) on release 1.2 rebuilt layout: first --record run with [frozen] start = the final layout SIGNOFF FAIL 28 passed (frozen goals); with [frozen] against release 1.1 database --record run SIGNOFF PASS 30 passed and --release run SIGNOFF PASS 31 passed (record 26 of 26); cells_added 31 nets_rerouted 80 setup +143.07 ps at SS; power 109.6 mW (HWDATA noise in workload run); planted CREDIT_ERR fault caught at cycle 5121; own checks pass
