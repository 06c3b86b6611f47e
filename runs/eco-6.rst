ECO-6: the ECO revision on the rebuilt base
===========================================

Eco6 is the ECO revision's four rounds (eco/README.rst) run without change
on hold1, the rebuilt and signed-off base (runs/rebuild-3.rst), so that the
late change sits on the base with the reset stage's shared second stage and
two M8 pairs in each period. Its scripts are eco5's (f477b46, the fifth
round out); only their input changed. The repair steps and extractions run at
two threads, the routes and the finish at twelve, as pinned in eco/eco.mk.

First round
-----------

The first round's repair on hold1's finished database and extraction
(build/eco/5_eco_repaired.odb, 7 min 38 s, 7.9 GB, beside hold1's sign-off
run):

.. code-block:: text

   [INFO FLW-0144] 33 cells changed only their Vt.
   [INFO FLW-0131] 5_eco added 2122 cells, resized 0 and removed 0.
   [INFO FLW-0132] 5_eco reroutes 4217 nets.
   5_eco_repaired slow setup: worst 7.430057, violating endpoints 0
   5_eco_repaired fast hold: worst 3.002931, violating endpoints 0
   5_eco_repaired design rule violations: 52 (slew, capacitance, fanout)

(the flow's view with the late change's constraints: 10 ps of hold
uncertainty, 75 ps on transition; the new cells carry no wires yet.) Its
route was started at 17:13 beside the sign-off run, with an OOM score of
1000 so that the kernel would take it first. At 17:37, with the sign-off
run's timing sessions open, memory ran out, and the kernel ended the route
(27.3 GB) in its first rounds; the sign-off run went on. The route was
started again from the same repaired database at 18:51, after the sign-off
run had ended:

.. code-block:: text

   attempt 1  rounds 0, 1: 17,343, 1,300 violations, then
              DRT-1231 at u_report.u_pair_east.g_part[3].slot[45] SE
   attempt 2  with that pin's net (net14017) routed as well:
              17,351, 1,301, 809, 34, 8, 7, 7, 4 (rounds 7 to 17), 3 (from round 18)
              [INFO FLW-0122] Detailed routing in 5_eco left 3 violations.
              35 min 57 s, 27.4 GB

As in eco4, the stop was at an SDFHx1 scan enable that the repair had not
touched. Unlike eco4 and eco5, whose first routes ended clean, three
violations are left (5_eco_drc.rpt): an M2 spacing between _117561_ and bank
3's data0 macro at (129.80, 77.53), an M4 spacing between net11043 and bank
1's data2 macro at (178.27, 276.10), and an M6 short between _013488_ and
net60481 at (178.26, 276.54). The last two lie at the same x as the four new
violations of the base's first route on this grid (runs/rebuild-3.rst,
Findings), 7 um higher, at the data2 macro's pins; _013488_ is the net whose
second-round route eco5's fourth round mended. The second round moves the
cells beside a first round's lasting violations out of their boxes and
routes those nets again (eco/eco_mend.tcl), which is what it is for.

Second round
------------

Extraction of the first round's route (1 min 22 s), then eco/eco_mend.tcl on
it (6 min 23 s, 7.9 GB):

.. code-block:: text

   5_eco_mend_start slow setup: worst -10.438650, violating endpoints 3
   5_eco_mend_start fast hold: worst 1.673689, violating endpoints 0
   5_eco_mend_start design rule violations: 242 (slew, capacitance, fanout)
   [INFO FLW-0141] 4 signal nets of the router's violations are routed again: _117561_ net11043 _013488_ net60481
   [INFO FLW-0146] 0 cells beside them move:
   5_eco_mend_swap: 10 drivers of nets over 69 ps became SLVT; 0 nets got a BUFx6f at their driver; 79 in a keep-out box kept their driver
   5_eco_mend pass 1: 13 endpoints under 5 ps, 52 cells became SLVT.
   5_eco_mend pass 2: 1 endpoints under 5 ps, 0 cells became SLVT.
   5_eco_mend: 0 drivers of nets over 69 ps became SLVT; 62 nets got a BUFx6f at their driver; 17 in a keep-out box kept their driver
   [INFO FLW-0131] 5_eco_mend added 93 cells, resized 0 and removed 0.
   [INFO FLW-0132] 5_eco_mend reroutes 190 nets.
   5_eco_mend_repaired slow setup: worst 5.864642, violating endpoints 0
   5_eco_mend_repaired fast hold: worst 3.002210, violating endpoints 0
   5_eco_mend_repaired design rule violations: 51 (slew, capacitance, fanout)

On the extraction the worst setup paths end at u_report.beat[0][451] and
beat[1][451] (-10.4 and -9.8 ps) and u_bank1.write_entry[294] (-2.2 ps). No
cell beside the three violations needed moving; their four nets are routed
again.

Second round's route
--------------------

The route of the 190 nets ended with 2 violations (rounds from 1,262, 185,
97, 8, 7, 7 to 2 from round 7 on; 29 min 21 s, 27.6 GB, no DRT-1231):

.. code-block:: text

   Short          M4  inst u_bank1.u_data2.u_macro, net u_bank1.next_records[294]  (178.261, 279.504)
   Metal Spacing  M2  net _117561_, inst u_bank3.u_data0.u_macro                   (129.796, 77.526)

_117561_ is the same wire as after the first round. A look at the database
(an OpenROAD session on 5_eco_mend.odb outside the build): bank 1's data2
macro spans x 161.548 to 178.268 um, mirrored (MY), so its pin edge faces
east at x 178.268; bank 3's data0 spans x 113.076 to 129.796 um, rotated
(R180), pin edge at x 129.796. Each violation lies on such an edge. The nets
have no pin on the macros: _117561_ runs from the first round's slew buffer
5_eco_slew_6 at (139.0, 67.0) to two loads at (139.3, 90.7) and (139.8,
91.0), so its wire went 9 um west to the macro's edge and along it, and
net11043 (first round) ran from 5_eco_slew_366 at (161.9, 261.4), south of
data2, to wire11059 at (185.1, 275.4), east of it. The second round takes
the nets of lasting violations off and routes them in detail on guides that
still lead along the edge.

Third round: stopped on GRT-0703
--------------------------------

Extraction of the second round's route, then eco/eco_trim.tcl on it, which
stopped inside the incremental global route:

.. code-block:: text

   5_eco_trim_start slow setup: worst 0.805800, violating endpoints 0
   5_eco_trim_start fast hold: worst 3.003681, violating endpoints 0
   5_eco_trim_start design rule violations: 176 (slew, capacitance, fanout)
   [INFO FLW-0165] 4 endpoints under 5 ps; 7 stacked ECO buffers on their paths: 5_eco_slew_802
     5_eco_slew_1072 5_eco_mend_slew_33 5_eco_slew_18 5_eco_mend_slew_24 5_eco_slew_627 5_eco_mend_slew_22
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

A probe on the same database and extraction, outside the build, removed
the seven buffers one at a time with the incremental global route open:
5_eco_slew_802 and 5_eco_mend_slew_33 fail with GRT-0703, the other five
pass. The two drive net52360 (6 loads) and net52398 (5 loads); why these two
stop and the other five, 5_eco_mend_slew_22 with 5 loads among them, do not
has not been found. In eco4 the same step removed 4 buffers
without this stop (runs/eco-4.rst). A second probe removed all seven before opening the incremental global
route, took the wires off the four merged nets (5_eco_slew_net_802, _1072,
_18 and _627), touched their pins once the route was open, and closed it
without error, each merged net with 5 or 6 guides. eco/eco_trim.tcl now
works that way, and the round was started again at 20:54 (f19dd27):

.. code-block:: text

   [INFO FLW-0195] 4 nets merged by taking off stacked buffers: 5_eco_slew_net_802 5_eco_slew_net_1072
     5_eco_slew_net_18 5_eco_slew_net_627
   [INFO FLW-0166] 5_eco_trim: 25 buffer drivers of nets over 69 ps became BUFx12f: ...
   [INFO FLW-0131] 5_eco_trim added 0 cells, resized 25 and removed 7.
   [INFO FLW-0132] 5_eco_trim reroutes 54 nets.
   5_eco_trim_repaired slow setup: worst 5.862200, violating endpoints 0
   5_eco_trim_repaired fast hold: worst 3.003681, violating endpoints 0
   5_eco_trim_repaired design rule violations: 83 (slew, capacitance, fanout)

(the rule count is the flow's view, in which the 54 nets carry no wires.)
Its route ended with 2 violations (700, 57, 24, 7, 7, then 2 from round 5
on; 33 min 3 s, 27.8 GB, no DRT-1231), the second round's two, on nets that
this round did not touch: the M4 short of u_bank1.next_records[294] at bank
1's data2 pin edge (178.261, 279.408) and _117561_'s M2 spacing at bank 3's
data0 (129.796, 77.526). The steer stage after the fourth round is there for
them.

Fourth round
------------

Extraction of the third round's route, then eco/eco_repeat.tcl on it:

.. code-block:: text

   5_eco_repeat_start slow setup: worst 5.861200, violating endpoints 0
   5_eco_repeat_start fast hold: worst 2.993689, violating endpoints 0
   5_eco_repeat_start design rule violations: 84 (slew, capacitance, fanout)
   [INFO FLW-0167] 5_eco_repeat: 1 buffer drivers with an edge over 40.0 ps became BUFx12f: wire724
   [INFO FLW-0169] 5_eco_repeat: 12 repeaters.
   [INFO FLW-0131] 5_eco_repeat added 14 cells, resized 1 and removed 0.
   [INFO FLW-0132] 5_eco_repeat reroutes 30 nets.
   5_eco_repeat_repaired slow setup: worst 5.861200, violating endpoints 0
   5_eco_repeat_repaired fast hold: worst 3.011008, violating endpoints 0
   5_eco_repeat_repaired design rule violations: 9 (slew, capacitance, fanout)

The twelve repeaters sit on _013488_ again, on net33373 (13 far pins), on
fanout_79915_0_3_net (16) and on nine more nets. Its route (34 min 15 s,
27.4 GB, no DRT-1231) went from 273, 42, 34, 24 and 24 violations to 2 from
round 5 on:

.. code-block:: text

   Short          M4  inst u_bank1.u_data2.u_macro, net 5_eco_repeat_repeat_net_5  (178.261, 274.512)
   Metal Spacing  M2  net _117561_, inst u_bank3.u_data0.u_macro                    (129.796, 77.526)

The first is a new net at the same pin edge: the round's repeater net
5_eco_repeat_repeat_net_5 now runs there, and u_bank1.next_records[294] no
longer does.

The ECO steer stage
-------------------

The rounds after the second do not look at the router's report, so this
chain would end with such violations. A steer stage follows the fourth
round (eco/eco_steer.tcl, make rules in eco/eco.mk): each signal net of the
fourth round's DRC report is routed again globally with the violation's
layer at a fifth of its capacity within 1 um of each violation, the method of
the base's steer stage, which cleared mend3's four violations at the VDD via
column (runs/mend-4.rst), and then in detail. The script repeats the base's
steer.tcl in its middle (duplicates lists the pair); the base's copy was
left as it is, since changing it would run the base again from its steer
stage on.

First steer (a3b9b82). The stage named the two nets (1 min 51 s, 3.9 GB),
and flow/route_stage.tcl routed them (37, 11, 3, 3, then 2 from round 5 on;
28 min 50 s): the same two violations, in the same boxes. The finish ran on
that route and the views had begun when the chain was stopped for the
second steer; their figures are of a database with 2 violations and are not
kept.

A look at the wires and the macros in the DEF and the database (an OpenROAD
session outside the build) shows the cause. Bank 1's data2 macro has M1 to
M4 obstructions over its whole outline, up to its pin edge at x 178.268 um;
5_eco_repeat_repeat_net_5 runs north on M5 along the first M5 track beside
that edge, at x 178.284 (16 nm from it), from y 269.58 to 274.52, and jogs
east on M4 to its load wire17147 at (180.9, 274.86) through a V4 via on that
track, whose M4 enclosure reaches x 178.261, 7 nm into the obstruction.
Bank 3's data0 macro (R180) has the same obstructions up to x 129.796;
_117561_ runs north on M3 along the first M3 track beside the edge, at x
129.825 (29 nm from it), to y 85.47, above the macro, and jogs on M2 through
a V2 via on that track whose M2 enclosure ends 15 nm from the obstruction.
The router kept both vias through all its rounds, and the global route's
capacity does not choose a track inside a gcell.

Second steer (blockages over 2 um; that version of the script was not committed). For each violation that names a macro,
the stage now blocks the first track beside the macro's edge on each routing
layer next to the violation's layer that runs along the edge (M3 and M5 at
bank 1's data2, M3 at bank 3's data0), with a blockage of a wire's width on
the track, and routes again the nets that have wires on the blocked tracks;
eco/eco_steer_route.tcl routes in detail, as flow/route_stage.tcl does, and
then takes the blockages off. With 2 um blocked either side of each
violation, the route (39, 6, 5, 5, then 1 from round 5 on) cleared bank 1's
violation, and moved _117561_'s jog 2.2 um further along the track, to
(129.796, 79.722), just past the blockage.

Third steer (2305a8d). The blockage now reaches over the violating nets' own
run on the track as well, 2 um past either end:

.. code-block:: text

   [INFO FLW-0154] 2 violations; signal nets routed again: 5_eco_repeat_repeat_net_5 _117561_
   [INFO FLW-0196] 3 tracks beside macro edges blocked: {M3 178272 272512 178290 276536}
     {M5 178272 267557 178296 276547} {M3 129816 75521 129834 87482}; signal nets routed again:
     5_eco_repeat_repeat_net_5 _117561_ _074644_ _060468_
   violations by round: 53, 15, 8, 3, 3, 0
   [INFO FLW-0122] Detailed routing in 5_eco_steered left 0 violations.
   [INFO FLW-0198] 3 blockages of the steer stage taken off; 13 left

(steer 1 min 56 s, 4.3 GB; route 34 min 45 s, 27.4 GB.) The 13 left are the
base's own.

Finish, GDS, views and picture
------------------------------

make eco-final eco-gds, then make eco-views eco-picture, on the third
steer's route (2305a8d). The finish (9 min 56 s, 7.2 GB) times with
flow/flow.sdc, the base's figures:

.. code-block:: text

   [INFO FLW-0156] Renamed 3338 cells and nets whose names began with a digit.
   6_final slow setup: worst -14.921509, violating endpoints 20
   6_final slow hold: worst 12.893909, violating endpoints 0
   6_final fast setup: worst 151.627106, violating endpoints 0
   6_final fast hold: worst 8.011008, violating endpoints 0
   6_final design rule violations: 0 (slew, capacitance, fanout)

The 20 setup misses are the flow-only paths from scan_en into the SE pins
of u_age's tod_clk registers (worst u_age.tod_hold[2], -14.9 ps; hold1
-9.1 ps), which the flow's constraints leave free and sign-off's modes hold
by case analysis; core_clk's worst is +5.30 ps at u_seqchk.head_frame[114].
The Liberty sessions, one a corner with the ECO's functional constraints
less set_driving_cell, read worst slacks of +5.30 ps setup and +7.89 ps
hold at SS, +114.89 and +6.78 ps at TT, and +155.48 and +1.57 ps at FF (10
ps of hold uncertainty); the LEF has 843 M7 obstructions, none inside the
13 bands. The picture is runs/eco-6.png.

Own checks
----------

The checks of make eco-signoff other than sign-off and the ECO count, run
on build/eco/6_final.odb beside the sign-off run, with the variables that
eco/eco.mk gives them:

.. code-block:: text

   bank bench at depths 2, 3, 4 and 8: rmw_cycles 6, bypass_cycles 1, pass
   SCAN SHIFT PASS: 16 chains
   XPROP PASS: 3 control outputs known from 5 to 400 core_clk cycles after release
   hold_buffer_share        1.11% (4273 buffers)      at most 10% of cell area    PASS
   slvt_share               11.93% (24206 of 202963)  at most 35% of instances    PASS
   TARGETS PASS: 0 failures
   hold_endpoints_SS 0  allowance 6088 (3% of 202963 instances)  PASS   (worst +7.9 ps)
   hold_endpoints_FF 0  allowance 6088 (3% of 202963 instances)  PASS   (worst +3.0 ps)
   data pins over 75 ps: 0 pins on 0 nets at SS, TT and FF
   clock pins over 75 ps: 7 pins on 3 nets at SS, worst 89.9 ps at macro_clock_u_bank3_0_cell0/A; over 100 ps: 0
                          (TT 6 on 2 nets, 87.0 ps; FF 5 on 2 nets, 87.3 ps)
   FROZEN PASS: 0 failures (0 of 20 macros differ; VDD 102,288 and VSS 101,877 shapes, 0 missing and 0 added)

No clock pin is over the base's 100 ps now: the bank 0 clock gate's CLK,
100.15 ps at SS in eco5, sits behind the base's close-stage repeater on
hold1.

Sign-off run: cut off
---------------------

``signoff run signoff/starogard_eco.toml --out build/signoff/eco -j 12
--record`` started at 01:04 on the finished revision above, alone but for
the own checks and CI (ci-43). About two hours in, during its timing audit,
the machine was shut down, and the run ended with it; no verdict was
written. The checks that had finished by then:

.. code-block:: text

   pass   lock, design, size, bench, structure, coverage, mutants, equiv (6 of 6),
          gatesim, frozen (6 of 6), rtl (7 of 7), grid, placement,
          crossings (7 of 7), drc (3 of 3), parasitics, slack (36 of 36),
          corners, macros
   open   electrical (7 of 13): the slew items, in both modes, fail only on
          clock-network pins: 7 at SS (worst 89.93 ps), 6 at TT (87.0 ps),
          5 at FF (87.33 ps)
   n/a    rebuilt, antenna
   not reached: lvs, routing, clocks, power, ir, sdc, goals, record and the rest

So on eco6 the core reset's crossing holds the `reset` scheme (crossings, 7
of 7), setup and hold are met at every corner and mode with 10 ps of hold
uncertainty (slack, 36 of 36), and the frozen and equivalence checks pass;
power and IR drop at SS, lvs and routing were not reached. The ECO count
(make eco-count) reads sign-off's report of that run and was not run.

The next machine came up with an empty build folder, so the base is being
built again from synthesis (rebuild-4, commit 2305a8d, runs/README.rst); the
ECO rounds and this sign-off run follow it from their stamps.
