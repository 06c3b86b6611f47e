Post-5: the base's last fix stage, a second repair and a detailed route of every net
====================================================================================

Post5 is ``make fix FLOW_THREADS=12`` on the flow files of commit ce47966,
in post4's build: synthesis to the post-route stage were not run again, since
their inputs are unchanged, and the new stage starts from post4's
5_2_post.odb. The stage's causes are in runs/post-4.rst: after the post-route
stage, sign-off still found setup at SS -34.8 ps on 53 endpoints, hold at FF
-8.8 ps on 37, 678 slew pins at SS, one port register's clock 2.3 ps over its
skew limit and the router's four M3 spacing misses; a second repair with an
incremental route (probes fix1 and fix2) stopped on the router's DRT-1231 at
scan inputs that no repair had touched.

Stage
-----

flow/post_fix.tcl extracts 5_2_post.odb in a session of its own (1 min 36 s),
reads the extraction at both corners, and then:

- raises the leaf clock buffer of u_bank3.write_entry[5], the one port
  register over the skew limit, from BUFx8 to BUFx12. In post4 that leaf,
  driving 24 clock pins from a 35 ps input slew, took 52.9 ps against 41.5
  ps at the leaf of the launching register (report_checks with the full
  clock path on post4's 6_final.odb and extraction);
- repairs transition (15 ps margin), setup at SS (5 ps margin) and hold at
  both corners (5 ps margin) as the post-route stage does, under an
  incremental global route with the global-route stage's capacities;
- legalizes new and resized cells with the eight mouths as keep-out;
- ends the incremental global route with ``-allow_congestion`` (GRT-0115,
  a warning: the overflow it leaves is not printed in incremental mode).

flow/post_fix_route.tcl takes the wires off every signal net and routes them
in detail along the guides that they have: the post-route stage's global
route for the nets the repair left alone, the incremental route's for the
2,553 touched ones.

Repair
------

The repair gave fix1's counts; the leaf buffer changed no setup path that
it repaired:

.. code-block:: text

   5_3_fix_start slow setup: worst -34.836136, violating endpoints 86
   5_3_fix_start fast hold: worst -8.824941, violating endpoints 30
   5_3_fix_start design rule violations: 678 (slew, capacitance, fanout)
   [INFO FLW-0137] Leaf clock buffer clkbuf_leaf_141_u_bank3.gated_clk is now BUFx12_ASAP7_75t_SL.
   [INFO RSZ-0034] Found 925 slew violations.
   [INFO RSZ-0038] Inserted 704 buffers in 825 nets.
   final | 0 | 150 | 0 | 4 | 12 | +0.0% | -3.411 | ... | 23 | u_age.tod_hold\[15\]$_DFFE_PP_/SE
   [INFO RSZ-0032] Inserted 231 hold buffers.
   [INFO FLW-0131] 5_3_fix added 939 cells, resized 353 and removed 0.
   [INFO FLW-0132] 5_3_fix reroutes 2553 nets.

7 min 31 s at a peak of 7.4 GB. Legalization moved 1,292 cells, at most
19.8 um, and none lies in a mouth box. The setup estimate ends at -3.4 ps on
the flow's max-delay path from scan_en into u_age's tod_clk registers, which
sign-off's modes hold constant; the worst core_clk endpoint,
u_dispatch.g_bank[0].slot[1][128], was reported at -14.3 ps through most
of the passes, on a path through 18 buffers that repair_design strung out
along one net. The new nets carry no parasitics
while the repair runs (EST-0027), as in post4.

Detailed route
--------------

Every signal net, along its guide, at 12 threads. Pin access 4 min 39 s;
violations after each round, against post4's route of the same netlist
before this repair:

.. code-block:: text

   round    0       1       2       3    4    5    6    7    8    9   10  11  12  13  14  15  16 ... 24
   post5    65,600  12,955  10,590  924  536  463  299  229  223  127  58  23  23   1   1   1   0
   post4    65,097  13,496  11,184  1,347 714 606  423  322  259  191  85  75  33  ...                4

``[INFO FLW-0122] Detailed routing in 5_3_fix left 0 violations.`` after
57 min 34 s at a peak of 27.0 GB: the first clean detailed route of the
frozen netlist. The guides of the untouched nets were post4's; the
incremental global route's guides of the 2,553 touched nets ended with
congestion (GRT-0115) and still routed clean.

Finished database
-----------------

flow/finish.tcl (6 min 34 s) on the flow's own constraints:

.. code-block:: text

   6_final slow setup: worst -86.663010, violating endpoints 48
   6_final slow hold: worst 16.321638, violating endpoints 0
   6_final fast hold: worst 3.872097, violating endpoints 0
   tns max -950.66
   6_final design rule violations: 679 (slew, capacitance, fanout)
   6_final cells: 199906 standard cells, 27653 um2, SLVT 8.1% of instances, hold buffers 3565 (0.9% of cell area)

Hold is met at both corners in the flow's view (post4: -8.8 ps at FF), but
setup is worse (-86.7 ps against -34.8 ps) and the rule misses are as many
as before (679 against 678; 333 of the pins are the same). The worst pins are
the inputs of the repair's new buffers and the gates that drive them:

.. code-block:: text

   wire59527/A     465.68 ps
   _143044_/Y      448.65 ps
   wire59660/A     445.23 ps

and the worst setup path runs through one of them::

   4   29.5   87.9   37.1  744.6 v load_slew59931/Y (BUFx3_ASAP7_75t_SL)
   1   20.8  343.7  244.9  989.5 ^ _194846_/Y (NAND2x1_ASAP7_75t_R)
   1    3.0   33.0   89.1 1078.7 ^ wire59901/Y (BUFx2_ASAP7_75t_L)
   ...
   -86.7   slack (VIOLATED)   u_bank1.write_report_old -> u_bank1.report_data[410]

A NAND2x1 drives 20.8 fF into the buffer that repair_design put on its
long wire. The cause is the one named for post4: the repair ran on the
extraction, so every net that it made or split had no parasitics
(EST-0027) and looked short, and the routed wires of those nets are long.
The repair's own figures (-3.4 ps, hold +5.0 ps) held for hold only. Post6
gives the repair the global routes' parasitics instead (runs/post-6.rst).

The finished database was copied aside and signed off in part (below); the
build's 6_final.odb is post6's.

Own checks
----------

``make unit-bank scan-shift xprop targets hold-count`` on post5's
6_final.odb and its extraction, before the database was copied aside:

.. code-block:: text

   14 passed, 0 failed                       (bank bench, each depth)
   SCAN SHIFT PASS: 16 chains
   XPROP PASS: 3 control outputs known from 5 to 400 core_clk cycles after release
   TARGETS PASS: 0 failures                  (hold buffers 0.94% of cell area, SLVT 8.08%)
   hold_endpoints_SS 0  allowance 5999 (3% of 199986 instances)  PASS
   hold_endpoints_FF 88  allowance 5999 (3% of 199986 instances)  PASS

At 10 ps of hold uncertainty the worst hold slack is +11.3 ps at SS and
-10.0 ps at FF (post4: 1 and 303 endpoints).

Sign-off in part
----------------

``signoff run signoff/starogard.toml --only routing,clocks -D
final_odb=... -D final_gds=... -j 2`` on the copy of post5's finished
database, beside post6's repair and route:

.. code-block:: text

   FAIL  clocks       16 of 17 items passed, 5748 s
           fail pending/*: nothing fails under the pending row starogard:clocks: remove the row
   FAIL  routing      6 of 7 items passed, 6956 s
           fail pending/*: nothing fails under the pending row starogard:routing: remove the row
   figures: wire_length_um=1.7087e+06

Every item of both checks passes; each failed only because its pending row
was still in place, and both rows are removed. Routing: no shorts, no opens,
0 rule violations. Clocks: the port skew at SS in func is 27.1 ps against
41.65 ps (u_bank3.write_entry[5] at 446.8 ps, mean 419.7 ps; post4: 43.9
ps), and the clock slew at TT is 39.8 ps against 60 ps. No other check ran
on post5.
