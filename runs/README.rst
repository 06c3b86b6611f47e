Runs
====

Each row is one run of the flow on the full RTL. A record beside this file
tells what a run decided. Timing is the slow corner (SS, 0.63 V, 100 C) with
scan flops, clock gates, 5% OCV and uncertainty in, from the flow's own
estimate after placement; hold is not judged before the clock tree. Figures
that rest on the fakeram views are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - synth-1
     - 5c53801
     - synthesis at depths 4 and 3
     - not timed
     - not timed
     - not judged
     - not run
     - not run
     - 38,086 (depth 3, Liberty)
   * - place-1
     - 5c53801
     - global placement, stopped in legalization
     - not reached
     - not reached
     - not judged
     - not run
     - not run
     - 40,266 at floorplan
   * - place-2
     - 5c53801
     - detailed placement
     - -1,130
     - -3,371
     - not judged
     - not run
     - not run
     - 43,480
   * - place-3a
     - 5c53801
     - detailed placement
     - -1,047
     - -2,974
     - not judged
     - not run
     - not run
     - 44,238
   * - place-3b
     - 5c53801
     - detailed placement
     - -1,258
     - -3,846
     - not judged
     - not run
     - not run
     - 44,147
   * - place-3c
     - 5c53801
     - detailed placement
     - -882
     - -2,680
     - not judged
     - not run
     - not run
     - 44,308
   * - place-4
     - 01980cf
     - detailed placement
     - -530
     - -516
     - not judged
     - not run
     - not run
     - 45,698
   * - place-5
     - 246543c
     - detailed placement
     - -336
     - -88
     - not judged
     - not run
     - not run
     - 47,364
   * - cts-1
     - 8d45c66
     - clock tree and repair (trial netlist)
     - -697
     - -2,375
     - met at SS and FF
     - not run
     - not run
     - not read
   * - place-6
     - 246543c
     - detailed placement
     - -366
     - -103
     - not judged
     - not run
     - not run
     - 47,568
   * - place-7a
     - 494d611
     - detailed placement
     - -513
     - -228
     - not judged
     - not run
     - not run
     - not read
   * - place-7b
     - c9dcf5c
     - detailed placement
     - -526
     - -104
     - not judged
     - not run
     - not run
     - not read
   * - place-7c
     - bef5bfc
     - detailed placement
     - -385
     - -194
     - not judged
     - not run
     - not run
     - not read
   * - place-7d
     - bef5bfc
     - global placement, timing-driven, stopped after 2 hours
     - not reached
     - not reached
     - not judged
     - not run
     - not run
     - not read
   * - full-1
     - 868c5ab
     - global routing of place-6, stopped in repair
     - -207 after the tree
     - -70.6 after the tree
     - met at SS and FF after the tree
     - 8,312 after five rounds
     - not run
     - 25,284 after the tree
   * - place-8
     - 5d5d808
     - detailed placement
     - -279
     - -28.4
     - not judged
     - not run
     - not run
     - not read
   * - place-9a
     - 97e9095 and wider west channel
     - detailed placement
     - -619
     - -44.1
     - not judged
     - 9,912 first pass (probe)
     - not run
     - 46,942
   * - place-9b
     - 97e9095 and channels at 15% and 25%
     - detailed placement
     - -480
     - -33.4
     - not judged
     - 3,251 first pass (probe)
     - not run
     - 46,949
   * - full-2
     - eb73d0e to a8b4221
     - global routing; detailed routing stopped (DRT-0510, then DRT-0255)
     - -198 at global route
     - not read
     - FF -9.3 ps on 45 endpoints at global route
     - 16 after ten rounds
     - not reached
     - 47,216 placed; 24,398 cells after the tree
   * - place-10a
     - 1fa0334
     - detailed placement
     - -356
     - -33.6
     - not judged
     - not run
     - not run
     - 48,892
   * - place-10b
     - 323254e
     - detailed placement
     - -526
     - -67.3
     - not judged
     - not run
     - not run
     - 48,900
   * - place-10c
     - 73e709f
     - detailed placement
     - -560
     - -12.3
     - not judged
     - not run
     - not run
     - 49,248
   * - place-10d
     - 0e18643 (RTL freeze)
     - detailed placement
     - -509
     - -21.5
     - not judged
     - not run
     - not run
     - 49,449
   * - place-10e
     - e4d09eb
     - detailed placement
     - -756
     - -28.9
     - not judged
     - not run
     - not run
     - 49,561
   * - place-10f
     - 5b92587
     - detailed placement
     - -476
     - -60.2
     - not judged
     - not run
     - not run
     - 49,520
   * - full-3
     - 60e5699
     - GDS and views; full sign-off started, not finished
     - -290 after extraction
     - not read
     - SS -6.5 ps (8), FF -22.4 ps (80) after extraction
     - 23 after ten rounds
     - 6,346
     - 24,431 cells after the tree
   * - full-4
     - 459e098 (RTL freeze)
     - GDS, views and a whole sign-off verdict (FAIL)
     - -308 after extraction
     - -20.8 after extraction
     - FF -7.0 ps (48), SS met, after extraction
     - none
     - 5,360
     - 27,137 in standard cells after the tree
   * - place-11a
     - 0a834e9
     - detailed placement
     - -619
     - -33.0
     - not judged
     - not run
     - not run
     - 49,419
   * - place-11b
     - 0a834e9
     - setup repair on place-11a's database (probe)
     - -141
     - -0.42
     - not judged
     - not run
     - not run
     - 49,407
   * - place-11c
     - not committed (report RTL, one report region)
     - detailed placement
     - -448
     - -40.4
     - not judged
     - not run
     - not run
     - 49,323
   * - place-11d
     - not committed (report RTL, two sized report regions)
     - detailed placement with setup repair
     - -25
     - -0.14
     - not judged
     - not run
     - not run
     - 49,789
   * - place-11e
     - not committed (as place-11d, one region)
     - stopped in setup repair
     - not reached
     - not reached
     - not judged
     - not run
     - not run
     - not reached
   * - place-11f
     - 0529062
     - detailed placement with setup repair
     - -2.7
     - -0.02
     - not judged
     - not run
     - not run
     - 49,450
   * - grt-11f
     - 0529062
     - clock tree, its repair and global routing from place-11f
     - -81 at global route (-47.6 after the tree)
     - not read
     - met at SS; FF -10.2 ps (86) at global route
     - none
     - not run
     - 27,193 in standard cells after the tree
   * - route-11f
     - 0529062
     - detailed routing from grt-11f
     - not timed
     - not timed
     - not judged
     - none
     - 3,946
     - 27,193 in standard cells after the tree
   * - size-1
     - 25aee6f
     - sign-off lock and size checks on the synthesis of place-11f
     - not timed
     - not timed
     - not judged
     - not run
     - not run
     - 145,033 cells, 133,706 without buffers and ties; size passed
   * - fp2
     - 25aee6f with wider channels (scratch)
     - global routing after the tree
     - -45.6 at global route (+0.05 placed, -10.0 after the tree)
     - not read
     - FF -13.3 ps (73) at global route
     - 36 (region adjustment underflow)
     - not run
     - 26,705 in standard cells after the tree; floorplan check failed (60.4%)
   * - fp2b
     - as fp2, global routing without the reservation
     - global routing
     - -30.2 at global route
     - not read
     - FF -5.9 ps (30) at global route
     - none
     - not run
     - as fp2
   * - ecosmall
     - 25aee6f, probe script on route-11f's database
     - 101 hold buffers, incremental detailed route
     - not timed
     - not timed
     - not judged
     - not run
     - 3,354 (3,946 before)
     - not read
   * - fp3
     - 25aee6f with channels of 23 and 17 um (scratch)
     - detailed placement with setup repair
     - -70.7 (3 endpoints)
     - -0.18
     - not judged
     - not run
     - not run
     - floorplan check passed, densest channel 54.9%, 55.7% placed
   * - full-5
     - d08a2ea, make gds at 12 threads
     - detailed routing, stopped in round 13 of at most 25
     - -2.72 placed, -51.2 after the tree, -101.2 at global route
     - -0.02 placed
     - FF -10.2 ps (87) at global route
     - none
     - 1,357 after round 12 (4,106 after round 4; route-11f 3,946)
     - not read
   * - full-6
     - 4180921, make route at 12 threads
     - detailed routing, 25 rounds
     - -100.0 at global route
     - not read
     - FF -15.3 ps (77) at global route
     - none
     - 4
     - not read
   * - grtp1
     - full-5's tree, probe script
     - global routing, adjustment 0.15 on M3, M5 and M7
     - not read
     - not read
     - not read
     - none
     - not run
     - mouth rows unchanged (M3 425 of 428)
   * - grtp2
     - full-5's tree, probe script
     - global routing, region adjustment 0.25 on M3, M5 and M7 at the mouths
     - not read
     - not read
     - not read
     - 103 (GRT-0114 underflow, 227 times)
     - not run
     - not kept
   * - grtp3
     - full-5's tree, probe script
     - global routing, region adjustment 0.3 on M3 and M5 at the mouths
     - not read
     - not read
     - not read
     - none
     - not run
     - no underflow; mouth rows unchanged (M3 426 of 428)
   * - post2
     - a8e909f, make post at 12 threads on full-6's database
     - repair, then incremental detailed routing stopped at 60% of its first round (DRT-1231)
     - -120.2 extracted before repair, -0.38 by the repair's estimate
     - not read
     - FF -17.1 ps (130) extracted before repair, +5.0 ps by the repair's estimate
     - none
     - 26,300 at 60% of round 0, stopped
     - 3,986 cells added, 2,349 resized
   * - post3
     - b6947e1 and 226b671, make post at 12 threads on full-6's database
     - repair as post2, then every signal net routed again in detail; stopped after round 9 as not converging
     - not read
     - not read
     - not read
     - not run (old guides and the repair's incremental guides)
     - 2,939 after round 9 (full-6: 289 after round 7), 2,925 of 3,231 at bank 1's east mouth after round 5
     - 3,986 cells added, 2,349 resized
   * - post4
     - b422a3d, make route and make post at 12 threads, from synthesis
     - repair with repair cells kept out of the mouths, global and detailed route of every net, finish
     - -34.8 extracted (flow.sdc; 86 endpoints), -57.4 at global route
     - -0.86 extracted
     - FF -8.8 ps (30) extracted, scan inputs
     - none
     - 4 after 25 rounds, M3 spacing to rails beside bank 1's east mouth
     - 198,967 cells, 50,405 um2, 57%
   * - f7
     - b422a3d, 5_route.odb of post4's build, finished in a folder of its own
     - sign-off of clocks, ir and macros on the unrepaired routed database
     - not read
     - not read
     - not read
     - none
     - 4
     - ir passes (VDD 1.50%, VSS 1.92%), macros pass; clocks stopped unfinished
   * - post5
     - ce47966, make fix at 12 threads on post4's build
     - last fix: repair on post4's extraction, leaf clock buffer raised, every net routed again in detail on its guide; finish
     - -86.7 extracted (48 endpoints); the repair's estimate -3.4
     - -0.95 extracted
     - met at SS and FF (+3.9 ps at FF) extracted
     - GRT-0115 in the incremental route of 2,553 touched nets
     - 0 after 17 rounds (57 min 34 s, 27.0 GB)
     - 199,906 cells, 679 rule misses; sign-off's routing and clocks checks pass
   * - post6
     - eed72d3, make fix at 12 threads on post4's build
     - last fix: every net routed globally, repair on the global routes' parasitics, every net routed again in detail; finish
     - -21.4 extracted (flow.sdc, scan_en path), core_clk -16.6 (5 endpoints); the repair's estimate +3.9
     - -0.23 extracted
     - met at SS and FF (+1.6 ps at FF) extracted
     - none at the global route of every net, none in either incremental route
     - 2 after 25 rounds (1 h 22 min 55 s, 26.7 GB), an M3 short and a spacing miss to VDD beside bank 1's east mouth
     - 200,368 cells, 53 rule misses
   * - mend1
     - acf7fff (the mend's first pass, flow/mend.tcl), make mend at 12 threads on post6's build
     - mend, first pass: extraction, a BUFx12 repeater on the macro clock branches of banks 0 to 2, repair on the extraction, incremental route of the 498 touched nets; finish
     - core_clk -2.2 extracted (4 endpoints; flow.sdc scan_en path -21.3); the repair's estimate +5.2
     - -0.005 extracted (core_clk)
     - met at SS and FF (+4.3 ps at FF) extracted
     - none in the incremental route
     - 1 after 25 rounds (32 min 57 s, 27.2 GB), the M3 spacing miss of _076026_ to a VDD via stack at post6's spot
     - 200,578 cells, 21 rule misses (worst 112.4 ps)
   * - mend2
     - acf7fff, make mend at 12 threads on mend1's build
     - mend, second pass with repair_design at a 15 ps margin (347 buffers), 71 driver buffers, the cell beside the lasting violation moved, incremental route of 887 nets; finish
     - core_clk -104.3 extracted (16 endpoints; flow.sdc scan_en path included, 39); the repair's estimate +8.1
     - -0.82 extracted (all groups)
     - met at SS and FF (+4.4 ps at FF) extracted
     - none in the incremental route
     - 0 after 7 rounds (25 min 42 s, 26.8 GB)
     - 201,009 cells, 58 rule misses (worst 370.6 ps, wire buffers legalized out of bank 1's mouths)
   * - mend3
     - fc6824c (the second pass without repair_design), make final at 12 threads on mend1's build
     - mend, second pass: 129 drivers to SLVT, 16 BUFx6f at drivers, setup by Vt, upsizing and pin swaps, 13 hold buffers, the cell beside the lasting violation moved, incremental route of 90 nets; finish
     - core_clk +1.85 extracted (flow.sdc scan_en path -8.4, not timed at sign-off); the repair's estimate +8.1
     - 0 (core_clk)
     - met at SS and FF (+5.0 ps at FF) extracted
     - none in the incremental route
     - 4 after 25 rounds (40 min 3 s, 26.9 GB), all on _076292_ at the VDD via column at x 196 um
     - 200,607 cells, 0 rule misses
   * - mend4
     - fc6824c, make mend at 12 threads on mend3's build
     - steer: _076292_ routed again globally with M3 at a fifth of its capacity around its 4 violations, then in detail; finish
     - as mend3 (core_clk +1.85 extracted)
     - 0 (core_clk)
     - met at SS and FF (+5.0 ps at FF) extracted
     - none in the incremental route
     - 0 after 12 rounds (24 min 42 s, 27.2 GB)
     - 200,607 cells, 0 rule misses; whole sign-off mend4b (ed2f694 database, 5fc4cc4 configuration): SIGNOFF PASS, setup SS +1.9 ps, hold FF +5.0 ps, no pin over 100 ps
   * - eco1
     - ed2f694, make build/eco/5_eco_repaired.odb at 2 threads on mend4's finished database
     - ECO revision, repair step only: 6,014 drivers to SLVT, 1,636 BUFx6f at drivers, 547 hold buffers at 10 ps of uncertainty; not routed
     - +6.6 in the repair's estimate (new nets without wires)
     - not read
     - +3.0 ps at FF with 10 ps of uncertainty, in the repair's estimate
     - not run
     - not run
     - 202,790 cells (2,183 added, 1.09% of the base's instances), 13 pins over 75 ps in the estimate
   * - eco2
     - ccfecb9, the repair step at 2 threads again, then make eco at 12 threads on mend4's finished database
     - ECO revision: repair as eco1; incremental detailed route of the touched nets, stopped in round 2 on DRT-1231 at an untouched scan input
     - +6.6 in the repair's estimate
     - not read
     - +3.0 ps at FF with 10 ps of uncertainty, in the repair's estimate
     - not run
     - 5,885 after round 1, then stopped (28 min 44 s, 27.2 GB)
     - 202,790 cells; 19,854 nets without wires after the repair, 4,339 counted by the stage
   * - eco3
     - 9095103, repair at 2 threads (database as eco2's), make eco eco-final eco-gds at 12 threads
     - ECO revision: every data net routed again along its guide (184,106), the clock network's 804 routed nets kept; finish and GDS
     - core_clk -12.3 extracted, flow's view (7 endpoints; u_ingress.fifo_read_reset to group_waiting[0])
     - not read
     - met at SS and FF with the flow's 5 ps (+5.4 ps at FF)
     - none in the route
     - 4 after 25 rounds (1 h 2 min, 26.9 GB): two at the VDD via column at x 195.9 um, two at bank 1's data2 macro edge
     - 202,790 cells, 9 pins over 100 ps (worst fanout_138384_0_1158/A 119.7 ps)
   * - eco4
     - 0f33bc6, repair at 2 threads, make build/eco/5_eco.odb at 12 threads, on mend4's finished database
     - ECO revision, first round: Vt swaps before the incremental global route opens (6,014 drivers), 1,597 driver buffers and 549 hold buffers inside it, 4,265 nets rerouted in the router's incremental mode, retried twice past DRT-1231 at SDFHx1 scan inputs
     - core_clk -14.0 extracted, with the revision's constraints (9 endpoints)
     - not read
     - +1.78 ps at FF with 10 ps of uncertainty
     - none in the route
     - 0 after 9 rounds in the third attempt (26 min 55 s, 27.2 GB; 22 min each for the two stopped attempts)
     - 202,753 cells (2,146 added); 281 pins over 75 ps at SS, worst _194904_/A 185.4 ps
   * - eco4 mend
     - db66811, second round on the first round's extraction (mend a, with buffers ahead of the setup repair, stopped before its route)
     - ECO revision, second round: 63 Vt swaps, 6 upsized, 59 driver buffers, 21 hold buffers, 167 nets rerouted
     - core_clk -22.8 extracted, flow's view (8 endpoints): a fourth BUFx6f in a row on the worst path
     - not read
     - +8.0 ps at FF with the flow's 5 ps
     - none in the route
     - 0 after 7 rounds (23 min 45 s)
     - 202,833 cells; 117 data pins on 15 nets over 75 ps at SS, worst _221596_/A 119.4 ps (own count)
   * - eco4 trim
     - da72f1b, third round on the second round's extraction, then eco-final and eco-gds
     - ECO revision, third round: 4 stacked ECO buffers removed, 17 buffer drivers of slow nets made BUFx12f, 38 nets rerouted; finish and GDS
     - core_clk +4.8 extracted, flow's view (u_ingress.group_waiting[12])
     - not read
     - +8.0 ps at FF with the flow's 5 ps
     - none in the route
     - 0 after 6 rounds (22 min 39 s, 27.0 GB)
     - 202,829 cells; at 100 ps _221596_/A 107.95 ps and the bank 0 clock gate's CLK 100.15 ps
   * - eco4 sign-off
     - db66811, signoff run signoff/starogard_eco.toml -j 14 on eco4 trim's finished database (1 h 52 min)
     - ECO revision, whole sign-off: SIGNOFF FAIL on a stale pending row (routing, every item passed); open electrical (slew), record; 27 passed
     - core_clk +4.8 at SS (func), shift +622.3
     - not read
     - +3.0 ps at FF, +7.5 at TT, +12.8 at SS with 10 ps of uncertainty, both modes
     - none in the route
     - routing, drc and lvs pass
     - 2,222 added, 2 moved (1.11%, ECO COUNT PASS); 30 pins over 75 ps at SS (17 data, 13 clock); IR 1.85%, 193.9 mW
   * - eco5 repeat
     - f477b46, fourth round on the third round's extraction, then eco-final and eco-gds
     - ECO revision, fourth round: 1 buffer driver made BUFx12f, 5 BUFx12f repeaters halfway to the far slow pins, 14 nets rerouted; finish and GDS
     - core_clk +2.6 with the revision's constraints on the round's extraction; -8.2 in the flow's view (u_age.tod_hold[2]/SE, a scan-enable path that only the flow's constraints time)
     - not read
     - +3.0 ps at FF with 10 ps of uncertainty
     - none in the route
     - 0 after 6 rounds (22 min 12 s, 26.9 GB)
     - 202,834 cells; 0 data pins over 75 ps at SS, TT and FF (own count); the bank 0 clock gate's CLK 100.15 ps at SS
   * - eco5 clear
     - f477b46, fifth round on the fourth round's extraction, route, obstructions off, finish; taken out of the chain
     - ECO revision, fifth round: 79 nets off the two tracks either side of clknet_1_1_0_core_clk, 322 obstructions, rerouted on their old guides
     - -4.6 in the flow's view
     - not read
     - -3.8 ps at FF on 55 endpoints with 10 ps of uncertainty: the bank 0 gated clock 6.8 ps earlier
     - none in the route
     - 0 after 3 rounds (20 min 36 s, 27.1 GB)
     - clock net 38.23 to 29.29 fF of wire; clock gate CLK under 100 ps (worst clock pin 89.4 ps); round dropped
   * - rebuild-1
     - 8fdfb80, a second clean checkout with its own build folder: make place (FLOW_THREADS 6), then make build/flow/5_1_grt.odb and build/flow/5_route.odb (12 threads, pinned)
     - base revision from synthesis to detailed route, beside eco5's rounds and CI at lower priority
     - as place-11f and grt of mend4's chain
     - as those
     - not judged
     - none
     - not run
     - 3_place.odb and 5_1_grt.odb equal byte for byte to the build that mend4 came from; 4_cts.odb differs: the tree repair's detailed placement mirrored 90,391 cells against 90,394 (HPWL 1,501,738.7 um against 1,501,739.4), and the global-route stage's database came out the same all the same; the detailed route (25 rounds, 4 violations left as before, 1 h 17 min 31 s, 26.3 GB) gave 5_route.odb equal byte for byte as well
   * - eco5 sign-off
     - f477b46 with the fifth round out of the chain, signoff run signoff/starogard_eco.toml -j 14 on eco5 repeat's finished database (1 h 53 min)
     - ECO revision, whole sign-off: SIGNOFF OPEN, 28 passed; open electrical (slew: clock-network pins only, 13 at SS) and record
     - core_clk +2.6 at SS (func), shift +622.3
     - not read
     - +3.0 ps at FF, +7.5 at TT, +12.9 at SS with 10 ps of uncertainty, both modes
     - none in the route
     - routing, drc and lvs pass
     - 2,227 added, 2 moved (1.11%, ECO COUNT PASS); 0 data pins over 75 ps; bank 0 clock gate CLK 100.15 ps at SS; IR 1.85%, 193.95 mW
   * - reset probes
     - the commit that adds runs/reset-1.rst; the reset stage's edit on a copy of rebuild-2's 3_place.odb, then signoff run --only crossings, equiv and rtl on it, and the scan shift
     - placed database with the shared second stage, not routed
     - not read
     - not read
     - not read
     - not run
     - not run
     - crossings: the frozen synchronizer fails the reset scheme, the edited one passes 7 of 7; equiv against the frozen synthesis with the same edit passes (against a resynthesis of the RTL, 1 register undecided); rtl passes, 16 dispatcher hash points on random cycles; scan shift PASS, chain 5 at 2,133 flops
   * - rebuild-2
     - the commit that adds runs/reset-1.rst, on a new machine with an empty build folder: make place (FLOW_THREADS 6), then make mend (12 threads, pinned)
     - base revision from synthesis on, to be continued from its stamps: reached the post-route stage's detailed route; the fix, mend, reset stage, finish and sign-off have not run
     - place -2.72, as place-11f
     - place -0.02, as place-11f
     - not judged
     - none
     - first detailed route: 4 violations after 25 rounds, the same count at every round that full-6 recorded (289 at round 7), 2 h 40 min beside CI and probes, 26.7 GB
     - 1_synth.v the same after a second synthesis
   * - ir probe
     - the same commit; rebuild-2's 5_route.odb finished in a folder of its own (flow/finish.tcl at 4 threads), then signoff run --only power,ir at SS
     - power and IR drop of the first detailed route
     - not read
     - not read
     - not read
     - none
     - 4 router violations
     - 194,981 cells; power 173.6 mW at SS (macros 78.1); IR FAIL on VSS 2.15% (13.6 mV) at the top-left corner, 62 pins over 12.6 mV, all in the west strip and top row; VDD 1.61% (runs/ir-1.rst)
   * - ir probe m8
     - the same commit; the ir probe's finished database with a second VDD and VSS pair of M8 straps in each period and their vias (27 straps and 891 vias a net), then signoff run --only power,ir at SS
     - power and IR drop of the first detailed route with the M8 mend
     - not read
     - not read
     - not read
     - none
     - 4 router violations; drc and lvs of the added metal not run
     - IR PASS: VSS 1.72% (10.8 mV), VDD 1.23%; power 173.6 mW (runs/ir-1.rst)
   * - rebuild-3
     - d5d7142, on a new machine with an empty build folder: make final (synthesis and placement at FLOW_THREADS 6, later stages at their pinned counts), continued from its stamps with the flow of 2e37727
     - base revision from synthesis on, with two M8 pairs in each period in the power-grid stage, through the mend, the reset stage and the finish; the mend's first route stopped once on DRT-1231 and ran again with that pin's net
     - place -2.72, as place-11f; finish -23.2 on u_dispatch.g_bank[0].slot[1][128]
     - place -0.02, as place-11f
     - finish +4.98 ps at FF
     - none
     - first detailed route 7 after 25 rounds (1 h 0 min 29 s); post route 2; fix route 1; every later route 0
     - 55 M8 straps a net; all grid shapes connected; finish: u_bank0.u_clock_gate.u_icg/CLK 105.4 ps at SS (runs/rebuild-3.rst)
   * - close1
     - 77fb60c, on rebuild-3's reset stage: the close stage (52 cells to SLVT, a BUFx12 before bank 0's clock gate), finish, GDS, views, then signoff run signoff/starogard.toml -j 14 --record
     - the base's finished database and its whole sign-off run
     - finish +2.1 (core_clk); sign-off +2.1 at SS (func)
     - not read
     - -1.47 ps at FF on 17 scan inputs, both modes (sign-off's slack fails)
     - none
     - 0 (close route: 0 after 2 rounds)
     - sign-off: slack FAIL (hold FF -1.47 ps, 17 endpoints); SIGNOFF FAIL, 27 checks passed (crossings, electrical, routing, drc, lvs, power, ir at SS: VSS 1.64%, VDD 1.23%, equiv, rtl, clocks, sdc among them), 6 not applicable; 174.66 mW (runs/rebuild-3.rst)
   * - hold1
     - f20d1f7, on close1's close stage: the hold stage (105 hold buffers, route of 210 nets), finish, GDS, views, then signoff run signoff/starogard.toml -j 14 --record (2 h 3 min) and the own checks of make signoff
     - the base's finished database and its whole sign-off run
     - finish +2.09 (core_clk; the flow-only scan_en path into u_age.tod_hold[2] SE -9.1); sign-off +2.09 at SS (func), shift +621.5
     - not read
     - +4.93 ps at FF, +7.92 at TT, +12.80 at SS, both modes; own count at 10 ps: 0 endpoints at SS, 1 at FF (-0.1 ps) against 6,022
     - none
     - 0 (hold route: 0 after 4 rounds, 21 min 30 s)
     - SIGNOFF PASS, 28 passed, 6 not applicable (crossings with the core reset under scheme reset, electrical with the worst pin 97.8 ps, ir at SS: VSS 1.64%, VDD 1.23%, power 174.66 mW, drc, lvs, routing, slack); own checks pass: bank bench, 16 chains, four-state reset, targets, hold count (runs/rebuild-3.rst)
   * - eco6
     - a3b9b82 for the first two rounds (scripts of eco5), f19dd27 for the third, 213f8a6 for the fourth, 2305a8d for the steer stage; the ECO rounds on hold1's finished database, make eco-final eco-gds eco-views eco-picture from their stamps
     - four rounds routed; the third round's first repair stopped on GRT-0703 (removing stacked ECO buffers inside the incremental global route) and ran again with the removal before it; the steer stage's third try, with the first track beside the macro's edge blocked, routes clean; finish, GDS, views
     - round 1 repair +7.4 in the flow's view; round 2 start -10.4 on the extraction (3 endpoints), repaired +5.9; round 3 start +0.8, repaired +5.9; finish core_clk +5.30 (flow-only scan_en paths into u_age -14.9); views +5.30 at SS
     - not read
     - finish +8.01 ps at FF; views +7.89 at SS, +6.78 at TT, +1.57 at FF with 10 ps of uncertainty; own count 0 endpoints at SS and FF against 6,088
     - none
     - rounds 1 to 4 left 3, 2, 2 and 2 at bank 1's data2 and bank 3's data0 pin edges; steer route 0 after 6 rounds (34 min 45 s, 27.4 GB)
     - 202,963 instances (2,222 more than hold1); 0 data pins over 75 ps at SS, TT and FF; clock pins up to 89.9 ps at SS; frozen compare, bank bench, 16 chains, four-state reset and targets pass (runs/eco-6.rst)
   * - eco6 sign-off
     - 2305a8d, signoff run signoff/starogard_eco.toml -j 12 --record on eco6's finished database
     - ECO revision, whole sign-off: cut off after about 2 h by the machine's shutdown, no verdict; lvs, routing, clocks, power, ir, sdc and the rest not reached
     - slack 36 of 36 pass
     - not read
     - slack 36 of 36 pass with 10 ps of uncertainty
     - none
     - drc 3 of 3 pass; routing not reached
     - pass: lock, design, bench, coverage, mutants, equiv, frozen, rtl, crossings, parasitics, slack, corners, macros; open: electrical 7 of 13 (slew on clock-network pins only, 7 at SS, worst 89.93 ps); ECO count not run (runs/eco-6.rst)
   * - rebuild-4
     - 2305a8d, on a new machine with an empty build folder: make final (synthesis and placement at FLOW_THREADS 6, later stages at their pinned counts), to be continued from its stamps
     - base revision from synthesis through the post-route repair; the post route was running at hand-in and runs again from the repaired database; the later base stages, the ECO rounds and both sign-off runs follow
     - place -2.72, as rebuild-3; post-route repair start -121.3 on 308 endpoints
     - place -0.02, as rebuild-3
     - post-route repair start -17.1 ps at FF on 131 endpoints
     - none
     - first detailed route 7 after 25 rounds (2 h 11 min 42 s, 26.6 GB), the kinds and places of rebuild-3's; post route 61,105 at round 0, as rebuild-3
     - post-route repair 4,014 cells added, 2,368 resized, 12,241 nets, as rebuild-3 (runs/rebuild-4.rst)
