Post-4: repair, then a global and detailed route of every net
==============================================================

Post4 is ``make route FLOW_THREADS=12`` and then ``make post FLOW_THREADS=12``
on the flow files of commit b422a3d, on a machine that started empty: every stage ran again
from synthesis. Placement gave the slack of place-11f (-2.72 ps, TNS
-0.02 ns), the tree that of full-5 (setup SS -51.2 ps on 156 endpoints,
core_clk insertion 468 ps, skew 84 ps), global routing that of full-6 (no
overflow, hold FF -15.3 ps on 77 endpoints), and detailed routing ended as
full-6 did, with 4 violations after 25 rounds (482 after round 4, 289 after
round 7), in 1 h 16 min at a peak of 26.1 GB. Extraction took 1 min 51 s.

Repair
------

The repair is post2's, from the same extraction, and gave the same counts:

.. code-block:: text

   [INFO RSZ-0034] Found 3586 slew violations.
   [INFO RSZ-0038] Inserted 3553 buffers in 2701 nets.
   final |  0 |  449 |  0 |  0 |  19 | +0.0% |  -0.378 | ... |  3 | u_age.tod_hold\[14\]$_DFFE_PP_/SE
   [INFO RSZ-0032] Inserted 433 hold buffers.
   [INFO FLW-0131] 5_2_post added 3986 cells, resized 2349 and removed 0.
   [INFO FLW-0132] 5_2_post reroutes 12173 nets.

Without the incremental global route the stage took 6 min 16 s at a peak of
6.2 GB (post2, with it: 37 minutes). Legalization with the mouth boxes as
keep-out moved 6,335 cells, at most 17.1 um, and the keep-out check passed.
Cells overlapping each mouth box (probe of 5_route.odb and
5_2_post_repaired.odb; the boxes run from 3 um outside each mouth to 9 um
inside):

.. code-block:: text

   mouth          box (um)                      5_route   repaired
   bank 0 west    18.4 265.1  32.2 277.1         609       587
   bank 0 east    66.9 265.1  80.7 277.1         638       606
   bank 1 west   130.4 265.1 144.2 277.1         687       641
   bank 1 east   178.9 265.1 192.7 277.1         756       702
   bank 2 west    18.4  76.1  32.2  88.1         570       549
   bank 2 east    66.9  76.1  80.7  88.1         595       581
   bank 3 west   130.4  76.1 144.2  88.1         653       625
   bank 3 east   178.9  76.1 192.7  88.1         659       621

Every mouth holds fewer cells than before the repair: the cells that the
repair resized there moved out with the new ones.

Global route of every net
-------------------------

No overflow (M3 42.5%, M5 8.6%, M7 5.3% of resources used), 5 min 21 s.
Timing on the global routes' estimate, 198,967 cells:

.. code-block:: text

   5_2_post_grt slow setup: worst -57.367554, violating endpoints 228
   5_2_post_grt slow hold: worst 13.315904, violating endpoints 0
   5_2_post_grt fast hold: worst -7.701950, violating endpoints 13
   5_2_post_grt design rule violations: 413 (slew, capacitance, fanout)

The worst setup endpoints are the scan-enable pins of u_age's tod_clk
registers (-57.4 ps, a max-delay path), then the report assembler's beats
(-43.8 ps). On full-6's global routes the same figures were -100.0 ps on 408
endpoints, hold FF -15.3 ps on 77 and 2,909 rule misses.

Detailed route
--------------

Pin access took 5 min 54 s. Violations after each round, against the first
route of the unrepaired database in the same build (5_route):

.. code-block:: text

   round    0       1       2       3      4    5    6    7    8    9    10  11  12 ... 20  21  22  23  24
   post4    65,097  13,496  11,184  1,347  714  606  423  322  259  191  85  75  33 ... 10   6   4   4   4
   5_route  63,315  12,440   9,970  1,092  482  411  328  289  236

1 h 19 min 43 s at 12 threads, a peak of 29.1 GB, ending with
``[INFO FLW-0122] Detailed routing in 5_2_post left 4 violations.`` (post3,
on old guides: 2,939 after round 9). All four are M3 spacing misses between
a signal wire and a rail, at x 195.8 to 196.0 um and y 264.6 to 268.4 um,
beside the east edge of bank 1's east channel mouth, on nets net26698,
net6546 (twice) and net38359.

Finished database
-----------------

flow/finish.tcl (fill, renaming, extraction, reports; 5 min 53 s) on the
flow's own constraints (flow.sdc, scan_en free):

.. code-block:: text

   6_final slow setup: worst -34.836136, violating endpoints 86
   6_final slow hold: worst 3.820166, violating endpoints 0
   6_final fast hold: worst -8.824941, violating endpoints 30
   tns max -856.54
   6_final design rule violations: 678 (slew, capacitance, fanout)
   6_final cells: 198967 standard cells, 27571 um2, SLVT 8.0% of instances, hold buffers 3334 (0.9% of cell area)

Against the extraction of the unrepaired database (5_2_post_start): setup SS
-120.2 ps on 308 endpoints, hold FF -17.1 ps on 130, 4,197 rule misses. The
repair's own estimate (-0.38 ps, +5.0 ps) was optimistic, since the 12,173
new and changed nets carried no parasitics while it ran. The worst setup paths
in the flow's view are scan_en into u_age's tod_clk registers (-10.0 ps, a
max-delay path that sign-off's modes hold constant), then
u_dispatch.g_bank[0].slot[1][128] (-34.8 ps, core_clk); the hold misses at
FF are scan inputs (u_bank3.report_data[509]/SI, -8.8 ps), timed by the
shift mode. Design area 50,405 um2, 57% utilization. The picture
(post-4.png) is this database, drawn by ``make picture-final``.

Sign-off of the unrepaired database
-----------------------------------

The unrepaired routed database of this build (5_route.odb) went through
flow/finish.tcl and flow/gds.py into a folder of its own (f7) and then
``signoff run signoff/starogard.toml --only clocks,ir,macros -D
final_odb=... -D final_gds=... -j 3``, beside the post-route stage, its
processes first in line for the kernel's out-of-memory killer:

.. code-block:: text

   PASS  macros       11 of 11 items passed, 2972 s
   PASS  ir           2 of 2 items passed, 4314 s

Static drop at the bump sources: VDD 1.50%, VSS 1.92% (limit 2%; full-4
1.86%). The clocks check was stopped unfinished after 85 minutes, so that
the post-route database's sign-off could start; it has no figure from f7.
The macros, the grid and the bump sources are the same in the post-route
database, whose cells and activity differ by the repair.

Sign-off of the post-route database
-----------------------------------

``signoff run signoff/starogard.toml --only
slack,electrical,clocks,drc,routing,lvs,antenna,corners,parasitics,sdc,constrained,exceptions
-j 6`` on post4's build/flow/6_final.odb and 6_final.gds:

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  lvs          7 of 7 items passed, 1604 s
   FAIL  drc          3 of 4 items passed, 1737 s
           fail pending/*: nothing fails under the pending row starogard:drc: remove the row
           note: the deck ran on 188 of the die's 936 windows; --seed draws others
   OPEN  electrical   7 of 13 items passed, 2188 s
           fail slew/func/SS: 678 pins over; worst _198379_/C 0.3667 ns (at most 0.1)
           fail slew/func/TT: 95 pins over; worst _198379_/C 0.2395 ns
           fail slew/func/FF: 29 pins over; worst macro_clock_u_bank2_0_cell0/A 0.2048 ns
           (shift: the same)
   PASS  parasitics   3 of 3 items passed, 2191 s
   OPEN  slack        30 of 36 items passed, 2196 s
           fail setup/func/SS: -0.034836 ns (at least 0), u_dispatch.g_bank[0].g_group[3].target_seen$_SDFF_PP0_/QN
                to u_dispatch.g_bank[0].slot[1][128]$_DFFE_PP_/D; 53 of 66224 endpoints miss, by 0.4883 ns in all
           fail output_setup/func/SS: -0.003544 ns (at least 0), ... to m_axis_tdata[460]; 2 of 487 endpoints miss
           fail hold/func/TT: -0.002395 ns, ... to u_bank2.merge_entry[36]$_DFFE_PN_/SI; 2 of 66216 endpoints miss
           fail hold/func/FF: -0.008825 ns, ... to u_bank3.report_data[509]$_DFFE_PP_/SI; 37 of 66216 endpoints miss
           (shift: the same hold figures)
   PASS  corners      11 of 11 items passed, 2196 s
   PASS  exceptions   3 of 3 items passed, 4500 s
   OPEN  clocks       15 of 16 items passed, 4500 s
           fail port_skew/func/SS/core_clk: 0.04387 ns (at most 0.04165), u_bank3.write_entry[5]$_DFF_P_/CLK at
                0.4645, mean 0.4206; 1 of 1234 port registers over
   PASS  constrained  19 of 19 items passed, 4501 s
   PASS  sdc          23 of 23 items passed, 4501 s
   OPEN  routing      5 of 6 items passed, 5838 s
           fail rules/Metal_Spacing/M3: 4 in .../routing/violations.txt: VDD and net6546 at 196.019 268.110 um,
                VSS and net26698 at 195.832 264.600 um, VSS and net38359 at 195.832 268.380 um and 1 more
   figures: wire_length_um=1.6994e+06 period_ns=0.833 setup_slack_ns=-0.034836 hold_slack_ns=-0.008825
   SIGNOFF FAIL starogard (not signed off): 6 passed; failed: drc; open: routing, slack, clocks, electrical;
   not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, ...

The run took 1 h 38 min. The clock slew limit, which full-4 missed at one
pin at TT, now holds at every corner; the one clocks item left is the skew
of one port register. Routing has no short and no open; its one failing item
is the router's four spacing misses.

The drc check ran its deck on 188 of the die's 936 windows, as the command
draws them, and found no miss it judges; the router's four spacing misses
lie beside bank 1's east mouth, and whether a drawn window covers them was
not read. The drc row of signoff/pending goes, as the check asks, and lvs passes on
the repaired and rerouted netlist. Setup, hold and transition are missed by
less than before the repair (-120.2 ps, -17.1 ps and 4,197 pins in the flow's
view of the unrepaired database).

Second repair (probe fix1)
--------------------------

A probe (not part of the flow) ran the repair again on post4's own extraction
(5_2_post.odb, extracted in a session of its own) with a setup margin of
5 ps, legalized with the mouth keep-out, took the wires off the touched nets
and the three nets of the DRC report, and routed incrementally:

.. code-block:: text

   [INFO RSZ-0034] Found 925 slew violations.
   [INFO RSZ-0038] Inserted 704 buffers in 825 nets.
   final | 0 | 150 | 0 | 4 | 12 | +0.0% | -3.411 | ... | 23 | u_age.tod_hold\[15\]$_DFFE_PP_/SE
   [INFO RSZ-0032] Inserted 231 hold buffers.
   [INFO FLW-0131] 5_3_fix added 939 cells, resized 352 and removed 0.
   [INFO FLW-0132] 5_3_fix reroutes 2551 nets.

The incremental global route's end stopped on ``[ERROR GRT-0116] Global
routing finished with congestion`` at the first try, so the second try gave
``global_route -end_incremental`` the option ``-allow_congestion`` (warning
GRT-0115 instead); the repair took 9 min 25 s. The incremental detailed
route (8 threads) counted 11,528 violations after round 0 and 1,218 after
round 1, and stopped in round 2::

   [ERROR DRT-1231] Pin u_bank2.front\[52\]$_DFFE_PP_/SI does not have access point
   [ERROR DRT-1231] Pin u_bank1.timeout_copy\[2\]$_DFF_P_/SI does not have access point

after 29 min 18 s at a peak of 26.1 GB. Both are scan inputs, where the
hold repair puts its buffers. A second try (fix2) took the wires off those
two pins' nets (_004093_ and net53045) as well and routed again from the
same repaired database: 11,532 after round 0, 1,218 after round 1, and in
round 2 the same error at another scan input::

   [ERROR DRT-1231] Pin u_ingress.output_head_frame\[47\]$_DFFE_PP_/SI does not have access point

so each try of about 25 minutes finds one more pin, and the fix stage does
not yet converge in the router's incremental mode. Why scan inputs lose
their access points after the hold repair has not been read. No result of
fix1 or fix2 was finished or signed off.

Own checks
----------

``make unit-bank scan-shift xprop targets hold-count`` with
CHECK_DB=build/flow/6_final.odb, the clock report of the finish and
HOLD_SPEF_SS and HOLD_SPEF_FF at 6_final.spef, beside the sign-off run:

.. code-block:: text

   14 passed, 0 failed                       (bank bench, each depth)
   SCAN SHIFT PASS: 16 chains
   XPROP PASS: 3 control outputs known from 5 to 400 core_clk cycles after release
   TARGETS PASS: 0 failures                  (rmw 6 cycles, bypass 1, hold buffers 0.88%, SLVT 8.00%)
   hold_endpoints_SS 1  allowance 5971 (3% of 199047 instances)  PASS
   hold_endpoints_FF 303  allowance 5971 (3% of 199047 instances)  PASS

At 10 ps of hold uncertainty the worst hold slack is -1.2 ps at SS and
-16.4 ps at FF (func constraints only; shift is not part of this count).
