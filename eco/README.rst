ECO revision
============

After the first test chip, chip sign-off raised the hold uncertainty to 10 ps
and tightened the data-net transition to 75 ps. Starogard meets the late
change with an ECO on the routed base database, and this folder holds the ECO
revision's own files. The base is still built by ``make`` into build/flow/,
with its reset stage, so both revisions have the core reset synchronizer's
shared second stage (runs/reset-1.rst).

The late change needs no RTL or test patch. Its figures live in
constraints/eco_func.sdc and constraints/eco_shift.sdc, which read the base's
constraints of their mode and then set the two new values, and in
signoff/starogard_eco.limits.toml. The 75 ps is meant for data nets, and the
frozen clock tree keeps the base's 100 ps. Sign-off's check of the
constraints wants the limit set on the whole design (a probe with
``set_max_transition -data_path`` failed its limits items), and its timer
applies even a data-path limit to the pins of a propagated clock, so the
constraints set 75 ps on the design, the clock pins over it stand in
signoff/pending, and the count of data pins over 75 ps is the project's own
(flow/data_slew.tcl), which traces the clock network in the database.

``make eco`` runs the revision in four rounds and a steer stage (below),
each round a repair step and an incremental detailed route. eco/eco.tcl, the first round's repair, reads the
finished base database (build/flow/6_final.odb, in ECO_START) with the base's
extraction (6_final.spef, in ECO_SPEF), read ahead of the constraints so that
their port budgets come from it, and removes the fill. It repairs transition
without repair_design: the driver of each data net over 66 ps becomes SLVT,
and a net still over gets a BUFx6f at its driver outside the mouths; then
hold, and the setup that the buffers cost. The Vt swaps are made before the
incremental global route opens, since while it is open it takes the wires
off every net of a cell whose master changes (runs/eco-2.rst). New cells are
legalized with unchanged cells locked and the moving cells one site apart,
the wires come off the nets whose pins changed or moved, and the step writes
build/eco/5_eco_repaired.odb. flow/route_stage.tcl routes those nets in the
router's incremental mode into build/eco/5_eco.odb; where the router stops
with DRT-1231 at a pin that the repair did not touch, make runs the route
again with that pin's net routed as well, at most three times more.

The second round, eco/eco_mend.tcl, repairs on the first round's own
extraction (build/eco/5_eco.spef) in the same order: Vt swaps on the
database for data nets over 69 ps and for the cells of paths under 5 ps of
setup slack at SS, then inside the incremental global route setup by upsizing
and pin swaps, a BUFx6f where a net is still over, setup again, and hold; the
cells beside the first round's lasting router violations move out of their
boxes and those nets are routed again. flow/route_stage.tcl routes it into
build/eco/5_eco_mend.odb. The third round, eco/eco_trim.tcl, on the second
round's extraction, takes off the paths under 5 ps each ECO buffer that
stands alone behind a buffer as strong as itself (each round had put a
BUFx6f at a driver that was already one, runs/eco-4.rst), before the
incremental global route opens, and hands the merged nets to it without
their wires (inside it, the removal stopped on GRT-0703 in eco6,
runs/eco-6.rst); it then makes the BUFx6f
and BUFx8 drivers of nets still over 69 ps BUFx12f, and repairs setup and
hold; its route is build/eco/5_eco_trim.odb. The fourth round,
eco/eco_repeat.tcl, on the third round's extraction, mends the data nets
still over 75 ps whose drivers are SLVT buffers already: a buffer driver with
an output edge over 40 ps becomes a BUFx12f unless it lies in a channel mouth,
and a net still over gets a BUFx12f repeater halfway between its driver and
its far slow pins (those over 60 ps further from the driver than half the
distance to the furthest), which then hang on the repeater; setup and hold
are repaired as in the third round. Its route is build/eco/5_eco_repeat.odb. A
steer stage, eco/eco_steer.tcl, then takes each signal net of that route's
lasting router violations and routes it again globally, with the
violation's layer at a fifth of its capacity within 1 um of each
violation, as the base's steer stage does after the mend. Where a violation
names a macro, it also blocks the first track beside that macro's edge on
each routing layer next to the violation's layer that runs along the edge,
over the violation and the violating nets' own run on that track, 2 um past
either end, and routes again the nets with wires on the blocked tracks. On
the rebuilt base every round's route left such violations: jogs across the
pin edges of bank 1's data2 and bank 3's data0 macros from vias on those
first tracks, 16 and 29 nm from the edges, whose enclosures reach the
macros' obstructions (eco6, runs/eco-6.rst). eco/eco_steer_route.tcl routes
the nets in detail, as flow/route_stage.tcl does, takes the blockages off
again and writes build/eco/5_eco_steered.odb, which flow/finish.tcl
finishes; with no violation left the stage changes nothing. A fifth round that cleared the tracks beside
the bank 0 clock gate's net, to bring its CLK pin from 100.15 ps back under
the base's 100 ps, took 9 fF off the net, made that gated clock 7 ps earlier
and broke hold at FF on 55 endpoints; it was taken out (runs/eco-5.rst).
The procedures are the base mend's (flow/rework.tcl, flow/incremental.tcl);
eco/eco_setup.tcl reads them and the late change's constraints for every
round. The clock tree, macros, pins and power grid are left alone. Each step
reruns only when the hash of one of its inputs changes, as the base's stages
do, and runs at the thread count that made eco4 and eco5 (two for the repairs
and extractions, twelve for the routes and the finish), whatever FLOW_THREADS
says.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make eco-final``
     - Fill, cell renaming, final database, DEF, netlist and SPEF from
       flow/finish.tcl, into build/eco/
   * - ``make eco-gds``, ``make eco-views``
     - GDS, and the hand-off views in build/eco/views/ with the ECO's
       SDC for each mode
   * - ``make eco-signoff``
     - ``signoff run signoff/starogard_eco.toml``, then the scan shift, the
       four-state reset, the targets, the hold count at 10 ps, the data-net
       transition count at 75 ps (flow/data_slew.tcl), the comparison of
       macros and supply wiring with the base, and the count of added and
       moved instances against 3% of the base's cells
   * - ``make frozen-compare-catches``, ``make eco-count-catches``
     - The last two checks on the bad inputs in tests/cases/frozen/ and
       tests/cases/eco/

Note that finish.tcl times its stage reports with flow/flow.sdc, which holds
the base's figures. The ECO's timing at 10 ps and 75 ps is the sign-off run's.
