Mend-3: the second pass without repair_design
=============================================

Mend3 is the mend's second pass in its present form (flow/mend_pass.tcl,
flow/rework.tcl, flow/route_stage.tcl) on mend1's routed database and
extraction, run by ``make final gds picture-final FLOW_THREADS=12`` after
mend2 (runs/mend-2.rst) had shown repair_design's buffers doing harm on a
routed database. It leaves repair_design out. The driver of each data net
with a pin over 88 ps at SS becomes SLVT, which keeps its footprint and
wires; a net still over 88 ps gets a BUFx6f at its driver unless the driver
lies in a keep-out box. Setup repair may swap Vt, upsize and swap pins, but
not buffer, clone or remove buffers. Hold repair and the cell beside the
lasting router violation are as in mend2.

Repair
------

.. code-block:: text

   5_5_mend_start slow setup: worst -2.196243, violating endpoints 4
   5_5_mend_start fast hold: worst 4.296841, violating endpoints 0
   5_5_mend_start design rule violations: 21
   [INFO FLW-0141] 1 signal nets of the router's violations are routed again: _076026_
   [INFO FLW-0146] 1 cells beside them move: wire16827
   [INFO FLW-0149] 5_5_mend: 129 drivers of nets over 88 ps became SLVT; 16 nets got a BUFx6f at their
                   driver; 0 in a keep-out box kept their driver
   [INFO RSZ-0051] Resized 28 instances: 13 up, 0 up match, 0 down, 15 VT
   [INFO RSZ-0043] Swapped pins on 4 instances.
   [INFO RSZ-0032] Inserted 13 hold buffers.
   [INFO FLW-0144] 144 cells changed only their Vt.
   [INFO FLW-0131] 5_5_mend added 29 cells, resized 11 and removed 0.   (max displacement 6.8 um)
   [INFO FLW-0132] 5_5_mend reroutes 90 nets.
   5_5_mend_repaired slow setup: worst 8.055112, violating endpoints 0
   5_5_mend_repaired fast hold: worst 5.040884, violating endpoints 0
   5_5_mend_repaired design rule violations: 0

5 min 24 s at a peak of 7.4 GB.

Detailed route
--------------

Incremental, 90 nets; pin access 5 min 27 s, then

.. code-block:: text

   round    0    1    2   3   4   5   6  7  8  9 10  11 ... 24
   left  3216  404  196  73  54  50  50  8  8  6  6   4 ...  4
   [INFO FLW-0122] Detailed routing in 5_5_mend left 4 violations.

   Metal Spacing  _076292_ to VDD  (196.0170, 267.0130) on M3
   Metal Spacing  _076292_ to VDD  (196.0170, 267.5530) on M3
   Short          _076292_ to VDD  (195.9270, 268.0930) on M3
   Short          _076292_ to VDD  (195.9270, 268.6330) on M3

40 min 3 s at a peak of 26.9 GB. All 50 violations after round 5 lay
within x 195 to 197 um, y 264 to 271 um, and the 4 left are on one net,
_076292_ (a BUFx6f of this pass now drives it from the place of its old
driver, _194214_), whose M3 wire climbs past the column of VDD via stacks
at x 195.9 to 196.0 um, one on each VDD rail, beside bank 1's east mouth:
the spot of post6's short and mend1's spacing miss, on another net. The
cell move that cleared it in mend2 does not apply: the net's pins lie 11 um
away. The router reroutes such a net along its old guide, which runs up that
column.

Finish
------

flow/finish.tcl now reads its constraints again after the extraction, so
that its port budgets are those that sign-off uses (5 min 56 s):

.. code-block:: text

   6_final slow setup: worst -8.404888, violating endpoints 1     (the flow-only scan_en path into tod_hold[2])
   core_clk setup: worst +1.85 ps, u_ingress.group_waiting[2]
   6_final fast hold: worst 5.040163, violating endpoints 0
   6_final design rule violations: 0 (slew, capacitance, fanout)
   6_final cells: 200607 standard cells, 27727 um2, SLVT 8.2% of instances, hold buffers 3573 (0.9% of cell area)

   core_clk  32000 sinks  late 377.3 / 448.9 / 480.6 ps  early 215.2 / 255.2 / 280.2 ps

Setup and hold are met in the flow's view with sign-off's port budgets and
no pin is over 100 ps. The scan_en path into u_age.tod_hold[2] is timed only
by the flow's constraints, which leave scan_en free; both sign-off modes hold
it constant. No sign-off run was made on mend3's database: its 4 router
violations, two of them shorts to VDD, fail routing and lvs.

What it decided
---------------

The second pass in this form closes timing and transition in the flow's
view. The router's lasting violations at x 196 um need their nets routed
again globally, away from the via column, not only in detail: flow/steer.tcl
(runs/mend-4.rst) routes the nets of the last DRC report again, globally with
the violation's layer at a fifth of its capacity within 1 um of each
violation, and in detail, and changes nothing else.
