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
run had ended.

What has not run
----------------

The rest of the chain is running: the first round's route, the second to
fourth rounds, the finish, GDS and views; then the ECO revision's whole
sign-off run with its IR at SS and its own checks (scan shift, four-state
reset, targets, hold count, data-net transition, frozen comparison, ECO
count). Every ECO figure in the README is still eco5's, on the old base.
