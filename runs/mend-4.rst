Mend-4: the lasting violation routed again globally (steer)
===========================================================

Mend4 is flow/steer.tcl and flow/route_stage.tcl on mend3's routed database
(runs/mend-3.rst), run by ``make mend FLOW_THREADS=12``. Mend3 had met
timing and transition in the flow's view and left 4 router violations, all on
_076292_ where its M3 wire climbs past the column of VDD via stacks at x 196
um beside bank 1's east mouth. The steer stage reads the last DRC report,
sets a global-route region adjustment of 0.8 on each violation's layer within
1 um of the violation (M3 here), opens the incremental global route, touches
every pin of each named signal net so that the global router routes it
again, takes its wires off, closes the incremental route and writes
5_6_steer.odb; the route stage then routes it in detail. No cell changes.

A first try of a third mend pass with this steering inside
flow/mend_pass.tcl was stopped within a minute: changing that file would
have run the second pass again (its inputs' hashes), so the steering became
a stage of its own and the second pass's files were put back as mend3 ran
them.

.. code-block:: text

   [INFO FLW-0154] 28 violations; signal nets routed again: _076292_
                   (the count is of list elements, 7 a violation: 4 violations)
   steer stage: 1 min 40 s

   detailed route, incremental, pin access 5 min 31 s:
   round    0  1  2  3  4  5  6 ...  10  11
   left    44  5  4  4  1  1  1 ...   1   0
   [INFO FLW-0122] Detailed routing in 5_6_mend left 0 violations.

24 min 42 s at a peak of 27.2 GB. This is the first routed database of the
frozen netlist with no router violation since post5, and the first with
timing and transition met in the flow's view after routing.

Finish
------

flow/finish.tcl on 5_6_mend.odb gives mend3's figures in the flow's view:
core_clk setup at SS +1.85 ps (u_ingress.group_waiting[2]), hold at FF +5.04
ps, no rule miss; the one miss is the flow-only scan_en path into
u_age.tod_hold[2] (-8.4 ps), which neither sign-off mode times.

The first sign-off run on this database stopped in its first minute: Yosys
read the finished netlist and stopped at a syntax error, since the second
pass had named its driver buffers and their nets after the stage
(5_5_mend_slew_1, 5_5_mend_slew_net_1), and a name that begins with a digit
is no Verilog identifier; the own scan-shift check failed on the same names
in Verilator. The finish stage now gives such cells and nets the prefix
stage_ (flow/digit_names.tcl). A first try put the procedure in
flow/names.tcl, which is an input of the route stage; make started the route
stage again, and was stopped at once, the file put back and the stage's
stamp rewritten as it had been, with the routed database untouched.

Sign-off (whole run, stopped unfinished)
----------------------------------------

``signoff run signoff/starogard.toml --out build/signoff/mend4 -j 14
--record`` on mend4's finished database and GDS (flow of ed2f694), started
at 17:56 and stopped at the landing, when these checks had reported:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 43 s
   PASS  design       14 of 14 items passed, 71 s
   PASS  bench        14 of 14 items passed, 76 s
   PASS  structure    7 of 7 items passed, 110 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 249 s
   PASS  placement    4 of 4 items passed, 250 s
   PASS  equiv        6 of 6 items passed, 271 s
   PASS  crossings    7 of 7 items passed, 378 s
   PASS  mutants      2 of 2 items passed, 408 s
   PASS  gatesim      20 of 20 items passed, 536 s
   PASS  grid         7 of 7 items passed, 824 s
   PASS  drc          3 of 3 items passed, 1254 s
   PASS  rtl          7 of 7 items passed, 1354 s
   PASS  parasitics   3 of 3 items passed, 2656 s
   FAIL  electrical   13 of 14 items passed, 2656 s
           fail pending/*: nothing fails under the pending row starogard:electrical: remove the row
   FAIL  slack        36 of 37 items passed, 2661 s
           fail pending/*: nothing fails under the pending row starogard:slack: remove the row
   PASS  corners      11 of 11 items passed, 2663 s
   PASS  macros       11 of 11 items passed, 2816 s

Electrical and slack fail only on their open rows in signoff/pending, which
nothing fails under any more; both rows were then removed. The whole run's
scheduler then ran one audit at a time, so lvs and ir were started in a run
of their own beside it (``signoff run signoff/starogard.toml --only lvs,ir
--out build/signoff/mend4_lvs -j 4``):

.. code-block:: text

   FAIL  lvs          7 of 8 items passed, 430 s
           fail pending/*: nothing fails under the pending row starogard:lvs: remove the row
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins,
                 and no device was extracted

lvs passes every item but its open row (no short, no open: post6's M3 short
to VDD is gone), and the row was removed. The same run's ir check passed
(2 of 2 items, 1,183 s): static drop on the workload's power with the bumps
of power.sources as ideal supplies, VSS 1.84% and VDD 1.38% against 2%
(ir/VSS.log, ir/VDD.log). The whole run later reported lvs the same way
(7 of 8 items, 4,912 s), power PASS (4 of 4 items, 5,172 s) and ir PASS
(2 of 2 items, 5,687 s). From the run's
reports (timing/MODE/CORNER):

.. code-block:: text

   worst slack (ps)   setup SS   setup TT   setup FF   hold SS   hold TT   hold FF
   func                   +1.9     +109.9     +152.3     +15.1      +9.6      +5.0
   shift                +622.3     +693.6     +733.0     +15.1      +9.6      +5.0
   worst transition   u_bank0.u_clock_gate.u_icg/CLK, 99.8 ps at SS against 100 (92.0 TT, 88.6 FF)

The project's own checks on the same database (beside the run) all pass:
the bank bench (read-modify-write 6 cycles, bypass 1, at depths 2, 3, 4 and
8; the bad log fails as it should), scan shift (16 chains: 0 to 14 of
2,132 flops each, 15 of 23), the four-state reset (3 control outputs known after
release), the targets (49.9% at floorplan, hold buffers 0.94% of cell area,
SLVT 8.21% of instances) and the hold count at 10 ps of uncertainty: 0
endpoints at SS (worst +10.1 ps) and 0 at FF (worst +0.0 ps), against an
allowance of 6,020 (3% of 200,687 instances).

Whole sign-off to a verdict
---------------------------

With the open rows for routing and record taken out of signoff/pending
first (a row under which nothing fails fails its check), ``signoff run
signoff/starogard.toml --out build/signoff/mend4b -j 14 --record`` ran on the
same finished database and GDS (flow of ed2f694, sign-off configuration of
5fc4cc4 with the two rows out) from 20:06 to 21:46, beside short own checks,
the ECO revision's repair step and the base views (two threads each).
It reached its verdict in 1 h 40 min:

.. code-block:: text

   PASS  lock  size  bench  design  structure  coverage  equiv  mutants  gatesim
   PASS  lvs          7 of 7 items passed, 906 s
   PASS  drc          3 of 3 items passed, 957 s
   PASS  rtl          7 of 7 items passed, 1118 s
   PASS  placement  power  crossings  grid  macros
   PASS  electrical   13 of 13 items passed, 3101 s
   PASS  parasitics   3 of 3 items passed, 3104 s
   PASS  slack        36 of 36 items passed, 3110 s
   PASS  corners  ir  exceptions  constrained
   PASS  clocks       16 of 16 items passed, 5410 s
   PASS  sdc          23 of 23 items passed, 5411 s
   PASS  routing      6 of 6 items passed, 5995 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS starogard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of the run (report.json): setup at SS +1.852 ps (func; shift +622.3
ps), hold +5.04 ps at FF, +9.6 at TT, +15.1 at SS in both modes; router
violations 0 in the routing check's own rules check, wire length 1,701,629
um, 2,224,858 vias; clock latency 419.8 ps at SS (port registers' mean),
skew 69.1 ps, port skew 28.8 ps, clock slew 40.0 ps at TT; power 192.5 mW on
the workload (macros 78.1, clock 26.7, leakage 2.9); IR drop 1.84% (12.9 mV);
200,687 placed cells, 145,013 after synthesis, utilization 57.6%.

A bare drt::check_drc of the whole database, run before the sign-off to see
what the routing check would find, printed 875 markers on 6_final.odb and
876 on the fix stage's 5_3_fix.odb (507 of them end-of-line keep-out on M3),
lined up on the edges of its own tile grid (x 17.96, 41.87, 89.78 ... um).
Such markers at a bare check's tile edges are false, and the routing check
leaves them out (its help, section routing), so the bare count is not a
figure of this design.

Transition census for the late change
-------------------------------------

flow/data_slew.tcl (``make data-slew``) on the same database with the ECO
revision's constraints (commit c712e65), one corner a session; the clock
network is traced from the clock ports through buffers, inverters and clock
gates (1,583 nets):

.. code-block:: text

   corner   data pins over 75 ps   data nets   worst data pin                 clock pins over 75 ps (nets)   worst clock pin
   SS       26,983                 2,701       90.4 ps wire11132/A            13 (5)                         99.8 ps u_bank0.u_clock_gate.u_icg/CLK
   TT       8                      6           83.0 ps fanout_138384_0_34/A   8 (3)                          92.0 ps
   FF       6                      5           82.8 ps fanout_138384_0_34/A   8 (3)                          88.6 ps

No pin is over 100 ps at any corner. Hold at 10 ps of uncertainty (``make
hold-count`` on the same database, again in this session): 0 endpoints at SS
(worst +10.1 ps) and 0 at FF (worst +0.0 ps), against 6,020 (3% of 200,687
instances). The late change therefore has 2,701 data nets to speed up at SS
and none to mend for hold beyond the margin its repair keeps.
