full-3: first full pass to GDS and sign-off
=============================================

Full-3 ran ``make signoff`` in a clean clone at commit 60e5699 (the RTL of
5d5d808, before the last RTL changes and the freeze), with the stages up to
synthesis from full-2's clean run in the same build folder (their inputs were
unchanged in content, so the stamps kept them), at 11 threads. The outline was
243.2 by 340.2 um (1,260 rows), with every macro pin on the M4 tracks.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup at SS
     - Hold
     - Other
   * - Placement
     - about 10 min
     - -551 ps, TNS -43.5 ns
     - not judged
     - 56% of the core
   * - Clock tree (4_1_cts)
     - 6 min
     - not read
     - not read
     - core_clk insertion 453 ps mean at SS, skew 62.5 ps
   * - Repair after the tree (4_cts)
     - 8 min
     - -295 ps, 713 endpoints
     - met at SS (+15.5 ps) and FF (+3.6 ps), 2,744 hold buffers, 0.8% of cell area
     - 177,983 cells, SLVT 8.6%, 98 slew or capacitance misses
   * - Global routing (5_1_grt)
     - 15 min
     - -286 ps, 1,354 endpoints
     - FF -16.0 ps on 42 endpoints
     - 23 overflows after ten rounds, 2,546 slew or capacitance misses
   * - Detailed routing (5_route)
     - 2 h 29 min, 26 GB
     - not read
     - not read
     - 6,346 violations left after the bounded repair rounds
   * - Fill, extraction (6_final)
     - 10 min
     - -290 ps, 1,615 endpoints
     - SS -6.5 ps on 8 endpoints, FF -22.4 ps on 80 endpoints
     - 5,085 slew or capacitance misses, 1,092,698 fillers
   * - GDS
     - 2 min
     -
     -
     - 324 MB, fakeram cells empty
   * - Views
     - 6 min, then one session a corner
     -
     -
     - LEF: 876 M7 obstructions, none inside the 13 reserved bands

The figures after the final stage are on the extracted parasitics at both
corners, from the flow's own report.

.. code-block:: text

   clock       sinks  late min  late mean  late max   skew  early min  early mean  early max   skew
   core_clk    27746     358.2      435.1     475.6  117.3      208.1       247.5      278.8   70.7
   tod_clk        23      51.3       51.7      52.2    0.9       28.3        28.6       29.0    0.7

Detailed routing
----------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 67088.    (first pass, 37 min)
   [INFO DRT-0199]   Number of violations = 20973.
   [INFO DRT-0199]   Number of violations = 6346.
   [INFO FLW-0122] Detailed routing left 6346 violations.

   2457 Lef58EolKeepOut   2091 Short   716 Metal Spacing   545 Lef58SpacingEndOfLine
    444 Lef58CutSpacingTable   93 Cut Short
   by layer: M3 2656, M5 1160, M2 905, M4 818, V4 210, V3 192, M6 164, M7 105

The violations are not spread over the die: 5,675 of them lie between 83.8
and 85.0 um from the bottom edge, that is in the top 1.3 um of the south
macros (MX and R180, 1.08 to 85.08 um), where the first pins of each
macro meet the channel's mouth, and 145 at the north macros' lower edge. The
north band, whose macros are R0 and MY with the same pins at their lower
corners, has few. We have not yet found what differs; the next run should
read the violations at one south macro's top corner and its pin access, and
route with more repair rounds once that is known.

Hold at 10 ps
-------------

The project's hold count (R12 in the design review) on the routed database,
with the extracted parasitics and 10 ps of hold uncertainty at SS: worst
-11.5 ps, TNS -83.0 ps, 16 endpoints; at FF: worst -27.4 ps, TNS -1.52 ns,
333 endpoints. Both are within the allowance of 3% (5,342 of 178,084
instances). The targets script on the same database: utilization at
floorplan 50.0%, hold buffers 0.82% of cell area (2,744), SLVT 8.61% of
instances, bank read-modify-write 6 cycles and bypass 1 (from the bank unit
bench), all passed. Its first run failed, correctly, because the bank
unit bench's log was not there yet.

Sign-off
--------

``make signoff`` went on to the full ``signoff run signoff/starogard.toml``
after the views, at 21:05. When this record was written, 22 minutes later,
it had judged these checks, in the tool's own lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 93 s
   PASS  design       14 of 14 items passed, 123 s
   PASS  bench        14 of 14 items passed, 131 s
   FAIL  structure    6 of 7 items passed, 150 s
           fail listed: 44 [[allow]] names that match no finding: constant_output m_axis_tdata[1], ...
   PASS  coverage     3 of 3 items passed, 238 s
   OPEN  mutants      1 of 2 items passed, 259 s
   PASS  equiv        6 of 6 items passed, 408 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    7 of 7 items passed, 606 s
   FAIL  gatesim      0 of 20 items passed, 868 s
           fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL ... 6665 reports and 0 replies missing

Gatesim fails on the fault that place-10 found: this RTL drove the report
pair's write enables from two processes, and synthesis kept one place of
three, so reports are lost at gate level while every RTL bench passes. The
freeze RTL fixes it. Structure fails because the generated allow list names
44 report bits as constant that are not constant in this netlist.

The remaining checks (rtl, placement, macros, grid, routing, power, ir,
drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions, levels, goals, faults, record) had not been judged, so the run
has no verdict, and R10's IR check has no figure. The flow's own reports say
that routing (6,346 violations), slack (setup -290 ps, hold FF -22.4 ps) and
electrical (5,085 slew or capacitance misses) will fail. The project's scan
shift and four-state reset simulations did not run on this database. None of
these is a pass.

Next
----

- Find the cause of the violations at the south macros' upper corners and
  route again with more repair rounds.
- Repair the remaining hold (FF -22.4 ps on 80 endpoints) and the slew
  misses on the routed database by a scripted ECO stage.
- Route the freeze netlist in its own outline (250.0 by 351.0 um), generate
  the allow list from its netlist, and run the whole sign-off to its verdict.

The routed picture is runs/full-3.png.
