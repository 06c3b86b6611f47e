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

What has not run
----------------

The rest of the chain is running: the first round's route, the second to
fourth rounds, the finish, GDS and views; then the ECO revision's whole
sign-off run with its IR at SS and its own checks (scan shift, four-state
reset, targets, hold count, data-net transition, frozen comparison, ECO
count). Every ECO figure in the README is still eco5's, on the old base.
