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
fanout_79915_0_3_net (16) and on nine more nets. The repaired database
(5_eco_repeat_repaired.odb, with its stamp) is in the build; its route was
started at 21:50 and is not part of this record.

The ECO steer stage
-------------------

The rounds after the second do not look at the router's report, so this
chain would end with such violations. A steer stage now follows the fourth
round (eco/eco_steer.tcl, make rules in eco/eco.mk): each signal net of the
fourth round's DRC report is routed again globally with the violation's
layer at a fifth of its capacity within 1 um of each violation, the method of
the base's steer stage, which cleared mend3's four violations at the VDD via
column (runs/mend-4.rst); flow/route_stage.tcl then routes those nets into
build/eco/5_eco_steered.odb, which the finish reads. A try of the script on
the second round's database and report, in a folder outside the build (1
min 44 s, 3.9 GB), named the two nets
(``[INFO FLW-0154] 2 violations; signal nets routed again:
u_bank1.next_records[294] _117561_``) and wrote its database; no detailed
route has run on it. The script repeats the base's steer.tcl in its middle
(duplicates lists the pair); the base's copy was left as it is, since
changing it would run the base again from its steer stage on.

What has not run
----------------

The fourth round's route; the steer stage and its route, the finish, GDS
and views; then the ECO revision's whole
sign-off run with its IR at SS and its own checks (scan shift, four-state
reset, targets, hold count, data-net transition, frozen comparison, ECO
count). Every ECO figure in the README is still eco5's, on the old base.
