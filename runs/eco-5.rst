ECO-5: repeaters on the slow data nets, and the clock net's tracks cleared
==========================================================================

Eco5 is the ECO revision with two rounds on top of eco4's three
(runs/eco-4.rst), built on the same database chain: eco4's first three rounds
were not run again, since their inputs did not change. The repair steps and
extractions ran at two threads, the routes and the finish at twelve, with a
rebuild of the base in a second checkout (synthesis to global route, at
FLOW_THREADS 6 up to placement and twelve after it) beside them at lower
priority.

Where eco4 stood
----------------

After eco4's third round, 17 data pins on 6 nets were over 75 ps at SS, and
the bank 0 clock gate's CLK pin was at 100.15 ps, over the base's 100 ps. The
nets, read on eco4's finished database and its extraction (wire lengths from
the DEF):

.. code-block:: text

   net                        driver (edge)                 loads  wire        worst pin
   _013488_                   BUFx12f_SL (17.7 ps)              3  124.4 um    _221596_/A 107.9 ps
   stage_5_eco_slew_net_1169  BUFx6f_SL (53.3 ps)               4  120.2 um    wire719/A   87.2 ps
   stage_5_eco_slew_net_8     BUFx6f_SL (31.2 ps)               2   95.0 um    _182054_/A1 85.0 ps
   net33373                   BUFx12f_SL (25.7 ps)             18   56.5 um    fanout_138384_0_1014/A 82.6 ps
   net33422                   BUFx12f_SL (21.1 ps)              8   85.5 um    fanout_138384_0_34/A 77.1 ps
   fanout_79485_0_25_net      BUFx4_SL (70.9 ps), in a mouth   24   48.0 um    _199556_/A2 75.2 ps

Only two are slow at the driver. The others have a fast driver and a slow far
end: the wire's resistance makes the edge. _013488_ joins a flop's QN, through
the second round's driver buffer, to three loads within 15 um; in the base
its route was 17.5 um (M3, with a hop on M7), and the second round's
incremental route gave it 124.4 um on M3 to M7 around bank 1's east mouth,
where the XOR load stands at the mouth's edge (y 268.9 um, the macros' lower
edge at 268.08 um).

The clock gate's net, clknet_1_1_0_core_clk, kept its wires, but its
extracted capacitance rose from 42.69 to 42.86 fF: 0.30 fF more coupling and
0.13 fF less to ground. The coupling gained came from data nets that the ECO
had routed on tracks two and four away from it (u_bank1.now[1] +0.11 fF,
fanout_74530_0_3_net +0.08, _014898_ +0.07, fanout_5582_0_11_net +0.06 and a
few smaller), from a comparison of the two extractions' coupling capacitors.

Fourth round: repeaters
-----------------------

eco/eco_repeat.tcl, on the third round's extraction (build/eco/5_eco_trim.spef).
A buffer driver with its own output edge over 40 ps becomes a BUFx12f, unless
it lies in a channel mouth; then each data net still over 75 ps gets a BUFx12f
repeater halfway along an L from its driver to the middle of its far pins,
which take their edge from it: the pins over 60 ps that lie further from the
driver than half the distance to the furthest of them. A first try moved
every pin over 60 ps; it gave the BUFx4 in bank 1's east mouth, all of whose
24 pins are over 60 ps, a repeater with all of them, which the legalizer put
6 um north of the mouth. It was stopped before its route, and the rule got
the distance test.

.. code-block:: text

   [INFO FLW-0167] 5_eco_repeat: 1 buffer drivers with an edge over 40.0 ps became BUFx12f: stage_5_5_mend_slew_13
   [INFO FLW-0168] repeater 5_eco_repeat_repeat_1 on _013488_ at (187.4, 262.1) um for 1 of its pins over 60 ps
   [INFO FLW-0168] repeater 5_eco_repeat_repeat_2 on 5_eco_slew_net_8 at (238.7, 95.5) um for 1
   [INFO FLW-0168] repeater 5_eco_repeat_repeat_3 on net33373 at (27.1, 250.8) um for 13
   [INFO FLW-0168] repeater 5_eco_repeat_repeat_4 on net33422 at (67.9, 51.7) um for 1
   [INFO FLW-0168] repeater 5_eco_repeat_repeat_5 on fanout_79485_0_25_net at (190.3, 262.5) um for 5
   repair_timing -setup: 1 endpoint under 5 ps, pins swapped on 1 instance; no hold violation
   [INFO FLW-0131] 5_eco_repeat added 5 cells, resized 1 and removed 0.
   [INFO FLW-0132] 5_eco_repeat reroutes 14 nets.
   5_eco_repeat_repaired slow setup: worst 8.094748     (changed nets without parasitics)
   5 min 37 s

Route, in the router's incremental mode (eco/eco_route.tcl): pin access 8,342
pins, rounds 0 to 5 at 101, 16, 12, 8, 8 and 0 violations, no DRT-1231, 22
min 12 s, 26.9 GB. Finished (7 min 52 s) and counted with flow/data_slew.tcl
on the finish's extraction:

.. code-block:: text

   data-slew SS: 0 data pins over 75 ps; 13 clock pins on 5 nets, 1 over 100 ps (u_bank0.u_clock_gate.u_icg/CLK, 100.2 ps)
             TT: 0 data pins; 8 clock pins on 3 nets, none over 100 ps (92.2 ps)
             FF: 0 data pins; 8 clock pins on 3 nets, none over 100 ps (88.8 ps)

Every data net is within 75 ps at every corner. Timed with the revision's
constraints on this round's own extraction (the fifth round's opening
report), setup at SS is +2.63 ps and hold at FF +3.00 ps.

Fifth round: the clock net's tracks cleared (taken out)
-------------------------------------------------------

eco/eco_clear.tcl (commit f477b46), on the fourth round's extraction: the
clock nets with a pin over 100 ps at SS lose no wire, but every signal net
with a shape on the two tracks either side of their segments from M4 up
loses its wires, and those tracks get one obstruction a track, in 2 um
pieces, none within 0.3 um of a clock net's via, another clock net's wire or
the supply wiring. The nets are routed again on their old guides, and
eco/eco_unblock.tcl takes the obstructions off after the route.

.. code-block:: text

   [INFO FLW-0170] Clock pin u_bank0.u_clock_gate.u_icg/CLK is over 100.0 ps on clknet_1_1_0_core_clk.
   [INFO FLW-0172] 1 slow clock nets; 322 of 424 track pieces blocked; 79 nets lose their wires   (4 min 8 s)
   route: rounds 0 to 2 at 609, 12 and 0 violations, no DRT-1231, 20 min 36 s, 27.1 GB
   [INFO FLW-0175] 322 of 335 obstructions taken off; 13 left.
   6_final fast hold: worst 1.227907 (flow's 5 ps; 8.00 after the fourth round)
   data-slew SS: 0 data pins; 12 clock pins over 75 ps, worst 89.4 ps (u_bank2.u_clock_gate.u_icg/CLK), none over 100 ps
   hold count (revision's SDC, 10 ps): SS 0 endpoints, worst +15.0 ps; FF 55 endpoints, worst -3.8 ps, TNS -92.5 ps

The clock gate's pin came well under 100 ps, but far more than was needed:
the two tracks either side had held data wires along most of the net's 221
um in the base as well, and clearing them took the net's wire capacitance
from 38.23 to 29.29 fF. At FF the bank 0 gated clock then arrives 6.8 ps
earlier (u_bank0.u_clock_gate.u_icg/GCLK at 166.7 ps, against 173.5 ps), and
paths from bank 0's gated registers to its free-running ones, such as
u_bank0.report_store[1][173] to the scan input of u_bank0.now[7] through
three hold buffers, lost that much hold: 55 endpoints at -3.8 ps. The change
to the gated clock's timing is the larger fault: the tree was balanced with
that coupling in place, and the late change keeps it frozen. The round was
taken out of the chain, and the revision is the fourth round's.

A narrower try is left for later: clear only the tracks of the nets whose
coupling to the clock net rose against the base's extraction, which would
take back about 0.3 fF and leave the tree's timing as it was in the base.

Sign-off of the revision
------------------------

``signoff run signoff/starogard_eco.toml --out build/signoff/eco -j 14``
(signoff 1.6d, commit f477b46 with the fifth round taken out of the chain,
on the fourth round's finished database), 09:50 to 11:43:

.. code-block:: text

   PASS  lock  size  design  bench  structure  coverage  placement  equiv  mutants  gatesim
   PASS  frozen       6 of 6 items passed (ports, logic, clock_tree, pins, pin_order, outline: 0 changes)
   PASS  power  rtl  grid  crossings  parasitics  corners
   OPEN  electrical   7 of 13 items passed, 2497 s
           fail slew/func/SS: 13 pins over; worst u_bank0.u_clock_gate.u_icg/CLK 0.1002 ns (at most 0.075),
                u_bank1.u_clock_gate.u_icg/CLK 0.08995 ns (at most 0.075)
           fail slew/func/TT: 8 pins over ...   fail slew/func/FF: 8 pins over ...   (shift the same)
   PASS  slack        36 of 36 items passed, 2509 s
   PASS  drc  exceptions  clocks  constrained  sdc  lvs  ir  macros  routing  goals
   OPEN  record       0 of 1 items passed
   SIGNOFF OPEN starogard_eco (not signed off): 28 passed; open: electrical, record;
                not applicable: antenna, rebuilt, levels, faults

The slew items now fail only on clock-network pins (13 at SS, 8 at TT and
FF): no data pin is over 75 ps. The figures:

.. code-block:: text

   setup  SS +2.631 ps (func; u_ingress.fifo_read_reset to group_waiting[12]), shift +622.3; TT +110.4, FF +152.8
   output setup SS +9.7 ps
   hold   FF +3.003 ps, TT +7.539, SS +12.856, both modes, with 10 ps of uncertainty
   clock  latency 420.0 ps, skew 68.7 ps, clock slew 39.9 ps at TT, port skew 28.9 ps
   ir     1.85% (12.97 mV)     power 193.95 mW     wire 1,704,700 um     cell area 28,017 um2
   frozen cells added 2,227, moved 2, removed 0, resized 6,124; nets rerouted 5,526

``make eco-count``: 2,227 added + 2 moved = 2,229 (1.11% of the base's
200,687 cells) against 6,021, ECO COUNT PASS. The worst setup path ends where
eco4's did (u_ingress.group_waiting[12]), 2.2 ps worse; the fourth round
made stage_5_5_mend_slew_13, a buffer in that path's cone, a BUFx12f, but
which change cost the 2.2 ps was not examined.

Own checks on the revision
--------------------------

On build/eco/6_final.odb with the revision's SDC and extraction (the loop of
``make eco-signoff`` without its sign-off run, commit f477b46 with the fifth
round out), run beside the sign-off run:

.. code-block:: text

   unit-bank: rmw_cycles 6, bypass_cycles 1 at depths 4, 3, 2 and 8      PASS
   SCAN SHIFT PASS: 16 chains
   XPROP PASS: 3 control outputs known from 5 to 400 core_clk cycles after release
   TARGETS PASS: 0 failures            (hold buffers 1.08% of cell area, SLVT 11.95%)
   hold_endpoints_SS 0  allowance 6087 (3% of 202914 instances)  PASS   worst +12.9 ps
   hold_endpoints_FF 0  allowance 6087 (3% of 202914 instances)  PASS   worst +3.0 ps
   data-slew  SS: 0 data pins over 75 ps; 13 clock pins on 5 nets, 1 over 100 ps
                  (u_bank0.u_clock_gate.u_icg/CLK, 100.2 ps)                                   FAIL
              TT: 0 data pins; 8 clock pins on 3 nets, none over 100 ps (92.2 ps)              PASS
              FF: 0 data pins; 8 clock pins on 3 nets, none over 100 ps (88.8 ps)              PASS
   FROZEN PASS: 0 of 20 macros differ; VDD 101,370 and VSS 100,959 supply shapes, none missing or added

ECO views (``make eco-views``, same database): worst slacks setup/hold
+2.63/+12.86 ps at SS, +115.84/+7.54 at TT, +156.79/+2.53 at FF with the
revision's constraints; the LEF has 921 M7 obstructions, none inside the 13
bands.

The finished layout, drawn by ``make eco-picture``, is runs/eco-5.png.

What is open
------------

- The bank 0 clock gate's CLK pin at 100.15 ps at SS, over the base's 100 ps
  by 0.15 ps: a miss of the revision, from the coupling of the ECO's own data
  wires to a frozen clock net. The next try clears only the tracks of the
  nets whose coupling to that net rose against the base (about 0.3 fF), so
  that the gated clock's timing stays as in the base; it needs a route and a
  sign-off run.
- The remaining slew items are the tool item of the pending row (clock pins
  held to the data-net limit).
- The record item waits for a closed revision.
- Duplicates: the fourth round's header repeats the third's (D2) and its
  midpoint rule repeats flow/mend.tcl's macro-clock repeater (D3, a stamp
  input of the base, left as it is); the make rules of the rounds repeat one
  another (D1).
- Neither revision has been built by one ``make signoff`` from a clean
  checkout; rebuild-1, in a second checkout, reproduced the base's placed,
  globally routed and detailed-routed databases byte for byte (runs/README.rst);
  the post-route stages, the ECO rounds and both sign-off runs are still to
  run there.
