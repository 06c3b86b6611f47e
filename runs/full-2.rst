full-2: second full pass, stopped at the start of detailed routing
====================================================================

Full-2 ran ``make signoff`` in a clean clone of commit eb73d0e (the RTL of
5d5d808, channels filled to 15% and 18%, no repair on the global routes) with
an empty build folder, at 10 threads. Synthesis, floorplan, grid, placement,
the clock tree, its repair and global routing ran; detailed routing stopped
twice. The layout was then rebuilt from the floorplan as full-3.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold
     - Other
   * - Placement
     - -346 ps, TNS -71.4 ns
     - not judged
     - 56% of the core
   * - Clock tree and repair (4_cts)
     - -183 ps, 822 endpoints
     - met at SS (+14 ps) and FF (+2.7 ps), 2,558 hold buffers (0.8% of cell area)
     - 177,721 cells, SLVT 8.7%, 93 slew or capacitance misses
   * - Global routing (5_1_grt), 15 min
     - -198 ps, 1,916 endpoints
     - FF -9.3 ps on 45 endpoints (global-route parasitics)
     - 16 overflows after ten rounds, 2,545 slew or capacitance misses

.. code-block:: text

   clock       sinks  late min  late mean  late max   skew  early min  early mean  early max   skew
   core_clk    27746     413.6      457.3     480.7   67.2      231.0       256.1      276.1   45.1
   tod_clk        23      53.9       54.2      54.5    0.5       29.4        29.6       29.8    0.4

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M5             2486266        266842           10.73%             0 /  1 / 16
   Total         12491486       2812282           22.51%             0 /  1 / 16

Global routing converged where full-1 had not: the channels now hold a
third of the cells that they held before (place-9), and the first pass
overflowed 1,136 times instead of 40,606.

Detailed routing
----------------

The first start stopped at once:

.. code-block:: text

   [ERROR DRT-0510] -top_routing_layer is deprecated. Use set_routing_layers command instead.

The router now takes its layers from ``set_routing_layers``. The second start
went through pin access and stopped ten minutes into its first iteration:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net u_seqchk.u_slot0.read_data\[10\] in worker of routeBox ( 31920 151620 ) ( 35910 155610 ).

All 41 such errors were at the pins of the north banks' data macros and of
the checker's macros, none in the south band. The fakeram pins are M4 stubs
0.024 um tall whose centres lie 0.012 um (mod 0.048) from the macro's edge.
The south macros, at y 1.080 um, put them on the M4 tracks (offset 0.012,
pitch 0.048). The north macros hung from a core of 1,261 rows, at y 257.550
um, 0.018 um off the tracks, and the checker's at 150.390 um, 0.006 um off.
The core now has 1,260 rows (a count of 4 modulo 8), which puts the north
macros at 257.280 um, and the checker's macros stand on a 2.16 um grid
(151.200 um), where rows and M4 tracks meet. The outline loses one row:
243.216 by 340.200 um, 50% at floorplan.

A trial of the final stage on the global-route database found one more fault
before it could stop a run: the fillers were the LVT ones only, and
``filler_placement`` stopped on the RVT cells (DPL-0050). The final stage now
takes the fillers of all three flavours (1,092,698 of them). The GDS script
read that trial's DEF in 35 s.
