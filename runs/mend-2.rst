Mend-2: a second pass with repair_design, worse than the first
==============================================================

Mend2 is the mend's second pass in its first form (flow/mend_pass.tcl of
commit acf7fff) on mend1's routed database (runs/mend-1.rst), run by ``make
mend FLOW_THREADS=12`` and finished by ``make final``: extraction of 5_4_mend.odb, repair_design at a 15
ps slew margin, a BUFx6f at the driver of each data net still over 88 ps,
setup repair at an 8 ps margin, hold repair at 5 ps, the cell beside the
router's lasting violation moved, and an incremental route of what it
touched. Two tries stopped on the flow's own errors before it ran through:
the slew report prints instance names plainly where the database escapes the
brackets of bus bits (FLW-0150), and stage_reports' ``grep -c`` exits 1 on a
rule report with no miss (the repair's estimate met every rule);
flow/rule_count.tcl now counts in Tcl.

Repair
------

.. code-block:: text

   5_5_mend_start slow setup: worst -2.196243, violating endpoints 4
   5_5_mend_start fast hold: worst 4.296841, violating endpoints 0
   5_5_mend_start design rule violations: 21
   [INFO FLW-0141] 1 signal nets of the router's violations are routed again: _076026_
   [INFO FLW-0146] 1 cells beside them move: wire16827
   [INFO RSZ-0034] Found 360 slew violations.        (limit 85 ps with the margin)
   [INFO RSZ-0038] Inserted 347 buffers in 330 nets.
   [INFO FLW-0149] 5_5_mend: 71 data nets over 88 ps got a BUFx6f at their driver.
   repair_timing -setup: 26 endpoints, 30 resized (18 VT), 5 pin swaps, +8.055 ps
   [INFO RSZ-0032] Inserted 13 hold buffers.
   [INFO FLW-0131] 5_5_mend added 431 cells, resized 44 and removed 0.   (max displacement 18.1 um)
   [INFO FLW-0132] 5_5_mend reroutes 887 nets.
   5_5_mend_repaired slow setup: worst 8.055112, violating endpoints 0
   5_5_mend_repaired fast hold: worst 5.040884, violating endpoints 0
   5_5_mend_repaired design rule violations: 0

6 min 50 s at a peak of 7.5 GB.

Detailed route
--------------

Incremental, 887 nets; pin access 7 min 21 s, then 4,848, 459, 307, 16, 4,
4 and 0 violations after rounds 0 to 6:

.. code-block:: text

   [INFO FLW-0122] Detailed routing in 5_5_mend left 0 violations.

25 min 42 s at a peak of 26.8 GB. The lasting M3 spacing miss of _076026_
is gone with wire16827 moved out of its box; the router needed no
DRT-1231 workaround.

Finish
------

.. code-block:: text

   6_final slow setup: worst -104.276588, violating endpoints 39
   core_clk: -104.3 ps u_bank1.report_data[410], -65.7 ps u_bank1.report_store[2][352], ...
             16 core_clk endpoints miss, all in bank 1, u_report and u_ingress
   6_final fast hold: worst 4.405920, violating endpoints 0
   6_final design rule violations: 58, the worst wire61347/A 370.6 ps and _194846_/Y 361.6 ps

   u_bank1.write_report_old/CLK to u_bank1.report_data[410]/D at SS:
     load_slew61359/Y (BUFx3_ASAP7_75t_SL)     33.5 fF   98.7 ps slew   39.2 ps
     _194846_/Y       (NAND2x1_ASAP7_75t_R)    21.6 fF  361.6 ps slew  269.1 ps
     wire61347/Y      (BUFx2_ASAP7_75t_L)       1.8 fF   27.4 ps slew   88.7 ps

The wire buffers that repair_design put midway on nets across bank 1's
south mouths landed in the mouths' keep-out boxes, and legalization moved
them out, 15 um away, to one end of the net (probe q6 on 5_5_mend.odb):
_194846_, a NAND2x1 at y 277.3 um, now drives its own wire across the mouth
to wire61347 at y 261.6 um, and the same holds for wire61161, wire61202,
wire61455, wire61478 and wire61348. With the new nets unrouted while it ran,
the repair saw none of this. No sign-off run was made on mend2's database.

What it decided
---------------

repair_design on a routed database does harm where its buffers cannot stay
where it puts them. The next form of the second pass (mend3,
runs/mend-3.rst) leaves repair_design out: the drivers of nets over 88 ps
become SLVT, which keeps their footprints and wires, and a net still over
gets a BUFx6f at its driver only where the driver is outside the keep-out
boxes; setup repair is held to Vt swaps, upsizing and pin swaps.
