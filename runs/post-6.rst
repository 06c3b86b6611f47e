Post-6: the last fix stage, repaired on global routes
=====================================================

Post6 is ``make fix FLOW_THREADS=12`` on post4's build, with flow/post_fix.tcl
changed after post5 (runs/post-5.rst): post5's repair, run on the routed
extraction, made and split nets that had no parasitics while it ran
(EST-0027), and its routed result missed setup by 86.7 ps at a buffer that a
NAND2x1 drove over a long wire. Post6 takes the wires off every signal net,
routes all of them globally with the global-route stage's capacities, and
repairs on the global routes' parasitics, as the flow scripts' own
global-route step does, so that every net that the repair makes or changes
is routed and timed as it goes. The leaf clock buffer of post5 is kept.

Tries that stopped
------------------

Three tries stopped before the detailed route, each on a cause that the
next try removes:

.. code-block:: text

   try 1  leaf swapped after the global route, before global_route -start_incremental:
          [ERROR EST-0104] inconsistent parasitics state      (at global_route -start_incremental)
   try 2  leaf swapped under the incremental route:
          [ERROR EST-0104] inconsistent parasitics state      (at repair_design)
   try 3  leaf swapped before the global route; repairs outside the incremental route,
          which is opened only around each legalization:
          repair_design: 737 slew misses, 1,290 buffers inserted in 613 nets, 207 resized (15 minutes)
          repair_timing -setup: 291 endpoints; the worst, u_age.tod_hold[2]/SE, a max-delay path from
          scan_en, went between -66.9 and -84.7 ps for 370 passes while buffers on the scan-enable tree
          were removed and inserted again; stopped as not converging

The global route of every net had no overflow (21.9% of resources used) and
read, before the repair:

.. code-block:: text

   5_3_fix_start slow setup: worst -57.789940, violating endpoints 229
   5_3_fix_start fast hold: worst -7.615714, violating endpoints 7
   5_3_fix_start design rule violations: 439 (slew, capacitance, fanout)

against post4's extraction of the same netlist: -34.8 ps (86), -8.8 ps
(30), 678. The scan_en paths into u_age's tod_clk registers are timed only
in the flow, which leaves scan_en free so that the shift paths get hold
repair; in both sign-off modes scan_en is a constant. Try 4 gives them a
setup false path for the repair only (hold repair still sees scan_en free).

Repair (try 4)
--------------

.. code-block:: text

   [INFO RSZ-0034] Found 737 slew violations.
   [INFO RSZ-0038] Inserted 1290 buffers in 613 nets.
   [INFO FLW-0131] 5_3_fix_design added 1290 cells, resized 208 and removed 0.
   [INFO RSZ-0094] Found 268 endpoints with setup violations.
        0* | 0  |  0 |  0 | 0 | 0 | +0.0% | -50.118 | ... | 268 | u_report.beat\[1\]\[476\]$_DFFE_PP_/D
     final | 36 | 59 | 22 | 0 | 5 | -0.0% |   5.025 | ... |   0 | u_seqchk.head_frame\[93\]$_DFFE_PP_/D
   [INFO RSZ-0046] Found 123 endpoints with hold violations.
        0  | 0 |   0 | 0 | +0.0% | -8.171 | -32.338 | u_report.u_pair_west.g_part[11].select_second[3]$_DFF_P_/SI
     final | 0 | 125 | 0 | +0.0% |  5.000 |   0.000 | u_bank2.queue_data[0][137]$_DFFE_PP_/SI
   [INFO FLW-0131] 5_3_fix added 1433 cells, resized 256 and removed 32.
   5_3_fix_repaired slow setup: worst 3.925860, violating endpoints 0
   5_3_fix_repaired slow hold: worst 18.060053, violating endpoints 0
   5_3_fix_repaired fast hold: worst 5.000223, violating endpoints 0
   5_3_fix_repaired design rule violations: 19 (slew, capacitance, fanout)
   5_3_fix_repaired cells: 200368 standard cells, 27707 um2, SLVT 8.1% of instances, hold buffers 3459 (0.9% of cell area)

repair_design took about 15 minutes on the global routes' parasitics; the
whole step, from reading post4's database to writing the repaired one, took
36 min 15 s at a peak of 6.2 GB. Both legalizations kept new and resized cells out of the
mouth boxes (the keep-out check passed), at most 20.5 um and 1.1 um of
displacement, and neither incremental route ended with congestion. Setup is
met on these parasitics with the 5 ps margin used up to +3.9 ps, and hold at
FF keeps its 5 ps margin; post4's global routes read setup 22 ps worse than
its extraction.

Detailed route
--------------

Every signal net along the repair step's guides, 12 threads, beside a CI
run for its first half hour. Pin access 9 min 40 s; violations after each
round:

.. code-block:: text

   round  0       1       2       3      4    5    6    7   8   9   10  11  12  13  14 ... 20  21 ... 24
   post6  66,430  14,316  11,575  1,169  508  324  195  97  97  56  45  29  19  7   4  ... 3   2  ... 2
   post5  65,600  12,955  10,590    924  536  463  299  229 223 127 58  23  23  1   1  ... 0

1 h 22 min 55 s at a peak of 26.7 GB, ending with ``[INFO FLW-0122]
Detailed routing in 5_3_fix left 2 violations.``, both on M3 beside a VDD
rail at x 195.93 to 196.02 um, y 268.09 to 268.13 um, the spot where post4
had its four:

.. code-block:: text

   violation type: Short
           srcs: net:_076026_ net:VDD
           bbox = (195.9270, 268.0930) - (195.9300, 268.1270) on Layer M3
   violation type: Metal Spacing
           srcs: net:_121888_ net:VDD
           bbox = (196.0170, 268.0930) - (196.0200, 268.1270) on Layer M3

Post5's route of nearly the same netlist ended clean there. No step mends
them yet; an incremental route of those two nets on the routed database,
as a scripted step, was not run.

Finished database
-----------------

flow/finish.tcl (5 min 57 s) on the flow's own constraints:

.. code-block:: text

   6_final slow setup: worst -21.358637, violating endpoints 28
   6_final slow hold: worst 11.781270, violating endpoints 0
   6_final fast hold: worst 1.590950, violating endpoints 0
   tns max -228.08
   6_final design rule violations: 53 (slew, capacitance, fanout)
   6_final cells: 200368 standard cells, 27707 um2, SLVT 8.1% of instances, hold buffers 3459 (0.9% of cell area)

The worst setup figure is again the flow-only scan_en path into
u_age.tod_hold[2]/SE (-21.4 ps). On core_clk five endpoints miss:
u_report.u_pair_west.g_part[12].g_stage.granted_held[1] (-16.6 ps),
u_seqchk.pin_address[9] (-13.6 ps), u_dispatch.g_bank[0].slot[1][128]
(-4.0 ps), u_seqchk.fill_next[1] (-3.7 ps) and
u_report.u_pair_west.g_part[3].g_stage.granted_held[8] (-1.7 ps). The
global routes' parasitics were not pessimistic this time: the repair's +3.9
ps became -16.6 ps on core_clk after the detailed route. Of the 53 rule
misses, the worst eight are the inputs of the macro clock buffers of banks 0
and 2 (188 to 211 ps; clock nets, which repair_design leaves alone), then
data pins up to 131 ps. Against post4 (same constraints): setup -34.8 ps on
86 endpoints, hold at FF -8.8 ps on 30, 678 rule misses. The picture
(post-6.png) is this database.

Own checks
----------

``make unit-bank scan-shift xprop targets hold-count`` on post6's
6_final.odb and its extraction, beside the sign-off run:

.. code-block:: text

   14 passed, 0 failed                       (bank bench, each depth)
   SCAN SHIFT PASS: 16 chains
   XPROP PASS: 3 control outputs known from 5 to 400 core_clk cycles after release
   TARGETS PASS: 0 failures                  (hold buffers 0.91% of cell area, SLVT 8.11%)
   hold_endpoints_SS 0  allowance 6013 (3% of 200448 instances)  PASS
   hold_endpoints_FF 90  allowance 6013 (3% of 200448 instances)  PASS

At 10 ps of hold uncertainty the worst hold slack is +6.8 ps at SS and
-5.3 ps at FF (func constraints only). The count of data nets between 75
and 100 ps of transition was not taken.

Sign-off in part
----------------

``signoff run signoff/starogard.toml --only
slack,electrical,lvs,drc,parasitics,corners,sdc,constrained,exceptions -D
final_odb=... -D final_gds=... -j 9`` on a copy of post6's finished
database and GDS:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1049 s
           note: the deck ran on 188 of the die's 936 windows; --seed draws others
   OPEN  electrical   7 of 13 items passed, 1773 s
           fail slew/func/SS: 53 pins over; worst macro_clock_u_bank2_0_cell0/A 0.2096 ns (at most 0.1)
           fail slew/func/TT: 12 pins over; worst macro_clock_u_bank2_0_cell0/A 0.2085 ns
           fail slew/func/FF: 12 pins over; worst macro_clock_u_bank2_0_cell0/A 0.2112 ns
           (shift: the same)
   PASS  parasitics   3 of 3 items passed, 1777 s
   OPEN  slack        32 of 36 items passed, 1781 s
           fail setup/func/SS: -0.016606 ns, u_report.u_pair_west.g_part[12].select_second[0]$_DFF_P_/QN to
                u_report.u_pair_west.g_part[12].g_stage.granted_held[1]$_DFF_P_/D; 5 of 66224 endpoints miss
           fail output_setup/func/SS: -0.000737 ns, u_report.g_port[40].head_copy$_SDFF_PP0_/QN to m_axis_tdata[324];
                2 of 487 endpoints miss
           fail hold/func/FF: -0.002094 ns, s_axis_tdata[151] to u_ingress.port_data[151]$_DFF_P_/D; 4 of 66216 miss
           fail hold/shift/FF: the same
   PASS  corners      11 of 11 items passed, 1781 s
   FAIL  lvs          6 of 7 items passed, 1893 s
           fail shorts: 1 shorts: VDD to _076026_

Against post4's sign-off: setup at SS from -34.8 ps on 53 endpoints to -16.6
ps on 5, output setup from -3.5 ps to -0.7 ps, hold at FF from -8.8 ps on 37
scan inputs to -2.1 ps on 4 (now input ports into u_ingress's port
registers), hold at TT met (was -2.4 ps on 2), slew pins at SS from 678 to
53, at FF from 29 to 12. lvs, which passed on post4, fails on the router's
one M3 short to VDD. The routing, clocks, ir and macros checks were not run
on post6, nor the checks that a whole ``make signoff`` runs (lock, design,
bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
placement, grid, antenna, power, rebuilt, levels, goals, faults, record).
The sdc, constrained and exceptions checks were still running after 46
minutes when these records were written, and were stopped unfinished; they
have no figure from post6 (all three passed on post4).
