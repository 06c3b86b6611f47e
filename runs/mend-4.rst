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
