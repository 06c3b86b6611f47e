ECO-1: the late change's repair step on mend4's finished database
=================================================================

Eco1 is ``make build/eco/5_eco_repaired.odb FLOW_THREADS=2`` at commit
ed2f694, the ECO revision's repair step (eco/eco.tcl) on mend4's finished
base database and its extraction (runs/mend-4.rst), run beside mend4's
sign-off run. The detailed route of the ECO (flow/route_stage.tcl into
build/eco/5_eco.odb) was not run: a router beside a whole sign-off run does
not fit in the machine's memory. Nothing of the ECO revision has been
finished, streamed or signed off.

With the late change's constraints (hold uncertainty 10 ps, maximum
transition 75 ps) on the base's extraction, read ahead of the constraints:

.. code-block:: text

   5_eco_start slow setup: worst 1.851630, violating endpoints 0
   5_eco_start slow hold: worst 10.083601, violating endpoints 0
   5_eco_start fast hold: worst 0.040162, violating endpoints 0
   5_eco_start design rule violations: 26996 (slew, capacitance, fanout)   (pins over 75 ps at SS)

   [INFO FLW-0149] 5_eco: 6014 drivers of nets over 66 ps became SLVT; 1636 nets got a BUFx6f at their
                   driver; 26 in a keep-out box kept their driver
   [INFO RSZ-0032] Inserted 547 hold buffers.
   [INFO RSZ-0098] No setup violations found
   [INFO FLW-0144] 6014 cells changed only their Vt.
   [INFO FLW-0131] 5_eco added 2183 cells, resized 0 and removed 0.   (max displacement 6.0 um)
   [INFO FLW-0132] 5_eco reroutes 4339 nets.
   5_eco_repaired slow setup: worst 6.635026, violating endpoints 0
   5_eco_repaired fast hold: worst 3.006817, violating endpoints 0
   5_eco_repaired design rule violations: 13
   5_eco_repaired cells: 202790 standard cells, 28006 um2, SLVT 11.9% of instances, hold buffers 4120 (1.1% of cell area)

6 min 53 s at a peak of 7.9 GB. The 2,183 added cells are 1.09% of the
base's 200,687 instances (3% allows 6,020); the Vt swaps keep their places
and wires. The figures after the repair leave out the wires of the 1,636 new
driver nets and the hold buffers' nets, which are not routed yet, and the 26
nets whose drivers lie in a channel mouth are still over 66 ps. The route of
4,339 nets, the finish, the [frozen] figures, the count against 3%, and the
ECO revision's sign-off are still to run.
